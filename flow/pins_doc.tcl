# ============================================================================
# pins_doc.tcl
# Pin assignment document from the pin tables of every level
# ============================================================================

set pins_dir $::env(PINS_DIR)
set output   $::env(OUTPUT)
set levels   $::env(LEVELS)
set source   [expr {[info exists ::env(PINS_SOURCE)] && $::env(PINS_SOURCE) ne "" ? $::env(PINS_SOURCE) : "the final layouts in build/"}]

# Positions are compared to a tenth of a nanometre.
set tolerance 0.0001

proc read_table {level mode} {
  global pins_dir
  set file $pins_dir/$level.$mode.pins
  if {![file readable $file]} {
    error "no pin table $file"
  }
  set stream [open $file]
  set table [read $stream]
  close $stream
  return $table
}

# ============================================================================
# Cells of a row
# ============================================================================

proc number {value} {
  set text [format %.1f $value]
  return [expr {[string match *.0 $text] ? [string range $text 0 end-2] : $text}]
}

# The -max delay against each clock, with -min where it is not 0
proc budget_text {budget} {
  if {![llength $budget]} {
    return "none"
  }
  if {[dict exists $budget clock]} {
    return "clock"
  }
  if {[dict exists $budget constant]} {
    return "tied [dict get $budget constant]"
  }
  if {[dict exists $budget max_delay]} {
    return "max delay [number [dict get $budget max_delay]]"
  }
  set parts {}
  dict for {clock sides} [dict get $budget delay] {
    set text [expr {[dict exists $sides max] ? [number [dict get $sides max]] : "-"}]
    if {[dict exists $sides min] && [dict get $sides min] != 0} {
      set text "[number [dict get $sides min]] / $text"
    }
    lappend parts $text
  }
  return [join $parts ", "]
}

proc budget_clocks {budgets} {
  set clocks {}
  foreach budget $budgets {
    if {[dict exists $budget delay]} {
      lappend clocks {*}[dict keys [dict get $budget delay]]
    }
  }
  set clocks [lsort -unique $clocks]
  return [expr {[llength $clocks] ? [join $clocks ", "] : "-"}]
}

proc along {pin} {
  expr {[dict get $pin side] in {north south} ? [dict get $pin x] : [dict get $pin y]}
}

proc across {pin} {
  expr {[dict get $pin side] in {north south} ? [dict get $pin y] : [dict get $pin x]}
}

proc position {pin} {
  format "%.3f, %.3f" [dict get $pin x] [dict get $pin y]
}

# ============================================================================
# Rows of one level
# ============================================================================
# Consecutive bits of one bus share a row while side, layer, direction,
# budgets and the step along the edge stay the same, and while each bit is
# the next pin along the edge. Any bit that breaks one of them starts a row
# of its own, so that no pin lies hidden inside a row.

proc level_rows {level} {
  global tolerance
  set func  [read_table $level func]
  set shift [dict get [read_table $level shift] pins]

  set along_edge {}
  dict for {name pin} [dict get $func pins] {
    dict lappend along_edge [dict get $pin side] [list $name [along $pin]]
  }
  set ranks {}
  dict for {side pins} $along_edge {
    set rank 0
    foreach entry [lsort -real -index 1 $pins] {
      dict set ranks [lindex $entry 0] $rank
      incr rank
    }
  }

  set buses {}
  dict for {name pin} [dict get $func pins] {
    dict set pin rank [dict get $ranks $name]
    dict set pin func [budget_text [dict get $pin budget]]
    dict set pin shift [budget_text [dict get $shift $name budget]]
    dict set pin clocks [budget_clocks [list [dict get $pin budget] [dict get $shift $name budget]]]
    dict set pin key [list [dict get $pin direction] [dict get $pin side] [dict get $pin layer] \
      [dict get $pin func] [dict get $pin shift] [dict get $pin clocks]]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      dict set buses $base $bit $pin
    } else {
      dict set buses $name "" $pin
    }
  }

  set rows {}
  dict for {base bits} $buses {
    if {[dict exists $bits ""]} {
      set pin [dict get $bits ""]
      lappend rows [list $base $pin $pin $pin 1 0.0]
      continue
    }
    set run {}
    foreach bit [lsort -integer [dict keys $bits]] {
      set pin [dict get $bits $bit]
      set joins 0
      if {[llength $run]} {
        lassign $run first last first_pin last_pin count step
        set gap [expr {[along $pin] - [along $last_pin]}]
        set next [expr {[dict get $pin rank] - [dict get $last_pin rank]}]
        set joins [expr {$bit == $last + 1
                         && abs($next) == 1
                         && [dict get $pin key] eq [dict get $first_pin key]
                         && abs([across $pin] - [across $first_pin]) < $tolerance
                         && abs($gap) > $tolerance
                         && ($count == 1 || abs($gap - $step) < $tolerance)}]
      }
      if {$joins} {
        set run [list $first $bit $first_pin $pin [expr {$count + 1}] $gap]
      } else {
        if {[llength $run]} {
          lappend rows [bus_row $base $run]
        }
        set run [list $bit $bit $pin $pin 1 0.0]
      }
    }
    lappend rows [bus_row $base $run]
  }

  set sides {west 0 north 1 east 2 south 3}
  return [lsort -command [list compare_rows $sides] $rows]
}

proc bus_row {base run} {
  lassign $run first last first_pin last_pin count step
  set name [expr {$first == $last ? "$base\[$first\]" : "$base\[$first:$last\]"}]
  return [list $name $first_pin $last_pin $first_pin $count $step]
}

proc row_start {row} {
  expr {min([along [lindex $row 1]], [along [lindex $row 2]])}
}

proc compare_rows {sides a b} {
  set pin_a [lindex $a 3]
  set pin_b [lindex $b 3]
  set side_a [dict get $sides [dict get $pin_a side]]
  set side_b [dict get $sides [dict get $pin_b side]]
  if {$side_a != $side_b} {
    return [expr {$side_a - $side_b}]
  }
  set difference [expr {[row_start $a] - [row_start $b]}]
  return [expr {$difference < 0 ? -1 : $difference > 0 ? 1 : [string compare [lindex $a 0] [lindex $b 0]]}]
}

# ============================================================================
# Tables
# ============================================================================

proc rst_table {header rows} {
  set widths {}
  for {set column 0} {$column < [llength $header]} {incr column} {
    set width [string length [lindex $header $column]]
    foreach row $rows {
      set width [expr {max($width, [string length [lindex $row $column]])}]
    }
    lappend widths $width
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] $rows] {
    lappend lines [string trimright [join [lmap value $row width $widths {format "%-${width}s" $value}] "  "]]
    if {$row eq $header} {
      lappend lines $rule
    }
  }
  lappend lines $rule
  return [join $lines \n]
}

proc pin_table {level} {
  set rows {}
  foreach row [level_rows $level] {
    lassign $row name first_pin last_pin pin count step
    if {$count == 1} {
      set last "-"
      set pitch "-"
    } else {
      set last [position $last_pin]
      set pitch [format %.3f [expr {abs($step)}]]
    }
    lappend rows [list $name [dict get $pin direction] $count [dict get $pin side] [dict get $pin layer] \
      [position $first_pin] $last $pitch [dict get $pin clocks] [dict get $pin func] [dict get $pin shift]]
  }
  return [rst_table {Pin Dir Bits Side Layer "First (um)" "Last (um)" "Pitch (um)" Clock "Func (ps)" "Shift (ps)"} $rows]
}

# ============================================================================
# Document
# ============================================================================

proc wrap {text {width 82}} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > $width} {
      lappend lines $line
      set line $word
    } else {
      set line [string trim "$line $word"]
    }
  }
  lappend lines $line
  return [join $lines \n]
}

set titles {tme_top "Top Level" tme_slice "Slice Partition" tme_entry "Entry Partition"}
set text {}
lappend text \
  ".. ============================================================================" \
  ".. pins.rst" \
  ".. Pin assignment of every level, generated" \
  ".. ============================================================================" \
  ".. Generated by 'make pins' (flow/pins.tcl, flow/pins_doc.tcl). Do not edit." \
  "" \
  "============================" \
  "vaporetto-tme Pin Assignment" \
  "============================" \
  "" \
  [wrap "This document is generated by ``make pins`` from $source and the\
    constraints of each level. It lists every signal pin of the top and of both\
    partitions with its place on the die and its budget."] \
  "" \
  "" \
  "1 Conventions" \
  "=============" \
  "" \
  [wrap "A position is the centre of the pin shape in um, measured from the south-west\
    corner of the level's die, in the level's own frame. A row holds consecutive\
    bits of one bus that share side, layer, direction and budgets, each the next\
    pin along the edge at one pitch, and gives the first and last bit's position.\
    A bit that breaks any of these starts a row of its own."] \
  "" \
  [wrap "A budget is the -max input or output delay of the port in ps, the part of the\
    cycle used outside the level, counted from the mean clock arrival at the\
    level's registers. Every -min delay is 0 unless it is shown before the -max.\
    The other entries are a clock pin (clock), a port held by case analysis\
    (tied), and an asynchronous input that carries a path delay bound in place of\
    a budget (max delay). The four slice copies share one set of budgets."]

set section 1
foreach level $levels {
  incr section
  set table [read_table $level func]
  set title "$section [dict get $titles $level]"
  lappend text "" "" $title [string repeat = [string length $title]] ""
  set opening "The die of $level measures [format %.3f [dict get $table width]] x\
    [format %.3f [dict get $table height]] um and carries [dict size [dict get $table pins]] signal pins."
  if {[llength [dict get $table partitions]]} {
    lappend text [wrap "$opening The partitions are placed in it as listed below, each\
      origin being the south-west corner of the placed copy."]
    lappend text "" [rst_table {Instance Partition Orientation "Origin (um)"} \
      [lmap copy [dict get $table partitions] {
        lassign $copy instance master orientation x y
        list $instance $master $orientation [format "%.3f, %.3f" $x $y]
      }]]
    lappend text "" "The pins of $level are listed below by side and position."
  } else {
    lappend text [wrap "$opening Its pins are listed below by side and position."]
  }
  lappend text "" [pin_table $level]
}

set stream [open $output w]
puts $stream [join $text \n]
close $stream
puts "$output written"
