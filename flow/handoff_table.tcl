# ============================================================================
# handoff_table.tcl
# Read-back slack of the hand-off views against sign-off
# ============================================================================

package require json

set handoff $::env(HANDOFF_DIR)
set signoff $::env(SIGNOFF_DIR)
set levels  $::env(LEVELS)
set gap_max [expr {[info exists ::env(HANDOFF_GAP_PS)] ? $::env(HANDOFF_GAP_PS) : 5.0}]

set rows {}
set gaps {}
foreach level $levels {
  set report $signoff/$level/report.json
  if {![file readable $report]} {
    error "no sign-off report of $level at $report to compare with"
  }
  set stream [open $report]
  set figures [dict get [json::json2dict [read $stream]] figures]
  close $stream

  foreach mode {func shift} {
    foreach corner {SS TT FF} {
      set file $handoff/readback/$level.$mode.$corner.summary
      if {![file readable $file]} {
        error "no read-back of $level, $mode, $corner"
      }
      set stream [open $file]
      set summary [read $stream]
      close $stream
      foreach {check key} {setup setup hold hold} {
        set name ${check}_slack_${mode}_${corner}_ns
        if {![dict exists $figures $name]} {
          error "$report has no figure $name"
        }
        set reference [expr {[dict get $figures $name] * 1000.0}]
        set value [dict get $summary $key]
        set difference [expr {$value - $reference}]
        set main [expr {($check eq "setup" && $corner eq "SS") || ($check eq "hold" && $corner eq "FF")}]
        set flag ""
        if {abs($difference) > $gap_max} {
          set flag gap
          lappend gaps "$level $mode $check $corner: [format %+.1f $difference] ps"
        }
        lappend rows [list $level $mode $check $corner [format %+.1f $value] \
          [format %+.1f $reference] [expr {abs($difference) < 0.05 ? "0.0" : [format %+.1f $difference]}] [expr {$main ? "yes" : ""}] $flag]
      }
    }
  }
}

# ---------------------------------------------------------------- table
set header {Level Mode Check Corner "Hand-off (ps)" "Sign-off (ps)" "Difference (ps)" Main Gap}
set widths {}
foreach column [lsearch -all [lrepeat [llength $header] x] x] {
  set width [string length [lindex $header $column]]
  foreach row $rows {
    set width [expr {max($width, [string length [lindex $row $column]])}]
  }
  lappend widths $width
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc line {row widths} {
  join [lmap value $row width $widths {format "%-${width}s" $value}] "  "
}

set lines [list $rule [line $header $widths] $rule]
foreach row $rows {
  lappend lines [line $row $widths]
}
lappend lines $rule
set table [join $lines \n]

set stream [open $handoff/readback/signoff_comparison.txt w]
puts $stream "Worst slack of the hand-off views read back, against the sign-off reports in $signoff."
puts $stream "Main marks setup at SS and hold at FF, which sign-off judges. Gap marks a difference"
puts $stream "over $gap_max ps."
puts $stream ""
puts $stream $table
close $stream
puts $table

# Views that time apart from the layout that was signed off are not handed
# off.
if {[llength $gaps]} {
  error "read-back differs from sign-off by more than $gap_max ps:\n[join $gaps \n]"
}
