# ============================================================================
# flat_timing.tcl
# Flat timing session of one mode and corner
# ============================================================================

set design      $::env(DESIGN)
set levels      $::env(FLAT_LEVELS)
set mode        $::env(MODE)
set corner      $::env(CORNER)
set build       $::env(BUILD)
set out_dir     $::env(FLAT_OUT)
set develop     $::env(FLAT_DEV)
set sdc_file    [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/$design.$mode.sdc"}]
set flat        [expr {[llength $levels] > 1}]
set session     [expr {$flat ? "${mode}_$corner" : "${design}_${mode}_$corner"}]

source flow/kit.tcl

# The kit's Liberty has timing groups on output ports, which are harmless.
suppress_msg 1212
# Taps have no Liberty and link as empty black boxes. The link check below
# stops on any other instance that is left unlinked.
suppress_msg 198 199

# The top's ECO from flat timing times its own database before the final
# views exist: FLAT_TOP_NETLIST and FLAT_TOP_PARASITICS then name the top's
# netlist and SPEF.
proc netlist_of {level} {
  global build develop design
  if {$level eq $design && [info exists ::env(FLAT_TOP_NETLIST)]} {
    return $::env(FLAT_TOP_NETLIST)
  }
  return [expr {$develop ? "$::env(FLAT_DEV_DIR)/$level.v" : "$build/$level/6_final.v"}]
}

proc parasitics_of {level} {
  global build design
  if {$level eq $design && [info exists ::env(FLAT_TOP_PARASITICS)]} {
    return $::env(FLAT_TOP_PARASITICS)
  }
  return $build/$level/6_final.spef
}

# ============================================================================
# Inputs
# ============================================================================

set inputs [list $sdc_file $sram_liberty]
foreach vt [dict keys $vt_cell_tag] {
  lappend inputs {*}[kit_liberty $vt $corner]
}
foreach level $levels {
  lappend inputs [netlist_of $level]
  if {!$develop} {
    lappend inputs [parasitics_of $level]
  }
}
set missing [lmap file $inputs {expr {[file exists $file] ? [continue] : $file}}]
if {[llength $missing]} {
  error "missing inputs: [join $missing {, }]"
}

# ---------------------------------------------------------------- libraries
foreach vt [dict keys $vt_cell_tag] {
  foreach file [kit_liberty $vt $corner] {
    read_liberty $file
  }
}
read_liberty $sram_liberty

# ---------------------------------------------------------------- netlists
foreach level $levels {
  read_verilog [netlist_of $level]
}
link_design $design

set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell liberty_cell] ne "NULL"} continue
  if {![llength [get_pins -quiet -of_objects $cell]]} continue
  if {[llength [get_cells -quiet [get_full_name $cell]/*]]} continue
  lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
}
if {[llength $unlinked]} {
  error "unlinked instances: [join $unlinked {, }]"
}

# ============================================================================
# Constraints
# ============================================================================
# With a tree, the port budgets count from the mean arrival at the registers,
# which the SDC measures on propagated clocks.

set ::clock_tree_built [expr {!$develop}]
read_sdc $sdc_file

# OpenSTA passes no rising edge through a clock gate whose test enable is
# held at 1, so with scan_en held high at the port every register behind a
# gate was left unclocked in shift (25,260 unconstrained endpoints). In
# shift, the scan enable is held at the scan flops' own SE pins instead, and
# the gates' test enables are left free, which times them as clocked.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach pin [get_pins -hierarchical */SE] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend scan_enables $pin
    }
  }
  if {![llength $scan_enables]} {
    error "shift: no scan flop's SE pin found"
  }
  set_case_analysis 1 $scan_enables
  puts "shift: scan enable held at [llength $scan_enables] scan flops' SE pins"
}

# The top's own constraints see no SRAM, so the derate of the SRAM's typical
# view is set here as the partitions' constraints set it.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram_master]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$sram_master]

# ============================================================================
# Parasitics
# ============================================================================
# Read after the SDC, because a port load set later is not applied to the
# reduced networks.

set partition_copies {}
foreach level $levels {
  if {$level eq $design} continue
  dict set partition_copies $level \
    [lsort [lmap copy [get_cells -quiet -filter "ref_name == $level" *] {get_full_name $copy}]]
}

if {!$develop} {
  read_spef [parasitics_of $design]
  dict for {level copies} $partition_copies {
    foreach copy $copies {
      read_spef -path $copy [parasitics_of $level]
    }
  }
  set_propagated_clock [all_clocks]
}

# Drivers without a load have no timing and are left out of the count.
set unannotated {}
if {!$develop} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set driver [sta::find_pin $name]
    if {$driver eq "NULL"} {
      lappend unannotated $name
      continue
    }
    # A driver on no net, such as a tree's dummy load, has no load either;
    # get_nets gives NULL for it.
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "NULL" || ![llength $net]} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend unannotated $name
    }
  }
}
set unannotated_limit $::env(FLAT_UNANNOTATED_MAX)

# ============================================================================
# Checks
# ============================================================================

# ---------------------------------------------------------------- unconstrained endpoints
# check_setup also lists an endpoint that only set_max_delay bounds, such as
# the first stage of a reset synchronizer, so each one listed is looked up
# for a timed path.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set listed {}
foreach line [split [sta::redirect_string_end] \n] {
  if {[regexp {^  (\S+)$} $line -> name]} {
    lappend listed $name
  }
}
set listed_pins [lsearch -all -inline -not -exact [lmap name $listed {sta::find_pin $name}] NULL]
set bounded {}
if {[llength $listed_pins]} {
  foreach path_end [find_timing_paths -to $listed_pins -path_delay max \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    dict set bounded [get_full_name [get_property $path_end endpoint]] 1
  }
}
set unconstrained [lmap name $listed {expr {[dict exists $bounded $name] ? [continue] : $name}}]

# ---------------------------------------------------------------- slack by clock
# Worst and total negative slack of each capture clock, one path an endpoint
set clock_slack {}
foreach clock [all_clocks] {
  dict set clock_slack [get_name $clock] {max {wns "" tns 0.0} min {wns "" tns 0.0}}
}

proc capture_clock {path_end} {
  global clock_slack
  set clock [get_property $path_end endpoint_clock]
  set name [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
  if {![dict exists $clock_slack $name]} {
    dict set clock_slack $name {max {wns "" tns 0.0} min {wns "" tns 0.0}}
  }
  return $name
}

foreach side {max min} {
  # A search frees the path ends of the one before, so each list is read
  # before the next search.
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set name [capture_clock $path_end]
    set slack [get_property $path_end slack]
    set worst [dict get $clock_slack $name $side wns]
    if {$worst eq "" || $slack < $worst} {
      dict set clock_slack $name $side wns $slack
    }
  }
  set endpoint_slack {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0] {
    set name [capture_clock $path_end]
    set key [list $name [get_full_name [get_property $path_end endpoint]]]
    set slack [get_property $path_end slack]
    if {![dict exists $endpoint_slack $key] || $slack < [dict get $endpoint_slack $key]} {
      dict set endpoint_slack $key $slack
    }
  }
  dict for {key slack} $endpoint_slack {
    set name [lindex $key 0]
    dict set clock_slack $name $side tns [expr {[dict get $clock_slack $name $side tns] + $slack}]
  }
}

set setup_wns [sta::worst_slack -max]
set hold_wns  [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns  [sta::total_negative_slack -min]

# ---------------------------------------------------------------- slew, capacitance and fanout
# Limits come from the kit's Liberty and the constraints. Flat, a slow top
# net into a partition is seen at the first cell inside, which the
# partition's own view does not show. Neither sets a fanout limit, so every
# driver is held to FLAT_MAX_FANOUT loads.
# The violators are counted from the report: sta::max_fanout_violation_count
# crashes the session.
set_max_fanout $::env(FLAT_MAX_FANOUT) [current_design]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 1000000
set electrical_report [sta::redirect_string_end]
set electrical {slew 0 capacitance 0 fanout 0}
set check ""
foreach line [split $electrical_report \n] {
  if {[regexp {^max (slew|capacitance|fanout)$} $line -> check]} {
    continue
  }
  if {[regexp {^\s*$|^-+$|^Pin\s+Limit\s} $line]} {
    continue
  }
  if {$check ne "" && [regexp {^\S+\s+\S+\s+\S+\s+\S*\s*\(VIOLATED\)$} $line]} {
    dict incr electrical $check
    continue
  }
  error "electrical checks: unparsed line: $line"
}

# ---------------------------------------------------------------- verdict
# A partition alone is timed only for its port slack, so its own slack does
# not decide the verdict.
set failures {}
if {$flat && $setup_wns < 0} {
  lappend failures "negative setup slack"
}
if {$flat && $hold_wns < 0} {
  lappend failures "negative hold slack"
}
if {[llength $unconstrained]} {
  lappend failures "[llength $unconstrained] unconstrained endpoints"
}
dict for {check count} $electrical {
  if {$flat && $count > 0} {
    lappend failures "$count max $check violations"
  }
}
if {[llength $unannotated] > $unannotated_limit} {
  lappend failures "[llength $unannotated] unannotated drivers, over $unannotated_limit"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]

# ============================================================================
# Report
# ============================================================================

set report $out_dir/$session.rpt
set stream [open $report w]
puts $stream "Flat timing of $design, mode $mode, corner $corner"
puts $stream ""
puts $stream "Constraints:  $sdc_file"
foreach level $levels {
  puts $stream [format "Netlist:      %s" [netlist_of $level]]
}
if {$develop} {
  puts $stream "Parasitics:   none, development run on placed netlists with ideal clocks"
} else {
  puts $stream [format "Parasitics:   %s" [parasitics_of $design]]
  dict for {level copies} $partition_copies {
    puts $stream [format "Parasitics:   %s at %s" [parasitics_of $level] [join $copies {, }]]
  }
}
puts $stream ""

# ---------------------------------------------------------------- slack table
puts $stream [format "%-12s %12s %12s %12s %12s" clock "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
dict for {name sides} $clock_slack {
  set row [list $name]
  foreach side {max min} {
    set wns [dict get $sides $side wns]
    lappend row [expr {$wns eq "" ? "-" : [format %.1f $wns]}] [format %.1f [dict get $sides $side tns]]
  }
  puts $stream [format "%-12s %12s %12s %12s %12s" {*}$row]
}
puts $stream [format "%-12s %12.1f %12.1f %12.1f %12.1f" all $setup_wns $setup_tns $hold_wns $hold_tns]
puts $stream "(ps)"
puts $stream ""

# ---------------------------------------------------------------- checks
puts $stream "Unconstrained endpoints: [llength $unconstrained]\
  ([llength $listed] listed by check_setup, [dict size $bounded] of them bounded by a path delay)"
foreach name $unconstrained {
  puts $stream "  $name"
}
if {$develop} {
  puts $stream "Unannotated drivers with loads: not checked"
} else {
  puts $stream "Unannotated drivers with loads: [llength $unannotated] (limit $unannotated_limit)"
  foreach name $unannotated {
    puts $stream "  $name"
  }
  puts $stream [string trim $annotation]
}
puts $stream ""
puts $stream "Max slew, capacitance and fanout violations:\
  [join [lmap {check count} $electrical {expr {"$check $count"}}] {, }]\
  (fanout limit $::env(FLAT_MAX_FANOUT))"
puts $stream [string trim $electrical_report]
puts $stream ""
puts $stream "Verdict: $verdict [join $failures {, }]"
puts $stream ""
close $stream

report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report

# ---------------------------------------------------------------- summary record
set parasitics {}
if {!$develop} {
  lappend parasitics [parasitics_of $design]
  dict for {level copies} $partition_copies {
    lappend parasitics [parasitics_of $level]
  }
}
set stream [open $out_dir/$session.summary w]
puts $stream [list session $session design $design mode $mode corner $corner flat $flat \
  sdc $sdc_file netlists [lmap level $levels {netlist_of $level}] parasitics $parasitics \
  verdict $verdict failures $failures clocks $clock_slack \
  setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_tns $hold_tns \
  unconstrained [llength $unconstrained] electrical $electrical unannotated [expr {$develop ? "-" : [llength $unannotated]}]]
close $stream

# ============================================================================
# Partition port slack
# ============================================================================
# Setup at the slow corner and hold at the fast one, bit by bit, in every
# mode. Alone, a partition's paths start or end at its ports. Flat, every
# path through the port pin of each copy is taken.

set side [dict get {SS max FF min} $corner]
if {[info exists ::env(PORT_LEVEL)] && $::env(PORT_LEVEL) ne ""} {
  set port_level $::env(PORT_LEVEL)
  set lines {}
  if {$flat} {
    foreach copy [dict get $partition_copies $port_level] {
      foreach pin [lsort -dictionary [lmap pin [get_pins $copy/*] {get_full_name $pin}]] {
        set port [string range $pin [string length $copy/] end]
        set direction [get_property [get_pins $pin] direction]
        set path_ends [find_timing_paths -through [get_pins $pin] -path_delay $side \
                         -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        set slack [expr {[llength $path_ends] ? [get_property [lindex $path_ends 0] slack] : "-"}]
        lappend lines [list $copy $port $direction $slack]
      }
    }
  } else {
    foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
      set direction [get_property [get_ports $port] direction]
      set through [expr {$direction eq "input" ? "-from" : "-to"}]
      set path_ends [find_timing_paths $through [get_ports $port] -path_delay $side \
                       -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      set slack [expr {[llength $path_ends] ? [get_property [lindex $path_ends 0] slack] : "-"}]
      lappend lines [list budget $port $direction $slack]
    }
  }
  set stream [open $out_dir/ports_${design}_${mode}_$corner.txt w]
  puts $stream [join $lines \n]
  close $stream
}

# ============================================================================
# Paths for the top's ECO
# ============================================================================
# With FLAT_PATHS set, every endpoint whose worst path has less setup slack
# than FLAT_PATHS_SETUP or less hold slack than FLAT_PATHS_HOLD (ps) is
# written as a Tcl list: side, slack, endpoint and the path's pins from its
# startpoint on. Paths that lie wholly inside one partition copy are left
# out, since only the top's cells can be changed there.

if {[info exists ::env(FLAT_PATHS)] && $::env(FLAT_PATHS) ne ""} {
  set copy_prefixes {}
  dict for {level copies} $partition_copies {
    foreach copy $copies {
      lappend copy_prefixes $copy/
    }
  }
  proc copy_of {name} {
    global copy_prefixes
    foreach prefix $copy_prefixes {
      if {[string match $prefix* $name]} {
        return $prefix
      }
    }
    return ""
  }
  set written 0
  set stream [open $::env(FLAT_PATHS) w]
  foreach {side bound} [list max $::env(FLAT_PATHS_SETUP) min $::env(FLAT_PATHS_HOLD)] {
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 \
                        -endpoint_path_count 1 -slack_max $bound] {
      # The path's pins run from the endpoint back through the launching
      # clock's network; only the data path, from the startpoint on, is
      # written.
      set pins [lreverse [lmap pin [[$path_end path] pins] {get_full_name $pin}]]
      set start [lsearch -exact $pins [get_full_name [get_property $path_end startpoint]]]
      if {$start < 0} {
        error "paths: startpoint of [get_full_name [get_property $path_end endpoint]] not on its path"
      }
      set pins [lrange $pins $start end]
      set copies [lsort -unique [lmap name $pins {copy_of $name}]]
      if {[llength $copies] == 1 && [lindex $copies 0] ne ""} {
        continue
      }
      puts $stream [list $side [get_property $path_end slack] \
        [get_full_name [get_property $path_end endpoint]] $pins]
      incr written
    }
  }
  close $stream
  puts "paths: $written endpoints written to $::env(FLAT_PATHS)"
}

puts "$session: $verdict [join $failures {, }]"
if {$verdict ne "PASS"} {
  exit 1
}
