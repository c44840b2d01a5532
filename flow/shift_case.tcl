# ============================================================================
# shift_case.tcl
# Scan enable held at the scan flops in shift mode
# ============================================================================

# OpenSTA passes no rising edge through the kit's clock gate while its test
# enable is held at 1: the gate's condition on SE becomes true and disables
# the rising arc from CLK to GCLK. With scan_en held high at the port every
# register behind a gate is left unclocked. The enable is held at the scan
# flops' own SE pins instead. The gates' SE pins are left free, and their
# setup and hold checks are disabled, since in shift that pin is held at 1
# and has no check. Flat timing holds the scan flops alike.
proc hold_scan_enable_at_flops {} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach pin [get_pins -hierarchical */SE] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend scan_enables $pin
    }
  }
  if {![llength $scan_enables]} {
    error "shift: no scan flop's SE pin found"
  }
  set_case_analysis 1 $scan_enables

  set gates {}
  foreach cell [get_cells -hierarchical *] {
    if {[string match ICG* [get_property $cell ref_name]]} {
      lappend gates $cell
    }
  }
  if {[llength $gates]} {
    set_disable_timing -from CLK -to SE $gates
  }
  return "[llength $scan_enables] scan flops, [llength $gates] clock gates"
}
