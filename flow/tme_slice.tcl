# ============================================================================
# tme_slice.tcl
# Flow settings of the match slice partition
# ============================================================================

set top_module           tme_slice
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
set outline_aspect       {148 114}

# Frozen with the RTL, as the locked limits' die area states. The outline
# derived from the cell area is reported beside it.
set frozen_die           {149.472 115.560}
set sram_count           6
set macro_halo           2.0

# West to east along the outer edge: three facing pairs, the three tables of
# each half side by side.
set sram_order           {g_field*0*g_half*0* g_field*1*g_half*0* g_field*2*g_half*0*
                          g_field*0*g_half*1* g_field*1*g_half*1* g_field*2*g_half*1*}
set sram_orientations    {MY R0 MY R0 MY R0}

# Signal pins gather at the south-east corner, which faces the crossing.
set pin_corner_span      40.0

# ---------------------------------------------------------------- routing
set min_routing_layer    M2
set max_routing_layer    M6
set pin_layer_horizontal M4
set pin_layer_vertical   M5

# ---------------------------------------------------------------- placement
set place_density        0.62
set repair_vts           {LVT RVT SLVT}
