.. ============================================================================
.. 2026-12-26-handoff.rst
.. Hand-off views written and read back
.. ============================================================================

=====================================================
Runs H1 and H2: hand-off views written and read back
=====================================================

The former ``make handoff`` copied each level's files and the project's
constraints into build/handoff. The constraints count every port budget from
the mean clock arrival at the level's registers through a helper of the
sign-off installation, which they source by its absolute path, so the copied
SDC named a path of this machine and could not be read without the sign-off
command. The copied SPEF was the flow's single extraction, and the top had no
abstract or timing model. Run H1 is the new target on the signed-off layouts
(runs L11 and L18, signed off in S20, S22 and S27), and H2 its fault run.

Method
======

The SPEF of each level is extracted from its final database once for each
corner. The kit's rules hold one process model (DensityModel 0), so the three
SPEF files of a level are equal apart from their header date, and equal to the
SPEF that sign-off extracted for the same layout.

The SDC writer reads the final database, the SPEF and the project's SDC in the
order that sign-off reads them, writes the constraints with write_sdc, and
replaces each -reference_pin by the register's clock arrival at that corner.
OpenSTA counts an input delay from the reference pin's late arrival for -max
and its early arrival for -min, and an output delay alike, with no clock
reconvergence credit, so the number is exact:

::

    # tme_top, mode func, corner SS
    #   clk_match  -max    607.722  u_merge.stage5_valid$_SDFF_PN0_/CLK
    #   clk_match  -min    537.775  u_merge.stage5_valid$_SDFF_PN0_/CLK
    set_input_delay 1057.722 -clock [get_clocks {clk_match}] -max -add_delay [get_ports {hdr_valid}]
    set_output_delay -107.722 -clock [get_clocks {clk_match}] -max -add_delay [get_ports {res_valid}]

The first shift runs chose other reference registers than sign-off did (for
the slice reserve_index[14] at 359.3 ps in place of held[25] at 325.5 ps,
early at SS). With scan_en held at 1 at the port, OpenSTA disables the kit's
clock gate's rising arc from CLK to GCLK ("Disabled by constant"), so the
registers behind gates were unclocked and left out of the mean. check_setup
then listed 4,759 unconstrained endpoints in the slice and 5,717 in the entry,
and timed with the scan enable at the port, the read-back gave shift hold
8.7 ps above sign-off in the slice at FF and shift setup 16.5 ps above it in
the entry at SS. The writer and the read-back now hold the
scan enable at the scan flops' own SE pins, as flat timing does, and disable
the gates' test-enable checks, whose pin is held in shift. With that, every
one of the 18 reference registers is the one that sign-off chose, and shift
timing equals sign-off's. The hand-off SDC keeps scan_en held at the port.

Results
=======

H1 ran ``make handoff-only`` on the views of the signed-off build, in 48
OpenROAD sessions on one thread each, three at a time, in 7 min 2 s: 9
extractions (94 s in all), 18 SDC writers (652 s) and 21 read-back sessions
(497 s). The signed-off build holds no abstract of the top, so its LEF and its
three timing models were written beforehand by flow/abstract.tcl from the
final database of L18, one corner a session, as ``make abstract-tme_top``
runs it. Every session passed with no error and no warning but the two
expected ones (a filler or tap without Liberty, and no common period between
clk_csr and clk_match on the register port's bounded crossings). The pins of
each netlist, LEF and timing model agree (2,673 at the top, 101 in the slice,
515 in the entry), and no endpoint is unconstrained. In the functional mode
the slack at every endpoint of a port path equals that of the project's
constraints within 0.001 ps, at 5,455 endpoints of the top, 1,032 of the entry
and 322 of the slice at each corner.

The worst slack of the read-back is compared below with sign-off, in ps,
setup at SS and hold at FF. The other corners agree alike.

=========  =====  ===========  ==============  ==========  =============  ==================
Level      Mode   Setup at SS  Sign-off setup  Hold at FF  Sign-off hold  Sign-off run
=========  =====  ===========  ==============  ==========  =============  ==================
tme_top    func   +26.7        +26.7           +11.6       +11.6          S27
tme_top    shift  +604.3       +604.3          +11.6       +11.6          S27
tme_slice  func   +28.1        +28.1           +7.1        +7.1           S22
tme_slice  shift  +4389.7      +4389.7         +7.1        +7.1           S22
tme_entry  func   +15.5        +15.5           +11.6       +11.6          S20
tme_entry  shift  +4442.9      +4442.9         +11.6       +11.6          S20
=========  =====  ===========  ==============  ==========  =============  ==================

The table that the target writes (build/handoff/readback/signoff_comparison.txt)
lists every level, mode and corner; no difference reaches 0.05 ps.

H2 ran ``make handoff-fault`` on the views of H1. Each of its three cases
fails as it must:

::

    handoff-fault: sdc case fails as it must: .../tme_slice.func.SS.sdc:15: file path /opt/signoff/sdc.tcl
    handoff-fault: spef case fails as it must: Error: handoff_read.tcl, 56 missing views: .../tme_slice_SS.spef
    handoff-fault: cell case fails as it must: Error: handoff_read.tcl, 74 ORD-2013
    handoff-fault PASS: the read-back fails on each broken view

Not run
=======

``make handoff`` itself was not run, since its views target rebuilds every
level from a clean build folder; ``make -n handoff`` lists the views of every
level, the top's abstract last, ahead of flow/handoff.sh. The GDS files are
copied and checked to exist, and are not read back. The partitions' timing
models still take each input check with an ideal transition (Integration
Notes, section 7), and they list VDD and VSS as plain inputs, as OpenROAD's
model writer does.
