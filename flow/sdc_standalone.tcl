# ============================================================================
# sdc_standalone.tcl
# Faults that keep a hand-off SDC from standing alone
# ============================================================================

# Plain SDC commands and object queries, which write_sdc gathers with list,
# and nothing else. A variable, a file path, a port delay still tied to a
# reference pin or any other Tcl is a fault.
set standalone_commands {
  current_design create_clock create_generated_clock group_path
  set_case_analysis set_clock_gating_check set_clock_groups set_clock_latency
  set_clock_transition set_clock_uncertainty set_disable_timing set_driving_cell
  set_false_path set_input_delay set_input_transition set_load set_max_capacitance
  set_max_delay set_max_fanout set_max_transition set_min_delay set_multicycle_path
  set_output_delay set_propagated_clock set_sense set_timing_derate set_units
}
set standalone_queries {
  get_cells get_clocks get_lib_cells get_lib_pins get_nets get_pins get_ports list
}

# Returns one line for each fault, with its line number.
proc standalone_faults {file} {
  global standalone_commands standalone_queries
  if {![file readable $file]} {
    return [list "$file: not readable"]
  }
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream

  set faults {}
  set number 0
  set command ""
  foreach line $lines {
    incr number
    append command $line
    if {[string index $command end] eq "\\"} {
      set command [string range $command 0 end-1]
      continue
    }
    set text [string trim $command]
    set command ""
    if {$text eq ""} continue

    # Comments may carry no path either.
    foreach word [regexp -all -inline {\S+} $text] {
      set bare [string trim $word "\{\}\[\]\"'"]
      if {[regexp {^(/|~|\.\.?/)} $bare] || [string match *../* $bare]} {
        lappend faults "$file:$number: file path $bare"
      }
    }
    if {[string index $text 0] eq "#"} continue

    set first [lindex [regexp -inline {^\S+} $text] 0]
    if {$first ni $standalone_commands} {
      lappend faults "$file:$number: command $first is not plain SDC"
    }
    # Names in braces are taken literally, so only the rest can substitute.
    set open [regsub -all {\{[^\}]*\}} $text {{}}]
    if {[string first "\$" $open] >= 0} {
      lappend faults "$file:$number: variable"
    }
    foreach {match query} [regexp -all -inline {\[\s*([^\s\]]+)} $open] {
      if {$query ni $standalone_queries} {
        lappend faults "$file:$number: nested command $query"
      }
    }
    if {[string first "-reference_pin" $text] >= 0} {
      lappend faults "$file:$number: port delay against a reference pin, not a number"
    }
  }
  return $faults
}
