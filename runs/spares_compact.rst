Spare cells and metal-only ECO on the compact derivative
========================================================

We added 56 clusters of spare cells to the compact derivative as a stage between placement and
the clock tree, rebuilt its layout from that stage on (placement unchanged), and ran its whole
sign-off on the working build (``signoff run signoff/asity_pdec_compact.toml -j 6``). It gave
``SIGNOFF PASS asity_pdec_compact: 30 passed`` in the four modes, with both power goals and the
area goal met. We then ran the metal-only ECO stage on that layout with three RTL patches.

Spares
------

The spares take 174.7 um2 of rows, so the cells that the tree, repair and routing add had a
little less room. The power recovery still met its 20 ps guard at SS (20.04 ps by its own timer)
and gave 7,480 cells back to LVT for setup. Hold repair put in 653 hold buffers.

=============================== ================= =================
figure (sign-off)               release 1.6       with spares
=============================== ================= =================
setup, worst (func SS)          +23.2 ps          +22.2 ps
setup, func TT / FF             +197.9 / +275.8   +226.7 / +321.2
hold, worst (FF)                +16.4 ps          +17.0 ps
hold, func SS / TT              +45.2 / +28.2     +49.1 / +30.0
setup, capture SS               +39.1 ps          +210.1 ps
logic power (goal 10.5 mW)      10.224 mW         10.173 mW
leakage (goal 0.42 mW)          0.235 mW          0.241 mW
total power at SS               34.035 mW         33.984 mW
cell area                       8,901 um2         9,057 um2
utilisation, routed             61.8%             62.5%
placed cells                    67,613            68,406
wire length                     640,531 um        634,412 um
IR drop, worst rail             1.47%             1.38%
DRC / router violations         0 / 0             0 / 0
=============================== ================= =================

The worst setup path (``llr_valid`` to ``u_rate_recovery.beat_data[27]``) is the same as in
release 1.6. Our own clock slew check read 84.47 ps at SS (``clkbuf_0_clk_reg/A``, limit 90 ps),
the SLVT share is 0%, the hold buffers take 0.51% of the cell area (limit 10%), and the spares
leak 0.015 mW at SS by the sign-off's power table. ``make compact-check-spares`` gives 1,344 spares
and 56 tie cells, 1.93% of the standard-cell area and 2.05% of the cells, and a reach of 39.7 to
41.5 um per type over all cells (21.7 to 26.7 um outside the channels).

Two own checks needed changes. The test-mode timing asked for a timed path from ``scan_en`` to
every scan-enable pin, and the 112 spare flops have theirs on a tie net, so it now counts those
and leaves them out. The compact's failing case of the threshold-voltage check (every LVT cell
made SLVT) had passed the check since the power recovery, because only 14% of the cells are
LVT, so the compact has a case of its own that turns the RVT cells too.

Metal-only ECO cases
--------------------

Each case ran through ``make metal-eco`` on the working build's compact with spares, at 4
threads.

``retry_short`` adds SHORT, bit 3 of RETRY. With SHORT set, a candidate of N = 32 is decoded
without retrials and returns at the R = 0 latency (297 cycles in place of 2,047 at R = 7 and
K = 25), while longer candidates keep their budget. SHORT crosses in the configuration bundle as
a fourth retry bit, so the new state is three flops (``u_regs.retry[3]``,
``u_cfg_cdc.hold_retry[3]`` and ``u_cfg_cdc.dec_cfg_retry[3]``), and the LLR port applies it to
the candidate's record from registers only, off the attempt-metric path.

====================================== =================================================
figure                                 ``retry_short``
====================================== =================================================
changed endpoints, new flops           4 and 3, at 4 shipped nets re-driven
spares for the logic                   18: AO22x1 8, INVx1 4, SDFHx1 3, AND2x2, OA21x2,
                                       OAI22x1
spares for hold                        5 buffers (3 BUFx2, 2 BUFx4) at one end
spares for slew                        9 buffers (8 BUFx4, 1 BUFx2) in 3 rounds
spares used in all                     32 of 1,344
nets routed                            42 touched, 19 new, 0 released, then 13 split
nets with changed wiring               74
layers with changed wiring             V1, M2 to M7 and the vias between
layers unchanged                       M1, V7, V8 (and the straps on M8 and M9)
cells added, removed, moved, resized   0
setup func SS / FF (start)             +19.01 / +295.06 ps (+20.04 / +295.25)
hold func SS / FF (start)              +48.03 / +17.01 ps (+49.38 / +17.34)
setup shift SS / FF                    +4,555.40 / +4,634.18 ps
hold shift SS / FF                     +48.03 / +17.01 ps
data pins over 120 ps at SS            29 after the route, 0 after the slew rounds
stage run time                         232 s: synthesis 18 s, patch search 41 s,
                                       layout 173 s
====================================== =================================================

The figures are the stage's own (reports/metal_summary.rpt and reports/find_patch.rpt) on the
working build. ``make metal-tests`` on the clean checkout of the release run rebuilt the compact
byte for byte and gave the same spares, nets and slack, with a stage run time of 210 s. The patch
search matched all 7,377 shipped registers by name, found four changed endpoints (the retry
budget's capture in the LLR port) and the three new registers, and mended the endpoints by
driving four shipped nets from 11 cells of the new netlist and 26 cut points. Its self-check
found all 10,096 endpoints of the patched netlist equal to the new netlist's in two sets of
65,536 patterns. The new flops sit on ``spare_031_23`` (clocked from ``clknet_leaf_28_clk_dec``),
``spare_052_23`` and ``spare_053_23`` (``clknet_leaf_2_clk_reg`` and ``clknet_leaf_3_clk_reg``), and
the farthest patch cell stands 32.1 um from the centroid of its pins. Without the slew rounds the
extracted layout had 29 data pins over the limit, the worst 252.9 ps at ``spare_046_17/A1``: that
AO22x1 reads ``net1193`` and ``_015441_``, whose drivers lie about 100 um apart, so one of its
inputs must be a long wire. The rounds split six nets, then two that had waited for their
drivers' inputs, then one. ``make metal-slew-fails`` runs the case with no rounds and expects
the stop (``29 data pins over 120 ps after 0 rounds``).

The case bench passes its 12 runs on the patched RTL. On the unchanged compact, the register
run on the final netlist fails on the read-back of bit 3 (5 checks), and the retry run, which
takes over an hour at gate level, fails on the unchanged RTL, where the N = 32 records come back
late and with retrials (8 checks). The patched model writes every shipped vector set byte for
byte with SHORT off, and the case's retry set gains four records at its end. Ten hand changes of
the new lines were each caught by the case bench.

``register_timer`` adds a free-running 32-bit count of ``clk_reg`` cycles at 0x08. It needs 32
flops, an incrementer and a wider read mux by the register unit, in the north-west corner. The
stage stops in the patch search, names seven types short and writes no patch::

    spare shortage: AND2x2 needed 27, free 14 within 45 um of (21.3, 115.4) near u_regs.reg_rdata[2]
     AO21x1 needed 67, free 9 within 45 um of (14.7, 117.0) near u_regs.reg_rdata[15]
     ...
     SDFHx1 needed 32, free 14 within 45 um of (17.2, 112.0) near u_regs.reg_rdata[9]

``retry_always`` was the first passing candidate. Its RETRY bit 3 makes the retrial test ignore
the metric, which puts a gate on the path from ``u_list_unit.att_metric`` to
``u_retry_ctrl.running``, with 20 ps of setup at SS. The spares take it (19 for the logic and
hold), but the stage stops::

    final  func SS   setup    -31.00 ps  hold   48.04 ps
    the metal-only ECO misses: 15 data pins over 120 ps after 3 rounds (spare_041_17/A1 214.7 ps, ...);
    2 setup ends under 0 ps (u_retry_ctrl.eng_clk_en_q$_DFFE_PP_/D, u_retry_ctrl.running$_DFFE_PP_/D)

A change on that path cannot be made in metal, and the case stays in tests/cases as one that
the stage does not close. Its slew misses come from spares far from the path's cells, and the
patch search does no timing.

Sign-off of the passing case
----------------------------

The case's own configuration (tests/cases/retry_short.toml) includes the compact's limits, and
its frozen table keeps the base layers, the placement, ports, pins, pin order and outline against
the shipped compact's DEF. ``make metal-tests`` on the clean checkout of the release run (commit
1da09f0) ran it last, and every check passed but the record, because runs/signoff.csv had no
row for the new case::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for retry_short: run once with --record, and commit it
    SIGNOFF FAIL retry_short (not signed off): 29 passed; failed: record

``make metal-signoff CASE=retry_short SIGNOFF_FLAGS=--record`` in the same clone wrote the rows
(``SIGNOFF PASS retry_short: 29 passed``, record not judged), which are committed, and ``make
metal-signoff CASE=retry_short`` then gave `SIGNOFF PASS retry_short: 30 passed`. From that run:

=============================== ===============================================================
check                           result
=============================== ===============================================================
frozen                          base layers, placement, ports, pins, pin order and outline kept
                                against the shipped compact
equiv                           equal to the resynthesized netlist (with scan_en and scan_mode 0)
rtl                             equal to the patched RTL; 10 of 24,886 compare points (sorter
                                ranks) rest on 20,000 random cycles
timing                          worst setup +20.7 ps, worst hold +16.9 ps over four modes and
                                three corners; no data pin over 120 ps
function                        12 runs of the case bench, coverage, gate-level runs on the
                                resynthesized and the final netlist, mutants (survivors 20, 23,
                                95, 100 and 104, as for the shipped designs)
crossings                       passed, with the case's entry for the spare flops of the bundle
DRC, LVS, grid, IR, power       passed; logic power 10.18 mW, total 33.99 mW at SS
=============================== ===============================================================


Held nets' rules
----------------

The held-route step that the stage uses keeps the clock root nets' rule of double spacing (ECO
route keeping held nets' rules, runs/eco_ndr_p4.rst). ``make metal-checks`` found no routed wire
beside a ruled wire closer than its rule on ``retry_short``, and no rewired net that the stage
does not list.

Not checked
-----------

- The whole-die DRC diagnostic (make drc-diagnostic) was not run on the layout with spares or on
  the case's layout; the sign-off's sampled DRC passed on both.

- The sign-off's worst data transition of the compact at TT and FF rose from 73.1 and 65.7 ps
  to 101.6 and 100.8 ps, at a scan-enable branch's input (``scan_en_branch_11/A``); at SS the
  worst is 110.5 ps on a data net, as before. Both are under the 120 ps limit, and we did not
  trace why the scan-enable tree, which is built after the last hold repair, drives that
  branch slower with the spares in place.

- The patch search's equality rests on random patterns, and the case's equivalence proof is the
  check of it. It does no timing, so a patch on a path with little slack is found only by the
  stage's timing.
- The slew buffers are chosen by distance, not by timing, and the inverter-pair fallback and
  the stop for a missing buffer were not reached on these cases.
- The gate-level retry run on the unchanged compact was not run (over an hour).
- A change of SHORT between a candidate's first and last beat is not tested; the bench never
  makes one.
