.. ============================================================================
.. index.rst
.. Contents of the engine's documents
.. ============================================================================

====================
vaporetto-tme Manual
====================

vaporetto-tme is the MPI tag-matching engine of an HPC NIC, built in the ASAP7 kit
with a 900 MHz match clock. Its documents are listed below.

=================================================  ==================================================
Document                                           Contents
=================================================  ==================================================
`Specification <spec.html>`_                       design, function, partitions, cycle plan, hazards,
                                                   memories, clocking, floorplan, budgets,
                                                   verification plan and results
`Interface <interface.html>`_                      top-level and partition ports, handshakes, field
                                                   layouts, registers, resets at the pins
`Design Review <design_review.html>`_              review findings, fixes and the runs that cover
                                                   them
`Partition Port Budgets <budgets.html>`_           budgets on every partition port, one set for all
                                                   four slices, and their derivation
`Protocol Models <models.html>`_                   Murphi models of the ordering and replay rules,
                                                   their sizes, results and counterexamples
`Integration Notes <integration.html>`_            pins, clocks, resets, pass-through, power and
                                                   hand-off views for chip integration
`Pin Assignment <pins.html>`_                      side, layer, position and budget of every pin of
                                                   the top and both partitions, generated
=================================================  ==================================================
