# ============================================================================
# pins.tcl
# Pin positions and port budgets of one level
# ============================================================================

set level   $::env(LEVEL)
set mode    $::env(MODE)
set views   $::env(VIEWS)
set out_dir $::env(PINS_DIR)

set ::env(BUILD_DIR) $views/$level
set ::env(SDC_FILES) constraints/$level.$mode.sdc
source flow/common.tcl
read_db $build_dir/6_final.odb

# ============================================================================
# Budgets
# ============================================================================
# Read before the clock tree is taken into account, so that each port delay
# is the budget as written, against its clock.

read_constraints
file mkdir $out_dir
set written $out_dir/$level.$mode.sdc
write_sdc -no_timestamp -digits 1 $written
set stream [open $written]
set lines [split [string map [list "\\\n" " "] [read $stream]] \n]
close $stream
file delete $written

set budgets {}
foreach line $lines {
  if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]*)\}\] (.*)\[get_ports \{([^\}]*)\}\]$} \
         $line -> direction value clock options port]} {
    set sides [regexp -all -inline -- {-min|-max} $options]
    if {![llength $sides]} {
      set sides {-min -max}
    }
    foreach side $sides {
      dict set budgets $port delay $clock [string range $side 1 end] $value
    }
  } elseif {[regexp {^set_case_analysis (\S+) \[get_ports \{([^\}]*)\}\]$} $line -> value port]} {
    dict set budgets $port constant $value
  } elseif {[regexp {^create_clock .*\[get_ports \{([^\}]*)\}\]$} $line -> port]} {
    dict set budgets $port clock 1
  } elseif {[string match "set_max_delay *-from *" $line]} {
    set value [lsearch -inline -regexp [split $line] {^-?[0-9]+(\.[0-9]+)?$}]
    set from [string range $line [string first -from $line] end]
    regsub { -to .*$} $from {} from
    foreach {match port} [regexp -all -inline {get_ports \{([^\}]*)\}} $from] {
      dict set budgets $port max_delay $value
    }
  }
}

# ============================================================================
# Pins
# ============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

set pins {}
foreach terminal [$block getBTerms] {
  if {[$terminal getSigType] in {POWER GROUND}} continue
  set name [$terminal getName]
  set shapes {}
  foreach bpin [$terminal getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $shapes] != 1} {
    error "$name has [llength $shapes] pin shapes, one expected"
  }
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  lassign $die_box left bottom right top
  set side [expr {$x0 == $left ? "west" : $x1 == $right ? "east" : $y0 == $bottom ? "south" : $y1 == $top ? "north" : ""}]
  if {$side eq ""} {
    error "$name does not touch the die edge"
  }
  dict set pins $name [list direction [string tolower [$terminal getIoType]] side $side layer $layer \
    x [expr {($x0 + $x1) / 2.0 / $units}] y [expr {($y0 + $y1) / 2.0 / $units}] \
    budget [expr {[dict exists $budgets $name] ? [dict get $budgets $name] : {}}]]
}

# ---------------------------------------------------------------- placed partitions
set partitions {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {![$master isBlock] || [$master getName] eq $sram_master} continue
  set box [$instance getBBox]
  lappend partitions [list [$instance getName] [$master getName] [$instance getOrient] \
    [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]
}

set stream [open $out_dir/$level.$mode.pins w]
puts $stream [list level $level mode $mode \
  width [expr {double([$die dx]) / $units}] height [expr {double([$die dy]) / $units}] pins $pins \
  partitions [lsort -index 0 $partitions]]
close $stream
puts "$level, $mode: [dict size $pins] pins"
