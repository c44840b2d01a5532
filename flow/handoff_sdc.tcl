# ============================================================================
# handoff_sdc.tcl
# Stand-alone SDC of one level, mode and corner
# ============================================================================

set level   $::env(LEVEL)
set mode    $::env(MODE)
set views   $::env(VIEWS)
set out_dir $::env(HANDOFF_DIR)/$level
set checks  $::env(HANDOFF_DIR)/readback

set ::env(BUILD_DIR) $views/$level
set ::env(SDC_FILES) constraints/$level.$mode.sdc
source flow/common.tcl
source flow/sdc_standalone.tcl
source flow/shift_case.tcl

# ============================================================================
# Final layout and the project's constraints
# ============================================================================
# Read in the order that sign-off reads them: parasitics, then the SDC with
# the tree built, so that each port budget counts from the mean clock
# arrival at this corner.

set spef $out_dir/${level}_$corner.spef
read_db $build_dir/6_final.odb
read_spef $spef

set ::clock_tree_built 1
read_constraints

# Once the SDC has asked for an arrival, a net's reduced model no longer
# follows a later set_load, so the parasitics are read again.
read_spef $spef
set_propagated_clock [all_clocks]

# ============================================================================
# Reference arrivals
# ============================================================================
# A port delay with -reference_pin counts from the clock's arrival at that
# pin, early for -min and late for -max, inputs and outputs alike. The
# number that replaces it is that arrival from the clock's rising edge.

proc reference_arrival {pin_name clock_name side} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    error "reference pin $pin_name not found"
  }
  set clock [sta::find_clock $clock_name]
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name]} continue
    if {$name ne $clock_name} continue
    lappend found [sta::time_sta_ui [expr {[$path arrival] - [$clock time rise]}]]
  }
  $paths finish
  if {![llength $found]} {
    error "no propagated $clock_name arrival at $pin_name"
  }
  return [tcl::mathfunc::$side {*}$found]
}

sta::worst_slack -max
set raw $checks/$level.$mode.$corner.raw.sdc
file mkdir $checks
write_sdc -no_timestamp -digits 3 $raw

set stream [open $raw]
set lines [split [string trimright [read $stream]] \n]
close $stream
file delete $raw

# In shift the arrivals are measured again with the scan enable held at the
# scan flops, since with it held at the port the registers behind clock
# gates are left out of the mean. The SDC keeps the port's case analysis.
set shift_references {}
if {$mode eq "shift"} {
  puts "shift: scan enable held at [hold_scan_enable_at_flops]"
  foreach clock [all_clocks] {
    set words [at_mean_arrival [get_name $clock]]
    if {[llength $words] != 4} {
      error "no mean arrival of [get_name $clock] in shift"
    }
    dict set shift_references [get_name $clock] [get_full_name [lindex $words 3]]
  }
}

set pattern {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$}
set resolved {}
set references {}
foreach line $lines {
  if {![regexp $pattern $line -> command value options pin ports]} {
    if {[string match "*-reference_pin*" $line]} {
      error "unparsed reference: $line"
    }
    lappend resolved $line
    continue
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $options -> clock]} {
    error "reference without a clock: $line"
  }
  if {[string match "*-clock_fall*" $options]} {
    error "reference on a falling clock edge: $line"
  }

  if {[dict exists $shift_references $clock]} {
    set pin [dict get $shift_references $clock]
  }

  # A delay written without -min or -max holds both.
  set sides [regexp -all -inline -- {-min|-max} $options]
  if {![llength $sides]} {
    set sides {-min -max}
    set options "$options -SIDE"
  } else {
    regsub -- {-min|-max} $options -SIDE options
  }
  foreach side $sides {
    set arrival [reference_arrival $pin $clock [string range $side 1 end]]
    dict set references [list $clock $side $pin] $arrival
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set number [format %.3f [expr {$value + $sign * $arrival}]]
    lappend resolved "$command $number [string map [list -SIDE $side] $options] $ports"
  }
}

# ============================================================================
# Hand-off SDC
# ============================================================================

set sdc $out_dir/$level.$mode.$corner.sdc
set stream [open $sdc w]
puts $stream "# $level, mode $mode, corner $corner"
puts $stream "# Written by handoff_sdc.tcl from $level.$mode.sdc on the final layout."
puts $stream "# Port delays count from the mean clock arrival at this level's registers"
puts $stream "# at this corner, resolved to numbers from these reference registers (ps):"
dict for {key arrival} [lsort -stride 2 -index 0 $references] {
  lassign $key clock side pin
  puts $stream [format "#   %-10s %-5s %9.3f  %s" $clock $side $arrival $pin]
}
if {$mode eq "shift"} {
  puts $stream "# The mean is taken with the scan enable held at the scan flops, so that"
  puts $stream "# the registers behind clock gates count in it."
}
if {[regexp -line {^(set_max_delay|set_false_path)} [join $resolved \n]]} {
  puts $stream "# Each path delay bound and false path is one of the project's constraints,"
  puts $stream "# where its reason is given."
}
puts $stream [join $resolved \n]
close $stream

set faults [standalone_faults $sdc]
if {[llength $faults]} {
  error "[llength $faults] faults in $sdc:\n[join $faults \n]"
}

# ============================================================================
# Slack at the ports
# ============================================================================
# The read-back compares these figures, taken with the project's
# constraints, with its own on the hand-off SDC. In shift the project's
# constraints count from a register chosen with the gated registers left
# out, as shown above, so only the functional mode is compared.

if {$mode eq "func"} {
  set stream [open $checks/$level.$mode.$corner.project.slack w]
  foreach side {max min} {
    foreach {direction through} [list in [list -from [all_inputs -no_clocks]] out [list -to [all_outputs]]] {
      foreach path_end [find_timing_paths {*}$through -path_delay $side \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        puts $stream [list $side $direction [get_full_name [get_property $path_end endpoint]] \
          [format %.3f [get_property $path_end slack]]]
      }
    }
  }
  close $stream
}
puts "$sdc: [llength $resolved] lines, [dict size $references] reference arrivals resolved"
