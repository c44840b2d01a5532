# ============================================================================
# common.tcl
# Libraries, settings and constraints for OpenROAD stages
# ============================================================================

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/kit.tcl
source flow/$level.tcl

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
file mkdir $build_dir/reports

# ============================================================================
# Libraries
# ============================================================================

read_lef $tech_lef
foreach vt $repair_vts {
  read_lef [kit_cell_lef $vt]
}
read_lef $sram_lef

source $kit_dir/liberty_suppressions.tcl
foreach vt $repair_vts {
  foreach file [kit_liberty $vt $corner] {
    read_liberty $file
  }
}
read_liberty $sram_liberty

# Placed partitions stand as hard macros at the top.
foreach partition $black_boxes {
  set views [file dirname $build_dir]/$partition/abstract
  read_lef     $views/$partition.lef
  read_liberty $views/${partition}_$corner.lib
}

# ============================================================================
# Constraints
# ============================================================================
# A query that matches nothing stops the read. OpenSTA only warns, so the
# object queries are wrapped for the duration of read_sdc.

proc read_constraints {{option ""}} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ""
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::sta::QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  if {$option eq "-no_driving_cell"} {
    rename ::set_driving_cell ""
    proc ::set_driving_cell {args} {}
  }
  set status [catch {
    foreach file $::env(SDC_FILES) {
      read_sdc $file
    }
  } message]
  foreach query $queries {
    rename ::$query ""
    namespace eval :: [list namespace import ::sta::$query]
  }
  if {$option eq "-no_driving_cell"} {
    rename ::set_driving_cell ""
    namespace eval :: {namespace import ::sta::set_driving_cell}
  }
  if {$status} {
    error "constraints: $message"
  }
}

proc set_layer_parasitics {} {
  global kit_dir
  source $kit_dir/setRC.tcl
}

# ============================================================================
# Checkpoints
# ============================================================================

proc load_checkpoint {name} {
  global build_dir
  read_db $build_dir/$name.odb
  read_constraints
  set_layer_parasitics
}

proc save_checkpoint {name} {
  global build_dir
  write_db $build_dir/$name.odb
}
