# ============================================================================
# reroute.tcl
# Routing a repaired database again
# ============================================================================
# A repair on a routed database is followed by a reroute of every signal
# net along the global routes that the repair has updated. Routing only the
# nets that the repair touched, with the other wires kept, stopped the
# detailed router on the entry with connectivity errors on untouched nets
# and a crash (first run of the fix stage). With every wire removed, the
# partitions' ECO has routed clean each time.

proc reroute_signal_nets {drc_report} {
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "reroute: wires of $removed nets removed"
  # The guides restored from the database leave a few edges over capacity,
  # which the detailed router absorbs.
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $drc_report -verbose 1
}
