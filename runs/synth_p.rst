Synthesis at P = 8 and P = 4
============================

The full RTL was synthesized at both values of the parallelism parameter, with the
functional constraints at the slow corner, LVT cells and registers kept by name
(``make synth P=8``, ``make synth P=4``).

====================== ============ ============
figure                 P = 8        P = 4
====================== ============ ============
cells                  61,701       52,023
registers              8,508        7,377
area, cells and macros 13,126 um2   11,947 um2
area of cells alone    8,210 um2    7,031 um2
estimated slack        0 ps         +1 ps
run time, 8 threads    23 s         22 s
====================== ============ ============

Both builds meet 1,111 ps by the synthesis estimate. At both the latest path is of one
kind: a crossbar select register in the pointer table, through the selected word and a
g unit's adder, into a path's source register (``u_sc_engine.u_pointer_table.select`` to
``u_sc_engine.u_path[*].source_q``).

P = 8 costs 1,179 um2 of cells (17%) more than P = 4. The specification gives an attempt
of 2,603 cycles at P = 8 and 3,210 at P = 4 against 3,000 and 3,400, so P = 8 leaves 397
cycles and P = 4 leaves 190. Both counts are under the specification's 96,000 cells.

Choice of P
-----------

The specification plans the block at about 48,000 cells and lets P be set from 4 to 8
after trial synthesis. We take the value whose cell count lies nearest the planned size.
P = 4 gives 52,023 cells and P = 8 gives 61,701, so we build P = 4 from now on. It is the Makefile's default, the sign-off configuration reads the build of
P = 4, and the bench measures 3,212 cycles an attempt against the limit of 3,400 (the
goal attempt_cycles_over_budget reads -188). The first placement at P = 8 (place_p8.rst)
fixed the floorplan's method, which sizes the core from the netlist it is given.

The RTL changed while these runs were made. Earlier builds of it gave between 60,074 and
61,025 cells at P = 8 and 51,531 to 51,860 at P = 4, so the choice does not rest on the
last few hundred cells.
