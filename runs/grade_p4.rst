Speed grade at 1 GHz
====================

The speed grade ``asity_pdec_1g`` was built by ``make grade`` (grade/grade.tcl, 8 threads) on
the ECO revision's final database of the working tree at 7838e1c, whose base and ECO stages
equal those of the release. Its constraints are the ECO revision's with clk_dec at 1.0 ns.

Failing paths at 1 GHz
----------------------

Timed in the flow on the ECO revision's database and SPEF under the grade's constraints, the
decoder clock missed at SS by 22.4 ps, with 32 ends under 0 ps and a TNS of -230.0 ps. Hold was
+20.7 ps at SS and +10.0 ps at FF, as in the ECO revision. The base's hand-off view at SS
gives clk_dec a minimum period of 1,022.2 ps, which agrees.

The stage sorts every end under its aim of 25 ps (grade_paths.rpt). A path is put in a cause
class when that cause takes over a quarter of its time, and in "cell delay" otherwise:

====================================== ============ ======== ========
start unit -> end unit                 class        before   after
====================================== ============ ======== ========
u_sc_engine -> u_sc_engine             cell delay   400      0
u_sc_engine -> u_sc_engine             fan-out      1        0
u_retry_ctrl -> u_sc_engine            cell delay   10       0
port -> u_rate_recovery                cell delay   7        0
u_llr_in -> u_llr_in                   cell delay   2        0
u_llr_in -> u_frozen_set               cell delay   1        0
u_sc_engine -> u_frozen_set            cell delay   1        0
u_reset_sync_dec -> port               cell delay   1        0
====================================== ============ ======== ========

No end was in the SRAM arc or wire class. The worst path runs from the pointer table's
select flops through three buffers of 11 to 17 loads and about 20 levels of AO/OA logic to a
path's word register. Its wires take a few ps per stage, and its cells take the rest, so cell
delay is the cause to mend. The one fan-out end has the same buffers at its start.

Swaps
-----

Along each such path the LVT cells with the longest stage delay went to SLVT first, until the
end met 25 ps. The stage's log::

    GRADE round 1: 341 swapped, 0 given back for hold, 341 SLVT
    GRADE recovered 124 cells, 217 SLVT

and its summary (grade_summary.rpt)::

    cells: 217 swapped to SLVT in place, 0 resized, 0 added, 0 removed, 0 moved; 124 swaps given back by recovery
    SLVT: 217 of 71207 standard cells, 0.30%
    ss       setup     25.01 ps, hold   20.70 ps
    ff       setup    206.40 ps, hold   10.02 ps
    pins over 120 ps: 0, worst data slew 110.5 ps

No swap took a hold path under its keep of 3 ps, so none was undone. The swapped cells are
52 OA332, 25 OR3, 22 buffers, 15 AND3, 14 AO21, 13 AO332, 12 OA211 and 64 of other kinds.
Since every end met its aim with swaps alone, no cell was resized and no buffer was added, and
the layout was not routed again. The flow's timer read TNS 0 and no end under 0 ps after the
stage.

What was tried and dropped:

- The first run read the SLVT LEF before the database, which dropped it, and swapped nothing.
  The SLVT views are now read after the database (scripts/slvt_views.tcl).
- An aim of 15 ps needed 106 SLVT cells and left the flow at +15.0 ps. The flow read the ECO
  revision's setup 13.9 ps lower than the sign-off did, but that difference is not known at
  1 GHz, so the aim was raised to 25 ps for margin.
- Recovery first judged a cell by the slack at its own output alone. It left 6 ends at
  17.4 ps, because an SLVT input loads its driver differently and the driver's other paths
  moved. Recovery now also reads the drivers of the cell's inputs, and a last round mends what
  is left.

Sign-off
--------

``signoff run signoff/asity_pdec_1g.toml --record`` (build/signoff/asity_pdec_1g) passed 27
checks, frozen among them. It failed power and, as a result, ir::

    FAIL  power        3 of 4 items passed, 792 s
            fail period/clk_dec: the workload test=workload runs clk_dec at 1.111 ns, and the mode
            func signs it off at 1 ns; pass the bench that period in power.workload
    ERROR ir           0 of 1 items passed, 792 s

The sign-off adds the design's own period (1.111 ns) to every bench run. The configuration's
workload now passes ``+period_ns=1.0`` ahead of it, since the bench reads the first. The whole
run was then repeated on the same layout with ``--record``::

    SIGNOFF PASS asity_pdec_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

 The frozen
check found no change of logic, ports, pins, pin order, outline or clock tree against the ECO
revision's final DEF, counted 217 cells resized (our swaps) and none added, removed or moved,
and counted 0 nets rerouted.

=========================================== ================= =================
figure (sign-off)                           asity_pdec_eco    asity_pdec_1g
=========================================== ================= =================
clk_dec period                              1.111 ns          1.000 ns
setup, func, SS / TT / FF                   +102.5 ps         +31.8 / +148.3 /
                                                              +208.9 ps
output setup, func, SS                                        +40.4 ps
hold, func and shift, SS / TT / FF          +22.3 / +14.6 /   +22.3 / +14.6 /
                                            +9.8 ps           +9.8 ps
worst data transition, SS / TT / FF         110.7 / 76.3 /    110.7 / 76.3 /
                                            65.6 ps           65.6 ps
clock slew at TT, worst pin                                   23.1 ps (60 ps)
port skew, clk_dec, SS                                        20.2 ps (50 ps)
nets rerouted (frozen check)                18,192            0
=========================================== ================= =================

The worst setup path at SS is the same kind as before the swaps, from
``u_sc_engine.u_pointer_table.select[26]`` to ``u_sc_engine.u_path[3].wreg[53]``. The worst
hold path at FF is the ECO revision's, from ``u_rate_recovery.b_data[4]`` to a scan input, and
is unchanged, since no delay cell or flop was swapped.

Power and drop
~~~~~~~~~~~~~~

With the workload at 1 ns, ``signoff run signoff/asity_pdec_1g.toml --only power,ir --out
build/so_1g_power`` passed both::

    power total pass 38.94 mW on the run test=workload +period_ns=1.0, mode func, corner SS
    ir drop/VDD pass 1.2521 % (at most 3), 7.89 mV at clkbuf_macro_5 (80.946, 127.17)
    ir drop/VSS pass 1.3748 % (at most 3), 8.66 mV at clkbuf_macro_5 (80.946, 126.9)

=========================== ================= =================
figure at SS, estimate      asity_pdec_eco    asity_pdec_1g
=========================== ================= =================
total                       34.98 mW          38.94 mW
SRAM macros                 23.80 mW          26.58 mW
leakage                     0.784 mW          0.799 mW
workload energy             1,194.7 nJ        1,198.8 nJ
drop VDD / VSS              1.13% / 1.24%     1.25% / 1.37%
=========================== ================= =================

The SRAM figures are the specification's scaled by 1000/900, and the logic's power follows the
clock, so the workload's energy is almost the same. The 217 SLVT cells add 0.015 mW of leakage.
The worst point of both rails stays at the clock buffer ``clkbuf_macro_5``. The ECO revision's
figures are from its sign-off in the clean checkout of 269c06f.
