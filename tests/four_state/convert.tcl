# ============================================================================
# convert.tcl
# RTL to plain Verilog for Icarus
# ============================================================================

yosys -import

set top         $::env(TOP)
set output_file $::env(OUTPUT_FILE)
set lib_dir     $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ---------------------------------------------------------------- cells and macros
read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_liberty -lib $lib_dir/fakeram_256x128.lib

# ---------------------------------------------------------------- elaboration
read_slang --top $top --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Initial values would hide the unknown start.
setattr -unset init
yosys proc

# ---------------------------------------------------------------- netlist
write_verilog -noattr $output_file
