# ============================================================================
# corners.tcl
# Slow and fast corners loaded in one session
# ============================================================================
# The shared setup reads one corner's Liberty. While it runs, each file it
# names is loaded as the SS view and its FF twin as the FF view. The SRAM
# has a single view, which serves both corners.

define_corners SS FF

rename ::read_liberty ""
proc ::read_liberty {file} {
  sta::read_liberty -corner SS $file
  set fast [string map {_SS_ _FF_} $file]
  if {$fast eq $file} {
    sta::read_liberty -corner FF $file
  } else {
    sta::read_liberty -corner FF $fast
  }
}

set ::env(CORNER) SS
source flow/common.tcl

rename ::read_liberty ""
namespace eval :: {namespace import ::sta::read_liberty}

# ============================================================================
# Slack by corner
# ============================================================================

proc write_corner_summary {file} {
  set lines {}
  foreach {label corner side} {
    "setup wns SS" SS max  "setup tns SS" SS max
    "hold wns FF"  FF min  "hold tns FF"  FF min
    "hold wns SS"  SS min
  } {
    if {[string match "*tns*" $label]} {
      set value [sta::total_negative_slack -$side -corner $corner]
    } else {
      set value [sta::worst_slack -$side -corner $corner]
    }
    lappend lines [format "%-16s %10.1f ps" $label $value]
  }
  set stream [open $file w]
  puts $stream [join $lines "\n"]
  close $stream
  puts [join $lines "\n"]
}
