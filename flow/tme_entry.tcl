# ============================================================================
# tme_entry.tcl
# Flow settings of the entry partition
# ============================================================================

set top_module           tme_entry
set level_kind           partition

# ---------------------------------------------------------------- synthesis
# The first Vt named gives the flops.
set synth_vts            {LVT RVT}
set black_boxes          {}
set clock_period_ns      1.111

# ---------------------------------------------------------------- scan
set scan_enable_port     scan_en

# ---------------------------------------------------------------- floorplan
set target_utilization   0.54
set placement_growth     1.10
set outline_aspect       {56 240}

# Frozen with the RTL, as the locked limits' die area states. The outline
# derived from the cell area is reported beside it.
set frozen_die           {54.432 231.120}
set sram_count           4
set macro_halo           2.0

# South pair then north pair, each west then east. Read data faces the
# middle band.
set sram_order           {*g_bank??0* *g_bank??1* *g_bank??2* *g_bank??3*}
set sram_orientations    {R180 MX MY R0}

# Header and post from the west pins, everything else faces the channel.
set pin_sides {
  hdr_*   west
  post_*  west
  *       east
}

# ---------------------------------------------------------------- routing
set min_routing_layer    M2
set max_routing_layer    M6
set pin_layer_horizontal M4
set pin_layer_vertical   M5

# ---------------------------------------------------------------- placement
set place_density        0.62
set repair_vts           {LVT RVT SLVT}
