# ============================================================================
# handoff_read.tcl
# Hand-off views of one level read back and timed
# ============================================================================

set level   $::env(LEVEL)
set mode    $::env(MODE)
set corner  $::env(CORNER)
set handoff $::env(HANDOFF_DIR)
set checks  $handoff/readback
set session $level.$mode.$corner

source flow/kit.tcl
source flow/$level.tcl
source flow/sdc_standalone.tcl
source flow/shift_case.tcl

# The kit's Liberty has timing groups on output ports, which are harmless.
suppress_msg 1212

# ============================================================================
# Inputs
# ============================================================================
# Everything but the kit comes from the hand-off folder. The top is timed on
# the partitions' abstracts and timing models.

set netlist    $handoff/$level/$level.v
set parasitics $handoff/$level/${level}_$corner.spef
set sdc        $handoff/$level/$session.sdc

set lefs [list $tech_lef]
foreach vt $repair_vts {
  lappend lefs [kit_cell_lef $vt]
}
lappend lefs $sram_lef

set libraries {}
foreach vt $repair_vts {
  lappend libraries {*}[kit_liberty $vt $corner]
}
lappend libraries $sram_liberty

foreach partition $black_boxes {
  lappend lefs      $handoff/$partition/$partition.lef
  lappend libraries $handoff/$partition/${partition}_$corner.lib
}

set missing {}
foreach file [concat $lefs $libraries [list $netlist $parasitics $sdc]] {
  if {![file readable $file] || [file size $file] == 0} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  error "missing views: [join $missing {, }]"
}

set faults [standalone_faults $sdc]
if {[llength $faults]} {
  error "the SDC does not stand alone:\n[join $faults \n]"
}

# ============================================================================
# Libraries, netlist and constraints
# ============================================================================

foreach file $lefs {
  read_lef $file
}
foreach file $libraries {
  read_liberty $file
}
read_verilog $netlist
link_design $level

# Physical-only cells (taps, fillers) have no pins and no Liberty.
set unlinked {}
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] ne "NULL"} continue
  if {![llength [get_pins -quiet -of_objects $cell]]} continue
  lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
}
if {[llength $unlinked]} {
  error "[llength $unlinked] instances without a timing view: [join [lrange $unlinked 0 9] {, }]"
}

read_sdc $sdc
read_spef $parasitics
if {$mode eq "shift"} {
  puts "shift: scan enable held at [hold_scan_enable_at_flops]"
}

# ---------------------------------------------------------------- annotation
# Every driver with a load must have its parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set driver [sta::find_pin $name]
  if {$driver eq "NULL"} {
    lappend unannotated $name
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq "NULL" || ![llength $net]} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  error "[llength $unannotated] drivers with loads have no parasitics: [join [lrange $unannotated 0 9] {, }]"
}

# ============================================================================
# Timing
# ============================================================================
# The timer's own checks are set as sign-off sets them: recovery and
# removal, and gated clocks. In shift the scan enable is held at the scan
# flops (flow/shift_case.tcl), so that the registers behind clock gates are
# clocked.

sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
report_checks -path_delay max -group_path_count 1 -digits 1 > $checks/$session.paths
report_checks -path_delay min -group_path_count 1 -digits 1 >> $checks/$session.paths

# ---------------------------------------------------------------- port slack against the project's constraints
# Slack at every endpoint of a port path, as the SDC writer found it with
# the project's constraints, against the same with the hand-off SDC, in the
# functional mode
set largest 0.0
set worst_port ""
set compared 0
set lost {}
set project {}
set sides {}
if {$mode eq "func"} {
  set stream [open $checks/$session.project.slack]
  foreach line [split [string trim [read $stream]] \n] {
    lassign $line side direction endpoint slack
    dict set project "$side $direction $endpoint" $slack
  }
  close $stream
  set sides {max min}
}
foreach side $sides {
  foreach {direction through} [list in [list -from [all_inputs -no_clocks]] out [list -to [all_outputs]]] {
    foreach path_end [find_timing_paths {*}$through -path_delay $side \
                        -group_path_count 1000000 -endpoint_path_count 1] {
      set key "$side $direction [get_full_name [get_property $path_end endpoint]]"
      set slack [get_property $path_end slack]
      if {![dict exists $project $key]} {
        lappend lost $key
        continue
      }
      set difference [expr {abs($slack - [dict get $project $key])}]
      if {$difference > $largest} {
        set largest $difference
        set worst_port $key
      }
      dict unset project $key
      incr compared
    }
  }
}
set lost [concat $lost [dict keys $project]]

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
set bounded {}
set listed_pins [lsearch -all -inline -not -exact [lmap name $listed {sta::find_pin $name}] NULL]
if {[llength $listed_pins]} {
  foreach path_end [find_timing_paths -to $listed_pins -path_delay max \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    dict set bounded [get_full_name [get_property $path_end endpoint]] 1
  }
}
set unconstrained [llength [lmap name $listed {expr {[dict exists $bounded $name] ? [continue] : $name}}]]

# ============================================================================
# Record
# ============================================================================

set stream [open $checks/$session.summary w]
puts $stream [list level $level mode $mode corner $corner \
  setup [format %.1f $setup] hold [format %.1f $hold] unconstrained $unconstrained \
  compared $compared mismatched [llength $lost] largest [format %.3f $largest] worst_port $worst_port]
close $stream

set failures {}
if {$unconstrained} {
  lappend failures "$unconstrained unconstrained endpoints"
}
if {[llength $lost]} {
  lappend failures "[llength $lost] port endpoints timed on one SDC only: [join [lrange $lost 0 4] {; }]"
}
if {$mode eq "func" && !$compared} {
  lappend failures "no port endpoint compared"
}
if {$largest > 0.01} {
  lappend failures "port slack differs from the project's constraints by [format %.3f $largest] ps at $worst_port"
}
puts [format "%s: setup %.1f ps, hold %.1f ps, %d port endpoints compared" $session $setup $hold $compared]
if {[llength $failures]} {
  error "$session: [join $failures {; }]"
}
