RTL repair and the new layouts of release 1.8
=============================================

Two faults of the RTL were seen at the ports on both values of P, and one change of the RTL
(commit 8512e53) mends both. Every shipped design was then laid out again from the repaired
RTL, and four faults of the flow that the new netlist showed were mended on the way.

The faults
----------

Leaf 0 of a rate-1 candidate. The frozen set registered the decoding candidate's mode and rule
bounds one and two cycles after the launch loaded ``dec_n``, ``dec_e`` and ``dec_k``, while the
schedule keeps the answer for leaf 0, asked while parked, from the first cycle of the attempt.
That answer joined the new rank threshold with the previous candidate's pre-frozen test. After
a punctured candidate, whose leaf 0 is pre-frozen, a shortened candidate with E = K (T = 0)
decided leaf 0 as frozen: N = 128, E = K = 100 gave 0x06480200 (CRC failed, metric 8) where
0x06480001 is right. The mode and bounds are now worked out from the waiting candidate's
parameters, a stage a cycle, and taken in the launch edge, with an assertion that both stages
have settled by then. We read the other registers that follow the decoding parameters (the list
unit's CRC floor, the traceback's threshold): both settle before their first use.

A first beat while a protocol error waits. After an expected last beat without ``llr_last``
the beats never enter rate recovery, so a first beat offered in the cycle after the error's
record got ready from ``res_reserved_ahead``, which rises a cycle later, and its own status
could leave ahead of the waiting one. The idle ready term now also holds off while a protocol
error's record is valid.

Tests
-----

The bench allows 12 runs and has 12, so both tests are steps at the end of existing runs
(doc/verification.rst, Runs): the rate_one set at the end of the back-to-back run, and in the
errors run each late protocol error aimed around a decoded result with a first beat offered
at once behind it, checked by the llr_port and the new order group in every run. The sign-off's
bench check on the RTL before and after the repair:

=========================== ========================================== ====================
run                         RTL of a964e46                             RTL of 8512e53
=========================== ========================================== ====================
``+test=backtoback``        BENCH FAIL, 25 failed checks (all seven    BENCH PASS
                            rate-1 candidates)
``+test=errors``            BENCH FAIL, 26 failed checks (record 14's  BENCH PASS
                            status sent ahead of record 9's)
other ten runs              BENCH PASS                                 BENCH PASS
=========================== ========================================== ====================

::

    FAIL results cycle 261599: record 1 status in cycle 261599: expected 06480001 (...tag 2 K 100), seen first 1 06480000 ...
    FAIL order cycle 181989: record 14: status 01980002 (first beat in cycle 181985) sent in cycle 181989, ahead of the protocol error status of record 9 (last beat in cycle 181983)

The mutant check's survivors are the same five as before (mutant 95 now names the load
condition through the net ``u_frozen_set.launch``, which the retry control drives).

First layout: the pins moved
----------------------------

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of the repair commit gave the base
SIGNOFF FAIL on the record check alone (wire length 701,200 um against 680,550 um recorded), but
our integration check failed: the pin placer, which places pins by the netlist's connections,
had changed the order and places of the pins on every edge (``llr_desc[37:22]`` below
``llr_data`` on the west edge). A release that repairs the logic has to drop into the chip where
the last one did, so the floorplan now reads every signal pin's layer and shape from
flow/pins.txt, written by scripts/pin_assignment.py from the base's floorplan DEF rebuilt from
commit a964e46, whose pin tables equal the integration notes'. The repaired netlist's floorplan
has a PINS section identical to release 1.7's. The same run's ECO revision left two pins over
120 ps (``rebuffer2986/A`` 122.9 ps at SS) after its third and last round, with the count of
near-limit nets still falling (9, 3, 2), so the ECO stage now runs up to five rounds. We stopped
that run in the ECO revision's sign-off.

Second layout: four faults of the flow
--------------------------------------

With the first tapeout's pins, in the working build:

- The pin repair's held route stopped with DRT-0073, no access point for ``_057854_/A2`` among
  the fixed wires. The router's error carries only its code, so the step released nothing. It
  now keeps the router's lines (tee) and releases the pin's net and every net with wiring within
  0.5 um of the cell. The repair then routed 37 nets and 33 released neighbours in a second
  round.
- The tree builder put the decoder clock's root buffer in the middle of the die, 58 um below
  its pin. The port's driver then drove 7.3 fF of M5 and the root's input read 139 ps at SS, and
  the ECO revision's electrical check failed on it (135.7 ps against 120). Each clock's root
  buffer now goes to the top row below its pin after the tree is built.
- The compact's final route had one pin at 133.6 ps: hold repair had made the buffer on
  ``llr_data[5]`` an HB1xp67, whose output ran 34 um. The global routes gave it 96 ps, and the
  extraction found 43% more wire capacitance. Global route now repairs slew once more for the
  compact after the scan-enable tree is held, with 20% of the limit in hand. A trial before the
  scan-enable tree buffered the ``scan_en`` port's net and stopped the tree's rebuild
  (ODB-0370), and a trial at 30% mended 511 nets and cost 26 ps of setup on the ``llr_data``
  paths, which left the power recovery short of its guard.
- The compact's power recovery looked cells up by the timer's names, which drop the escapes of
  bus indices that the database keeps, so no cell with an index in its name could go back to
  LVT, and the stage stopped on an RVT flop's 124 ps output. With the names mended, the setup
  give-back took 1,900 registers back to LVT, and the sign-off read 10.540 mW of logic power
  against the 10.5 mW goal. Registers now go back for setup only after no other cell can, and
  none was needed: 10.434 mW.

The failing cases of two own checks named nets of release 1.7's ECO revision and matched nothing
in the new one (tests/cases/eco_ndr_neighbour.sed, eco_untouched_moved.sed). They name nets of
the new layout, and ``make check-fails`` on the working build showed every own check failing on
its bad input.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit d2fd9fc, with an empty
build folder and HOME, 8 threads, 115 minutes. The base, the ECO revision and the speed grade
gave SIGNOFF PASS (30 passed each). The compact derivative failed only its record check::

    FAIL  record       19 of 20 items passed, 0 s
            fail logic_power_mw: 10.434, recorded as 10.224 (within 0.204)
    SIGNOFF FAIL asity_pdec_compact (not signed off): 29 passed; failed: record

The renewal of runs/signoff.csv before the run had run the sign-off's size, placement, routing,
power, slack, constrained and exceptions groups with ``--record``, and the logic power figure
comes from the goals group. In the same clone, ``--only bench,placement,power,goals --record``
renewed it (10.4343 mW), and the compact's sign-off with ``--release`` on the same build then
gave ``SIGNOFF PASS asity_pdec_compact: 30 passed`` with the same figures. Every layout equals the working build's, whose figures the renewal
wrote (base DEF a8c4005a..., ECO b58c0599..., speed grade b39758ac...).

============================== ============== ============== ============== ==============
figure (sign-off)              base           ECO revision   speed grade    compact
============================== ============== ============== ============== ==============
setup, func SS                 +80.6 ps       +79.5 ps       +30.5 ps       +26.0 ps
                               (+101.9)       (+103.5)       (+31.7)        (+22.2)
hold, func SS / FF             +32.4 / +14.9  +27.6 / +9.8   +27.6 / +9.8   +54.2 / +16.8
                               (+27.2/+14.8)  (+22.2/+9.7)   (+22.2/+9.7)   (+49.1/+17.0)
data slew, SS                  165.5 ps       112.5 ps       112.5 ps       112.9 ps
                               (160.2)        (110.6)        (110.6)        (110.5)
hold buffers                   9,628          9,628          9,628          783 (653)
                               (9,525)
cells routed                   72,040         72,897         72,897         69,648
                               (70,580)       (71,207)       (71,207)       (68,406)
wire length                    705,644 um     710,977 um     710,977 um     656,622 um
logic power, SS                11.38 mW       11.41 mW       12.64 mW       10.43 mW
                               (11.16)        (11.19)        (12.36)        (10.17)
leakage, SS                    0.793 mW       0.801 mW       0.832 mW       0.254 mW
IR drop, worst rail            1.12%          1.12%          1.25%          1.41%
ECO / grade changes                           857 added,     477 SLVT
                                              111 resized,   swaps (216)
                                              24 moved
nets rerouted                  33 (65)        1,926 (1,301)  0              new layout
============================== ============== ============== ============== ==============

Release 1.7's figures are in parentheses. The synthesized netlist has 51,783 cells against
51,325. The starting utilisation is 46.2% in the base and 53.0% in the compact (53.8% with the
spares). The compact's power recovery swapped 83.7% of its cells to RVT (85.9%), and its
spares reach 29.3 um outside the kept-free channels at most (26.7 um).

Not run on these layouts: the metal-only ECO stage's cases, which ran on release 1.7's compact.

Whole-die DRC
-------------

The sign-off's DRC passed on its own draw of the windows in each layout's sign-off of the
release run. Every rule of the deck was then run over the whole die of the four GDS files that
the release clone of d2fd9fc wrote (their DEFs are those named above), with the diagnostic of
pin_repair_p4.rst from commit 33b3dbe, whose scripts and make rules equal d2fd9fc's. Two layouts
ran side by side, seven windows each, 15 cores::

    make drc-diagnostic DRC_LAYOUTS="compact base" DRC_JOBS=7 DIAGNOSTIC_DIR=<folder> \
        DIAGNOSTIC_GDS_base=<release clone>/flow/p4/repair/results/asity_pdec.gds \
        COMPACT_GDS=<release clone>/flow/compact/power/results/asity_pdec_compact.gds
    make drc-diagnostic DRC_LAYOUTS="eco 1g" DRC_JOBS=7 DIAGNOSTIC_DIR=<folder> \
        DIAGNOSTIC_GDS_eco=<release clone>/flow/p4/eco/repair/results/asity_pdec_eco.gds \
        DIAGNOSTIC_GDS_1g=<release clone>/flow/p4/grade/repair/results/asity_pdec_1g.gds

Both targets ended without error. Each run finished all 258 rules on every window (24 of 24 for
the base, the ECO revision and the speed grade, 20 of 20 for the compact), in 31, 31, 30 and
27 minutes::

    DRC MARKERS base: 258 rules run, 155758 stock markers, 0 beyond stock
    DRC MARKERS eco: 258 rules run, 157283 stock markers, 0 beyond stock
    DRC MARKERS 1g: 258 rules run, 157283 stock markers, 0 beyond stock
    DRC MARKERS compact: 258 rules run, 142602 stock markers, 0 beyond stock

Markers by rule (rules without a marker left out; every one is in the sign-off's list of the
classes that stock blocks break):

============ ======== ======== ======== ========
rule         base     ECO      1g       compact
============ ======== ======== ======== ========
GATE.S.1     143      154      154      143
LIG.LISD.S.7 4,224    4,224    4,224    4,448
LIG.S.4-5    7,385    7,385    7,385    7,497
LIG.SDT.S.8  4        4        4        4
M1.S.2       7,531    7,531    7,531    7,623
M1.S.4-5     466      467      467      0
M1.S.6       60       75       75       0
M4.S.3       68       69       69       64
M4.S.4       46       47       47       40
M4.S.5       4,988    5,188    5,188    5,024
M5.S.5       896      962      962      1,192
V0.S.1       1,061    1,061    1,061    1,117
V1.S.4       251      257      257      8
V2.M3.AUX.2  13,196   13,196   13,196   10,739
V4.M5.AUX.2  31,412   31,412   31,412   26,498
V5.M6.AUX.2  26,907   28,131   28,131   31,081
V6.M7.AUX.2  13,440   13,440   13,440   11,088
V7.M8.AUX.2  43,680   43,680   43,680   36,036
------------ -------- -------- -------- --------
all          155,758  157,283  157,283  142,602
============ ======== ======== ======== ========

The speed grade's counts equal the ECO revision's rule by rule: its swap changes implant layers
only. The diagnostic's limits are those of pin_repair_p4.rst (What was not run): the deck runs
flat on windows with a 2 um margin, and the latch-up rule sees the taps within 30 um of a window.
The compact layout of this release holds no pre-recovery GDS, so its counts were not compared
with a layout before the power recovery's swap.

