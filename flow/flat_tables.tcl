# ============================================================================
# flat_tables.tcl
# Flat timing summary and partition port slack table
# ============================================================================

set out_dir    $::env(FLAT_OUT)
set sessions   $::env(FLAT_SESSIONS)
set top        $::env(FLAT_TOP)
set port_level $::env(PORT_LEVEL)
set develop    $::env(FLAT_DEV)
set failed     0

proc read_file {path} {
  set stream [open $path r]
  set text [read $stream]
  close $stream
  return $text
}

proc write_file {path text} {
  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
}

proc ps {value} {
  return [expr {[string is double -strict $value] ? [format %.1f $value] : $value}]
}

# ============================================================================
# Session summary
# ============================================================================

set records {}
set row_format "%-24s %10s %10s %10s %10s %8s %8s  %s"
set lines [list "Flat timing by session and capture clock (ps)" ""]
lappend lines [format $row_format session "setup WNS" "setup TNS" "hold WNS" "hold TNS" \
                 unconstr unannot verdict]
foreach session $sessions {
  set path $out_dir/$session.summary
  if {![file exists $path]} {
    lappend lines [format $row_format $session - - - - - - "FAIL no result, see the session log"]
    set failed 1
    continue
  }
  set record [read_file $path]
  dict set records $session $record
  set verdict [dict get $record verdict]
  if {$verdict ne "PASS"} {
    set failed 1
    append verdict " [join [dict get $record failures] {, }]"
  }
  if {![dict get $record flat]} {
    append verdict " (alone, slack not judged)"
  }
  lappend lines [format $row_format $session \
    [ps [dict get $record setup_wns]] [ps [dict get $record setup_tns]] \
    [ps [dict get $record hold_wns]] [ps [dict get $record hold_tns]] \
    [dict get $record unconstrained] [dict get $record unannotated] $verdict]
  dict for {clock sides} [dict get $record clocks] {
    lappend lines [format $row_format "  $clock" \
      [ps [dict get $sides max wns]] [ps [dict get $sides max tns]] \
      [ps [dict get $sides min wns]] [ps [dict get $sides min tns]] "" "" ""]
  }
}
lappend lines ""
if {$develop} {
  lappend lines "Development run: placed netlists, no parasitics, ideal clocks."
}
lappend lines "Result: [expr {$failed ? "FAIL" : "PASS"}]"
set lines [lmap line $lines {string trimright $line}]
write_file $out_dir/summary.txt [join $lines \n]\n
puts [join $lines \n]

# ============================================================================
# Port slack tables
# ============================================================================
# Budgeted slack comes from the partition timed alone, flat slack from each
# copy in the flat run. Each mode gets two tables, one of setup at SS and
# hold at FF, one of setup at FF and hold at SS.

set modes      $::env(FLAT_MODES)
set mode_names {func "functional mode" shift "scan shift mode"}
set pairings   {{SS FF} {FF SS}}

set slack {}
set ports {}
set copies {}
foreach mode $modes {
  foreach corner {SS FF} {
    foreach design [list $port_level $top] {
      set path $out_dir/ports_${design}_${mode}_$corner.txt
      if {![file exists $path]} {
        puts "missing port slack: $path"
        set failed 1
        continue
      }
      foreach line [split [string trim [read_file $path]] \n] {
        lassign $line copy port direction setup hold
        if {$copy eq "budget"} {
          set copy alone
          if {$port ni [dict keys $ports]} {
            dict set ports $port $direction
          }
        } elseif {$copy ni $copies} {
          lappend copies $copy
        }
        dict set slack $mode setup $corner $copy $port $setup
        dict set slack $mode hold $corner $copy $port $hold
      }
    }
  }
}
set copies [lsort $copies]
if {$failed && ![dict size $ports]} {
  exit 1
}

# ---------------------------------------------------------------- unread cells
# A cell with no figure, from a missing file or line, reads n/a and fails
# the run. A dash is only written by a session that found no path.
set unread {}
foreach mode $modes {
  dict set unread $mode 0
  foreach check {setup hold} {
    foreach corner {SS FF} {
      foreach copy [concat alone $copies] {
        dict for {port direction} $ports {
          if {[dict exists $slack $mode $check $corner $copy $port]} {
            set value [dict get $slack $mode $check $corner $copy $port]
            if {$value eq "-" || [string is double -strict $value]} continue
          }
          dict set slack $mode $check $corner $copy $port n/a
          dict incr unread $mode
        }
      }
    }
  }
}
dict for {mode count} $unread {
  if {$count} {
    puts "port slack, $mode: $count cells not read, marked n/a"
    set failed 1
  }
}

proc slack_of {mode check corner copy port} {
  global slack
  return [dict get $slack $mode $check $corner $copy $port]
}

proc worst {values} {
  if {"n/a" in $values} {
    return n/a
  }
  set numbers [lsearch -all -inline -not -exact $values -]
  return [expr {[llength $numbers] ? [tcl::mathfunc::min {*}$numbers] : "-"}]
}

# ---------------------------------------------------------------- sources
proc sources {record} {
  if {![llength $record]} {
    return "inputs unknown"
  }
  set files [concat [dict get $record netlists] [dict get $record parasitics]]
  return "[join $files {, }] with [dict get $record sdc]"
}

proc record_of {session} {
  global records
  return [expr {[dict exists $records $session] ? [dict get $records $session] : {}}]
}

set descriptions {}
foreach mode $modes {
  foreach pairing $pairings {
    lassign $pairing setup_corner hold_corner
    set description [list \
      "Slack on the ports of $port_level in [dict get $mode_names $mode], in ps, setup at $setup_corner and hold at $hold_corner." \
      "Alone is the worst path from an input port or to an output port of $port_level timed by itself" \
      "([sources [record_of ${port_level}_${mode}_$setup_corner]])." \
      "The copies give the worst path through the same port pin of each copy in the flat run" \
      "([sources [record_of ${mode}_$setup_corner]])." \
      "A dash marks a port that no timed path crosses."]
    if {[dict get $unread $mode]} {
      lappend description "A cell marked n/a has no figure from its session and fails the run."
    }
    if {$develop} {
      lappend description "Development run: placed netlists, no parasitics, ideal clocks."
    }
    dict set descriptions $mode $pairing $description
  }
}

# ---------------------------------------------------------------- CSV, bit by bit
set columns {}
foreach pairing $pairings {
  lappend columns [list setup [lindex $pairing 0]] [list hold [lindex $pairing 1]]
}

set header [list mode port direction]
foreach column $columns {
  set prefix [string tolower [join $column _]]
  foreach copy [concat alone $copies] {
    lappend header ${prefix}_$copy
  }
  lappend header ${prefix}_flat_minus_alone
}

set rows {}
dict for {mode tables} $descriptions {
  dict for {pairing description} $tables {
    foreach line $description {
      lappend rows "# $line"
    }
  }
}
lappend rows "# One row a bit and mode, the corner in each column's name. Written by flow/flat_tables.tcl."
lappend rows [join $header ,]
foreach mode $modes {
  dict for {port direction} $ports {
    set row [list $mode $port $direction]
    foreach column $columns {
      lassign $column check corner
      set alone [slack_of $mode $check $corner alone $port]
      set flat [lmap copy $copies {slack_of $mode $check $corner $copy $port}]
      set worst_flat [worst $flat]
      set gap [worst [list $alone $worst_flat]]
      if {[string is double -strict $alone] && [string is double -strict $worst_flat]} {
        set gap [expr {$worst_flat - $alone}]
      } elseif {$gap ne "n/a"} {
        set gap "-"
      }
      lappend row [ps $alone] {*}[lmap value $flat {ps $value}] [ps $gap]
    }
    lappend rows [join $row ,]
  }
}
write_file $out_dir/[string map {tme_ ""} $port_level]_ports.csv [join $rows \n]\n

# ---------------------------------------------------------------- RST, bus by bus
set buses {}
dict for {port direction} $ports {
  set bus [regsub {\[\d+\]$} $port ""]
  dict lappend buses $bus $port
  dict set bus_direction $bus $direction
}

proc table_row {row widths} {
  set cells {}
  foreach cell $row width $widths {
    lappend cells [format "%-${width}s" $cell]
  }
  return [string trimright [join $cells "  "]]
}

set text ""
foreach mode $modes {
  foreach pairing $pairings {
    lassign $pairing setup_corner hold_corner
    set table {}
    set header [list Port Dir Bits "Setup alone"]
    foreach copy $copies {
      lappend header "Setup $copy"
    }
    lappend header "Hold alone"
    foreach copy $copies {
      lappend header "Hold $copy"
    }
    lappend table $header
    dict for {bus bits} $buses {
      set row [list "``$bus``" [dict get {input in output out} [dict get $bus_direction $bus]] [llength $bits]]
      foreach check {setup hold} corner $pairing {
        foreach copy [concat alone $copies] {
          lappend row [ps [worst [lmap bit $bits {slack_of $mode $check $corner $copy $bit}]]]
        }
      }
      lappend table $row
    }

    set widths [lmap column [lindex $table 0] {expr 0}]
    foreach row $table {
      set index 0
      foreach cell $row {
        lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
        incr index
      }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]

    if {$text ne ""} {
      append text "\n"
    }
    append text [join [dict get $descriptions $mode $pairing] " "]
    append text " Each bus shows its worst bit in every column, and"
    append text " the bit-by-bit figures are in the CSV file beside this table.\n\n"
    append text "$rule\n[table_row [lindex $table 0] $widths]\n$rule\n"
    foreach row [lrange $table 1 end] {
      append text "[table_row $row $widths]\n"
    }
    append text "$rule\n"
  }
}
write_file $out_dir/[string map {tme_ ""} $port_level]_ports.rst $text

puts "Port tables: $out_dir/[string map {tme_ ""} $port_level]_ports.csv and .rst"
exit $failed
