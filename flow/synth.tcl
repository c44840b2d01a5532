# ============================================================================
# synth.tcl
# Yosys synthesis of one level at SS
# ============================================================================

yosys -import

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/kit.tcl
source flow/$level.tcl

file mkdir $build_dir/reports

# ============================================================================
# Libraries
# ============================================================================

# The first Vt gives the flops and tie cells, the others the logic, so that
# timing repair only ever moves logic to a faster Vt.
set liberty_files {}
foreach vt $synth_vts {
  lappend liberty_files {*}[kit_liberty $vt SS]
}
set logic_vts [expr {[llength $synth_vts] > 1 ? [lrange $synth_vts 1 end] : $synth_vts}]
set logic_liberty {}
foreach vt $logic_vts {
  lappend logic_liberty {*}[kit_liberty $vt SS]
}
set flop_liberty [kit_seq_liberty [lindex $synth_vts 0] SS]

read_liberty -lib -overwrite {*}$liberty_files $sram_liberty

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# ============================================================================
# Elaboration
# ============================================================================

# Modules missing from the file list are looked up in rtl/ by name.
set slang_args [list -D SYNTHESIS --top $top_module --ignore-assertions -y rtl --libext .sv \
  --threads $::env(THREADS)]
foreach module $black_boxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)

hierarchy -check -top $top_module
setattr -unset init

# ============================================================================
# Generic synthesis
# ============================================================================
# ABC runs once, on the flat netlist, after flop mapping. Parallel-prefix
# carries keep the age and pointer arithmetic shallow.

synth -top $top_module -flatten -noabc -extra-map +/choices/kogge-stone.v
yosys rename -wire
opt -purge

# ============================================================================
# Mapping
# ============================================================================

# Flops go to the DFFHQN family of the first Vt, which has scan twins.
dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt -purge

set liberty_args {}
foreach file $logic_liberty {
  lappend liberty_args -liberty $file
}
set clock_period_ps [expr {int(1000.0 * $clock_period_ns)}]
abc -D $clock_period_ps {*}$liberty_args {*}$dont_use_args

# Black-box instances carry their parameters, which the netlist reader
# rejects. Partitions take no overrides, so the values are the defaults.
foreach module $black_boxes {
  tee -q -o $build_dir/black_box.il dump t:$module
  set stream [open $build_dir/black_box.il]
  set text [read $stream]
  close $stream
  foreach name [lsort -unique [regexp -all -inline {parameter \\\S+} $text]] {
    setparam -unset [string range $name 11 end] t:$module
  }
}
file delete $build_dir/black_box.il

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell TIEHIx1_ASAP7_75t_[dict get $vt_cell_tag [lindex $synth_vts 0]] H \
  -locell TIELOx1_ASAP7_75t_[dict get $vt_cell_tag [lindex $synth_vts 0]] L
opt_clean -purge

# ============================================================================
# Reports and netlist
# ============================================================================

tee -o $build_dir/reports/synth_check.txt check -mapped
set stat_args {}
foreach file [concat $liberty_files $sram_liberty] {
  lappend stat_args -liberty $file
}
tee -o $build_dir/reports/synth_stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
