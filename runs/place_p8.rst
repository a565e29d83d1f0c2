First placement at P = 8
========================

The P = 8 netlist was floorplanned, given its power grid, scan flops and chains, and
placed (``make place``). This run fixed the outline's sizes and showed that the placed
netlist, scan included, meets the decoder clock with ideal clocks.

Floorplan
---------

The core is sized from the synthesized netlist: 8,225 um2 of cells and 4,916 um2 of macros
at 46% give 28,566 um2, and 1.6 to 1 gives the sizes below. Eight rows (2.16 um) of margin
lie between core and die.

========================= =======================
figure                    value
========================= =======================
core                      213.79 x 133.65 um
die                       218.11 x 137.97 um
path unit                 8.370 + 15.012 + 8.370 um
macro rows                133.056 um, 6.048 um clock gap
side bands                40.4 um each
middle band               77.7 um between the rows
macro halo                2 um
middle band density cap   60% during global placement
========================= =======================

Placement
---------

All 8,504 flops but the four reset-synchroniser flops became scan flops and were stitched
into 16 chains of 531 and 532 flops. The 75 register-clock flops head chain 0 and hand over
through one lockup latch. Port buffering added 112 input and 84 output buffers, repair 329
buffers and 249 hold buffers (with ideal clocks), and legalisation moved the wire length
by 1%.

====================================== ==================
figure                                 value
====================================== ==================
WNS, SS, func                          +116.4 ps
TNS                                    0
hold, SS, ideal clocks                 -12.2 ps
global placement overflow              0.099
placed cells (with taps)               10,044 um2
utilisation (cells, taps, macros)      52.4%
slew and capacitance violations        0
floorplan check                        31 passed, 0 failed
equivalence of the placed netlist      equivalent, 18 s
early sign-off                         PARTIAL, lock, placement, constrained, exceptions, sdc pass
run time                               floorplan 2 s, grid 1 s, placement 24 s
====================================== ==================

Scan flops, port buffers, taps and repair raise the utilisation from the starting 46% to
52.4%.

The worst paths, by the units at their ends:

=============== =============== ======= ========== ==============================================
from            to              paths   worst ps   worst path
=============== =============== ======= ========== ==============================================
u_sc_engine     u_sc_engine     297     +116.3     u_pointer_table.select[10] to u_path[1].source_q[66]
u_llr_in        u_llr_in        2       +122.8     desc_q[4] to err_desc_q
u_sc_engine     u_frozen_set    1       +129.4     u_schedule.fs_query_leaf[0] to query_info
=============== =============== ======= ========== ==============================================

The engine's worst path arrives at 935 ps: 173 ps for the select register and its fan-out,
the crossbar's AND-OR, a chain of seven full adders in the g unit, then the saturation and
the source select. Of the 300 worst endpoints, 297 are of that kind, so the select fan-out
and the g adder's carry chain are where the RTL has time to give back if the tree or
routing costs more than the 116 ps left.

Equivalence settings
--------------------

The first equivalence job, with free registers and no reset, gave no answer after about 16
minutes (no relation found between the registers). Naming both resets, holding them for
four cycles and letting the RTL's open values (x) take any value gave a proof in 18 s, and
the same job proves the synthesized netlist in 15 s.

Not run
-------

Clock tree, routing, extraction and the shift mode at both corners were not run. Hold and
the port budgets' reference pins are only meaningful once the tree is built.
