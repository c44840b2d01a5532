# ============================================================================
# handoff_macro.tcl
# Abstract and timing models of one level against its netlist
# ============================================================================

set level   $::env(LEVEL)
set handoff $::env(HANDOFF_DIR)
set dir     $handoff/$level
set corners {SS TT FF}

source flow/kit.tcl
suppress_msg 1212

set lef     $dir/$level.lef
set netlist $dir/$level.v
set inputs  [list $lef $netlist]
foreach corner $corners {
  lappend inputs $dir/${level}_$corner.lib
}
set missing [lmap file $inputs {expr {[file readable $file] && [file size $file] ? [continue] : $file}}]
if {[llength $missing]} {
  error "missing views: [join $missing {, }]"
}

# ============================================================================
# Ports of the netlist
# ============================================================================
# Bit by bit, from the declarations of the netlist's module of that name

set stream [open $netlist]
set text [read $stream]
close $stream
set start [string first "module $level (" $text]
set end [string first "\nendmodule" $text $start]
if {$start < 0 || $end < 0} {
  error "$netlist holds no module $level"
}
set body [string range $text $start $end]

set netlist_ports {}
foreach {match direction msb lsb name} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $body] {
  if {$msb eq ""} {
    dict set netlist_ports $name $direction
    continue
  }
  for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
    dict set netlist_ports "$name\[$bit\]" $direction
  }
}

# ============================================================================
# Pins of the abstract
# ============================================================================

read_lef $tech_lef
read_lef $lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  error "$lef holds no macro $level"
}
set lef_ports {}
set supplies {}
foreach terminal [$master getMTerms] {
  if {[$terminal getSigType] in {POWER GROUND}} {
    lappend supplies [$terminal getName]
    continue
  }
  dict set lef_ports [$terminal getName] [string tolower [$terminal getIoType]]
}

# ============================================================================
# Pins of each timing model
# ============================================================================
# The model writer lists the supplies as plain inputs, so the abstract's
# supply pins are left out here.

set faults {}
foreach corner $corners {
  read_liberty $dir/${level}_$corner.lib
  set library [sta::find_liberty ${level}_$corner]
  set cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell $level]}]
  if {$cell eq "NULL"} {
    lappend faults "${level}_$corner.lib: no library ${level}_$corner with a cell $level"
    continue
  }
  set lib_ports {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set lib_ports [$member bus_name] [get_property $member direction]
      }
      $members finish
    } elseif {![$port is_pwr_gnd] && [$port bus_name] ni $supplies} {
      dict set lib_ports [$port bus_name] [get_property $port direction]
    }
  }
  $ports finish
  dict set models $corner $lib_ports
}

# ============================================================================
# Comparison
# ============================================================================

proc compare {label reference other} {
  set faults {}
  dict for {name direction} $reference {
    if {![dict exists $other $name]} {
      lappend faults "$label: no pin $name"
    } elseif {[dict get $other $name] ne $direction} {
      lappend faults "$label: $name is [dict get $other $name], the netlist's is $direction"
    }
  }
  foreach name [dict keys $other] {
    if {![dict exists $reference $name]} {
      lappend faults "$label: pin $name is not in the netlist"
    }
  }
  return $faults
}

lappend faults {*}[compare "$level.lef" $netlist_ports $lef_ports]
foreach corner [dict keys $models] {
  lappend faults {*}[compare "${level}_$corner.lib" $netlist_ports [dict get $models $corner]]
}

if {[llength $faults]} {
  error "[llength $faults] faults:\n[join [lrange $faults 0 19] \n]"
}
puts "$level: [dict size $netlist_ports] ports agree in the netlist, the abstract and the models at [join $corners {, }]"
