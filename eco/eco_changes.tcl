# ============================================================================
# eco_changes.tcl
# Cells and nets that the ECO changed
# ============================================================================

read_db $::env(ECO_FINAL)
set final_block [ord::get_db_block]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START)
set start_block [[$start_db getChip] getBlock]

proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# A net's wires as a sorted list of points and vias, so that a wire that
# the router wrote out again unchanged is not counted
proc wire_state {block} {
  set state [dict create]
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    $decoder begin $wire
    set items {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        lappend items "[[$decoder getLayer] getName] [$decoder getPoint]"
      } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        lappend items "via [$decoder getPoint]"
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        lappend items "rect [[$decoder getLayer] getName]"
      }
    }
    dict set state [$net getName] [lsort $items]
  }
  return $state
}

set start_cells [cell_state $start_block]
set final_cells [cell_state $final_block]
set start_wires [wire_state $start_block]
set final_wires [wire_state $final_block]

# ============================================================================
# Comparison
# ============================================================================

set changes [dict create added {} removed {} resized {} moved {} rerouted {}]
dict for {name state} $final_cells {
  if {![dict exists $start_cells $name]} {
    dict lappend changes added "$name [lindex $state 0]"
    continue
  }
  set old [dict get $start_cells $name]
  if {[lindex $old 0] ne [lindex $state 0]} {
    dict lappend changes resized "$name [lindex $old 0] -> [lindex $state 0]"
  }
  if {[lrange $old 1 end] ne [lrange $state 1 end]} {
    dict lappend changes moved "$name [lrange $old 1 end] -> [lrange $state 1 end]"
  }
}
dict for {name state} $start_cells {
  if {![dict exists $final_cells $name]} {
    dict lappend changes removed "$name [lindex $state 0]"
  }
}
dict for {name state} $final_wires {
  if {![dict exists $start_wires $name]} {
    dict lappend changes rerouted "$name (new)"
  } elseif {[dict get $start_wires $name] ne $state} {
    dict lappend changes rerouted $name
  }
}

set lines [list "eco changes: [$final_block getName], from $::env(ECO_START)" \
  "Fillers are left out. A net counts as rerouted where its wires differ." ""]
foreach key {added removed resized moved rerouted} {
  set label [expr {$key eq "rerouted" ? "nets rerouted" : "cells $key"}]
  lappend lines [format "%-16s %6d" $label [llength [dict get $changes $key]]]
}
foreach key {added removed resized moved rerouted} {
  lappend lines "" "$key:"
  foreach item [lsort [dict get $changes $key]] {
    lappend lines "  $item"
  }
}
set stream [open $::env(ECO_REPORT) w]
puts $stream [join $lines "\n"]
close $stream
puts [join [lrange $lines 0 7] "\n"]
