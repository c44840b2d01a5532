# ============================================================================
# kit.tcl
# ASAP7 kit files and cell classes
# ============================================================================

set kit_dir     $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM
set kit_lef_dir $kit_dir/lef

set tech_lef    $kit_lef_dir/asap7_tech_1x_201209.lef
set site_name   asap7sc7p5t
set row_height  0.270
set site_width  0.054

# Die edge to core edge, so that the edge rails get their vias
set core_margin_x 0.432
set core_margin_y 0.540

# ---------------------------------------------------------------- Vt flavours
# Tag in cell names, tag in file names
set vt_cell_tag {LVT L RVT R SLVT SL}

proc kit_cell_lef {vt} {
  global kit_lef_dir vt_cell_tag
  return $kit_lef_dir/asap7sc7p5t_28_[dict get $vt_cell_tag $vt]_1x_220121a.lef
}

proc kit_liberty {vt corner} {
  global kit_lib_dir
  set files {}
  foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                         SIMPLE 211120.lib.gz SEQ 220123.lib} {
    lappend files $kit_lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp
  }
  return $files
}

proc kit_seq_liberty {vt corner} {
  global kit_lib_dir
  return $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# ---------------------------------------------------------------- memories
set sram_master  fakeram_256x128
set sram_lef     $kit_lef_dir/$sram_master.lef
set sram_liberty $kit_lib_dir/$sram_master.lib

# ---------------------------------------------------------------- cell classes
# The kit's own list, plus DFFHQx4 and DFFLQx4, which have no scan twin,
# and the asynchronous flop, which scan cannot replace.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# Plain flop family and its scan twin, matched by drive
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
               DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}

set tap_master_prefix TAPCELL_ASAP7_75t_
