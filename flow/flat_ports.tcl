# ============================================================================
# flat_ports.tcl
# Flat timing session with partition port slack
# ============================================================================

# The session's timing is that of flat_timing.tcl, which also serves the
# top's repair stage as a stamped input, so the port slack at both checks is
# taken here and the shared script stays as the released layouts used it.
set port_level [expr {[info exists ::env(PORT_LEVEL)] ? $::env(PORT_LEVEL) : ""}]
set ::env(PORT_LEVEL) ""
source flow/flat_timing.tcl

# ============================================================================
# Partition port slack
# ============================================================================
# Setup and hold at this corner, bit by bit, in every mode. Alone, a
# partition's paths start or end at its ports. Flat, every path through the
# port pin of each copy is taken. Each line holds the copy, port, direction,
# setup slack and hold slack.

proc worst_path_slack {side args} {
  set path_ends [find_timing_paths {*}$args -path_delay $side \
                   -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  return [expr {[llength $path_ends] ? [get_property [lindex $path_ends 0] slack] : "-"}]
}

if {$port_level ne ""} {
  set lines {}
  if {$flat} {
    foreach copy [dict get $partition_copies $port_level] {
      foreach pin [lsort -dictionary [lmap pin [get_pins $copy/*] {get_full_name $pin}]] {
        set port [string range $pin [string length $copy/] end]
        set direction [get_property [get_pins $pin] direction]
        set line [list $copy $port $direction]
        foreach side {max min} {
          lappend line [worst_path_slack $side -through [get_pins $pin]]
        }
        lappend lines $line
      }
    }
  } else {
    foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
      set direction [get_property [get_ports $port] direction]
      set through [expr {$direction eq "input" ? "-from" : "-to"}]
      set line [list budget $port $direction]
      foreach side {max min} {
        lappend line [worst_path_slack $side $through [get_ports $port]]
      }
      lappend lines $line
    }
  }
  set stream [open $out_dir/ports_${design}_${mode}_$corner.txt w]
  puts $stream [join $lines \n]
  close $stream
}

# The make recipe reads the session's verdict from the log's last line.
puts "$session: $verdict [join $failures {, }]"
