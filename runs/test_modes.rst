Test modes: capture and at-speed timing of the shipped layouts
===============================================================

The locked limits of every level name two more modes, ``capture`` (stuck-at capture on the
tester's 10 ns clocks) and ``atspeed`` (launch-off-capture of the decoder domain at its
functional period). We wrote their constraints once for the base (constraints/capture.sdc and
constraints/atspeed.sdc) and patched them per revision as ``func`` and ``shift`` are, then timed
the four shipped layouts, which are those of release 1.4 and did not change.

First run
---------

The first capture constraints gave ``scan_en`` its tester window of 0 to 2 ns twice, against the
mean arrival of ``clk_dec`` and, with ``-add_delay``, against that of ``clk_reg``. The sign-off's
timing groups on the base and the compact (``--only lock,timing,crossings``, each with its own
``--out``) failed hold in ``capture``:

::

    FAIL  slack        79 of 81 items passed, 506 s
        fail hold/capture/TT: -0.000595 ns (at least 0), scan_en to u_retry_ctrl.waiting_rank[3]$_DFFE_PP_/SE; 4 of 23707 endpoints miss
        fail hold/capture/FF: -0.004186 ns (at least 0), scan_en to u_retry_ctrl.waiting_rank[3]$_DFFE_PP_/SE; 15 of 23707 endpoints miss
    (compact) fail hold/capture/FF: -9.1e-05 ns (at least 0), scan_en to u_frozen_set.scan_limits[3]$_DFFE_PP_/SE; 1 of 23707 endpoints miss

Every other group passed (sdc, constrained, exceptions, clocks, electrical, corners, crossings).
The failing path starts at ``scan_en`` "clocked by clk_reg", whose mean arrival at FF is 91 ps,
and ends at a decoder flop clocked at 225 ps. Only the pairing of the ``clk_reg`` window with a
``clk_dec`` flop misses. The constraint was at fault: its comment said that each pin would be
timed against the tree that clocks it, but ``-add_delay`` times every pin against both windows,
and the tester gives one.

Fix
---

``scan_en`` now has one window, against the mean arrival of ``clk_dec``. That domain holds the
engine's clock gate and every scan flop but the 75 that head chain 0, and every pin of both
domains is timed against that window, so the register domain's enables are timed too. The
integration notes state that ``scan_en`` must not change before ``clk_dec``'s mean arrival. No
exception was added and no budget changed. With that change the sign-off's timing and crossing
groups passed on all four designs in all four modes at SS, TT and FF (``--only timing,crossings``,
the last run of each with ``--record``):

::

    PASS  slack        81 of 81 items passed
    PASS  constrained  33 of 33 items passed
    PASS  clocks       32 of 32 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          43 of 43 items passed
    figures: period_ns=1.111 setup_slack_ns=0.023184 hold_slack_ns=0.016423 timed_endpoints=73066 exceptions=24 excepted_endpoints=510 max_delays_ns=11.111

(the compact's lines).

Sign-off slack by mode and corner
---------------------------------

In ps, from those runs. The hold figures of every mode are those of ``func``, since the worst hold
path is a functional one that every mode times. ``capture`` reads the crossings' bound of one
decoder period as its worst setup, and ``atspeed`` equals ``func`` at SS, where the worst path
does not touch the resets that it holds.

================== ======= ======== ======== ======== ======= ======= =======
design             mode    setup SS setup TT setup FF hold SS hold TT hold FF
================== ======= ======== ======== ======== ======= ======= =======
asity_pdec         func    +101.9   +254.4   +317.0   +27.2   +19.6   +14.8
asity_pdec         shift   +4,622.7 +4,646.9 +4,660.4 +27.2   +19.6   +14.8
asity_pdec         capture +494.0   +682.4   +785.9   +27.2   +19.6   +14.8
asity_pdec         atspeed +101.9   +290.9   +365.7   +27.2   +19.6   +14.8
asity_pdec_eco     func    +102.4   +255.2   +316.9   +22.3   +14.5   +9.8
asity_pdec_eco     shift   +4,622.8 +4,646.9 +4,660.4 +22.3   +14.5   +9.8
asity_pdec_eco     capture +494.2   +682.4   +786.0   +22.3   +14.5   +9.8
asity_pdec_eco     atspeed +102.4   +289.8   +365.7   +22.3   +14.5   +9.8
asity_pdec_1g      func    +31.8    +148.4   +208.9   +22.3   +14.5   +9.8
asity_pdec_1g      shift   +4,622.8 +4,646.9 +4,660.4 +22.3   +14.5   +9.8
asity_pdec_1g      capture +383.2   +571.4   +675.0   +22.3   +14.5   +9.8
asity_pdec_1g      atspeed +31.8    +189.8   +254.7   +22.3   +14.5   +9.8
asity_pdec_compact func    +23.2    +197.9   +275.8   +45.2   +28.2   +16.4
asity_pdec_compact shift   +4,560.6 +4,609.7 +4,635.9 +45.2   +28.2   +16.4
asity_pdec_compact capture +39.1    +401.3   +599.9   +45.2   +28.2   +16.4
asity_pdec_compact atspeed +23.2    +225.2   +326.0   +45.2   +28.2   +16.4
================== ======= ======== ======== ======== ======= ======= =======

Capture: scan enable and crossings
----------------------------------

The sign-off gives the worst path of each mode and corner only, so we timed the capture mode's
test signals and crossings on their own, for three sets of figures:

- setup and hold from ``scan_en`` at the scan enable of every scan flop, and at the test enable
  of the decoder's clock gate (``u_engine_clock_gate.u_icg/SE``, found as the clock gating cell
  whose output carries ``clk_dec``),
- the hold slack of the crossings between the domains' registers with both domains pulsing, which
  is the skew between the two clock pins that a chip would need if it broke the protocol,
- the setup slack of the same crossings under their bound as written (1,111 ps without clock
  latency, 1,000 ps for the 1 GHz grade).

The layouts are those of release 1.4, unchanged at commit 66a00e6. Each design was read with its
own capture constraints (the base's ``constraints/capture.sdc`` and the revisions' copies in
build/), in which ``scan_en`` has one window, 0 to 2 ns, against the mean arrival of ``clk_dec``.
All figures come from our own timer session, scripts/test_mode_timing.tcl, on each layout's
final.spef (the kit has one RC model), and not from the sign-off.

Method
~~~~~~

One session reads one layout at one corner. It first reads a copy of the capture constraints
without the two ``set_false_path -hold`` lines between the domains' registers, times the
crossings' hold, and then reads those two lines back and checks that no crossing hold path is
left. Every other figure is therefore taken under the constraints exactly as written. The
registers of each domain are the constraints' own (``all_registers -clock``): 78 on ``clk_reg``
and 7,320 on ``clk_dec``, the 20 macros included. The session fails when a scan flop's enable or
the clock gate's test enable has no setup or no hold path from ``scan_en``, when no clock gate or
crossing is found, or when the copy does not lose exactly two lines. Slack below zero is reported
and counted, and left to the sign-off to judge.

::

    make test-mode-timing eco-test-mode-timing grade-test-mode-timing compact-test-mode-timing THREADS=4

Every final database and GDS was given to make as old (``-o``), so that no layout stage was
visited. Each session took about 4 s on 4 threads. Work files are in
build/flow/p4/checks/test_modes/{base,eco,grade} and build/flow/compact/checks/test_modes.

Results
~~~~~~~

All 7,373 scan enable pins and the clock gate's test enable were timed in all twelve sessions,
and no end had negative slack in any section. In the tables, the crossings have 49 ends from
``clk_reg`` to ``clk_dec`` and 33 back. All figures are in ps.

Scan enable (worst over the 7,373 flop pins) and the clock gate's test enable:

==================== ====== ========== ========= ========== =========
design               corner enable     enable    gate       gate
                            setup      hold      setup      hold
==================== ====== ========== ========= ========== =========
asity_pdec           SS     7,169.8    156.7     7,049.0    501.4
asity_pdec           TT     7,304.1    119.8     7,212.0    380.5
asity_pdec           FF     7,381.8    95.6      7,306.2    304.0
asity_pdec_eco       SS     7,169.7    151.7     7,048.8    496.6
asity_pdec_eco       TT     7,304.0    114.9     7,211.8    375.7
asity_pdec_eco       FF     7,381.8    90.6      7,306.1    299.1
asity_pdec_1g        SS     7,169.7    151.7     7,048.8    496.6
asity_pdec_1g        TT     7,304.0    114.9     7,211.8    375.7
asity_pdec_1g        FF     7,381.8    90.6      7,306.1    299.1
asity_pdec_compact   SS     7,171.0    154.5     7,064.0    479.3
asity_pdec_compact   TT     7,315.8    113.6     7,231.8    355.7
asity_pdec_compact   FF     7,401.9    78.4      7,328.9    276.5
==================== ====== ========== ========= ========== =========

Crossings, hold with both domains pulsing and setup under the bound:

==================== ====== ============ ============ ============ ============
design               corner reg to dec   dec to reg   reg to dec   dec to reg
                            hold         hold         setup        setup
==================== ====== ============ ============ ============ ============
asity_pdec           SS     146.7        166.8        484.6        897.6
asity_pdec           TT     93.4         124.3        676.1        962.5
asity_pdec           FF     63.1         98.2         781.6        996.3
asity_pdec_eco       SS     141.7        161.9        484.5        897.6
asity_pdec_eco       TT     88.4         119.3        676.1        962.5
asity_pdec_eco       FF     58.1         93.3         781.5        996.3
asity_pdec_1g        SS     141.7        161.9        373.5        786.6
asity_pdec_1g        TT     88.4         119.3        565.1        851.5
asity_pdec_1g        FF     58.1         93.3         670.5        885.3
asity_pdec_compact   SS     227.1        191.7        28.3         816.5
asity_pdec_compact   TT     139.5        137.7        394.4        915.0
asity_pdec_compact   FF     86.8         108.2        595.4        970.0
==================== ====== ============ ============ ============ ============

The worst ends are the same in nearly every session:

- Scan enable hold: ``u_retry_ctrl.waiting_rank[3]$_DFFE_PP_/SE``, and in the compact
  ``u_sc_engine.u_path[0].llr_flops[20]`` (SS) or ``[104]`` (TT, FF). The worst setup is at
  ``u_cfg_cdc.hold_threshold[1]$_DFFE_PP_/SE`` on ``clk_reg`` (compact: ``hold_threshold[8]``).
- Crossing hold: ``u_cfg_cdc.snapshot[4]`` from ``u_cfg_cdc.hold_select[0]`` (compact:
  ``snapshot[2]`` from ``hold_select[1]``), and ``u_cfg_cdc.u_ack_sync.stage1`` from
  ``u_cfg_cdc.ack`` back.
- Crossing setup: ``u_cfg_cdc.snapshot[30]`` from ``hold_select[1]`` (compact: ``snapshot[1]``
  from ``hold_select[0]``), and ``u_regs.reg_rdata[1]`` from ``u_cfg_cdc.snapshot[1]`` back.

A session's summary, and the worst crossing with both domains pulsing (ECO revision at FF):

::

    TEST_MODE_TIMING asity_pdec_eco ff done: reg>dec hold 58.1 both pulsing (0 of 49 negative),
      dec>reg hold 93.3 both pulsing (0 of 33 negative), scan_en 7373/7373 pins setup 7381.8
      hold 90.6, gate setup 7306.1 hold 299.1, reg>dec setup 781.5, dec>reg setup 996.3

    Startpoint: u_cfg_cdc.hold_select[0]$_DFFE_PP_
    Endpoint: u_cfg_cdc.snapshot[4]$_DFFE_PP_
    ...
       0.91   91.86 ^ u_cfg_cdc.hold_select[0]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_L)
      34.95  126.81 ^ u_cfg_cdc.hold_select[0]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)
      24.83  151.64 ^ hold26468/Y (HB3xp67_ASAP7_75t_L)
    ...
       0.03  268.63 ^ u_cfg_cdc.snapshot[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
    ...
       1.71  205.03 ^ u_cfg_cdc.snapshot[4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      10.00  215.03   clock uncertainty
      -4.55  210.48   library hold time
    ...
              58.15   slack (MET)

Notes
~~~~~

- The skew budget for pulsing both domains is 58.1 ps at FF (ECO and grade) and 63.1 ps in
  the base, on the ``clk_reg`` to ``clk_dec`` side. On the path above the decoder flop's clock
  arrives 113 ps after the register flop's, and the data path holds five hold cells. The shift
  mode times these same paths with both clocks in phase, and in the base it gives the same hold
  (146.7 and 166.8 ps at SS, 63.1 and 98.2 ps at FF). The padding therefore comes from the shift
  mode's hold repair, and a loss of this budget would also show in the sign-off's shift hold at
  SS and FF.
- The ECO revision reads about 5 ps less hold than the base everywhere, which is its 10 ps hold
  uncertainty against 5 ps. The 1 GHz grade reads as the ECO revision except for setup, which
  is exactly 111 ps lower under its 1,000 ps bound, so its SLVT swaps left these worst paths alone.
- The compact's crossing from ``u_cfg_cdc.hold_select[0]`` to ``u_cfg_cdc.snapshot[1]`` meets its
  1,111 ps bound at SS by only 28.3 ps. Ten hold cells take its data path to 1,056 ps. The
  functional constraints put the same bound on it, so the sign-off's functional setup check
  covers it as well.
- The first capture constraints (First run, above) also gave ``scan_en`` a window against the
  mean arrival of ``clk_reg``, with ``-add_delay``. Every pin was then timed from both references, and at the
  base's worst pin the earlier ``clk_reg`` reference took 142 ps of hold at SS and 98 ps at FF. Under
  those constraints our session read the enable hold as follows (the clock gate kept at least 198.9 ps):

  ==================== ========= ========= ========= ======================
  design               SS        TT        FF        pins below zero
  ==================== ========= ========= ========= ======================
  asity_pdec           14.2      0.7       -2.9      9 at FF
  asity_pdec_eco       9.3       -4.3      -7.9      9 at TT, 40 at FF
  asity_pdec_1g        9.3       -4.3      -7.9      9 at TT, 40 at FF
  asity_pdec_compact   25.3      11.7      0.8       none
  ==================== ========= ========= ========= ======================

  The worst path ran from ``scan_en`` through ``scan_en_port11259``, ``scan_en_trunk_0`` and
  ``_1``, ``scan_en_region_1``, ``scan_en_branch_8`` and ``scan_en_leaf_119`` to
  ``u_retry_ctrl.waiting_rank[3]$_DFFE_PP_/SE`` (base at FF: arrival 229.7 ps, required
  232.6 ps). The constraints timed in the tables above have the one window against ``clk_dec``.

Failing case
------------

``make test-mode-timing-fails`` applies tests/cases/test_mode_scan_en_held.sed, which holds
``scan_en`` at 0 by case analysis in place of its window, and expects the base's SS session to
fail:

::

    TEST_MODE_TIMING asity_pdec ss FAIL: 7373 of 7373 scan flop enable pins have no setup or
      hold path from scan_en, first u_cfg_cdc.ack$_DFF_P_/SE
    TEST_MODE_TIMING asity_pdec ss FAIL: clock gate test enable u_engine_clock_gate.u_icg/SE has
      no setup or hold path from scan_en

Clock-pin slew
--------------

The own clock-slew check now reads every pin of both trees in each of the four modes at SS, TT
and FF (``make check-clock-slew`` and its revision targets, 12 sessions each). No pin is over
90 ps in any session, and the figures are the same in every mode, since the modes differ only in
what the case analysis holds behind the clock gate's enables:

==================== ============== ============== ==============
design               SS             TT             FF
==================== ============== ============== ==============
asity_pdec           85.83 (8,206)  60.34          58.34
asity_pdec_eco       85.83 (8,206)  60.36          58.35
asity_pdec_1g        85.83 (8,206)  60.36          58.35
asity_pdec_compact   84.53 (8,218)  66.44          63.06
==================== ============== ============== ==============

In ps, worst pin, with the pin count. The SS worst is ``clkbuf_0_clk_reg/A``, the first buffer
behind the port driver, in every design.

Hand-off views
--------------

``make handoff`` writes Liberty views of ``capture`` and ``atspeed`` at SS and FF for every
revision, each in a session of its own corner, and ``make check-handoff`` reads each back against
the flat block in its mode and corner: 85 checks a revision, all passing. The ``clk_dec`` minimum
periods of the new views, with the worst arc's shortfall against flat timing:

============ ================ ================ ================ ================
view         asity_pdec       asity_pdec_eco   asity_pdec_1g    asity_pdec_compact
============ ================ ================ ================ ================
capture SS   1,287.3 (0.62)   1,287.0 (0.63)   1,240.0 (0.63)   1,355.9 (0.61)
capture FF   838.4 (0.33)     838.4 (0.33)     836.0 (0.33)     866.3 (0.43)
atspeed SS   1,022.3 (0.62)   1,022.0 (0.63)   975.0 (0.63)     1,090.9 (0.61)
atspeed FF   573.4 (0.33)     573.4 (0.33)     571.0 (0.33)     601.3 (0.43)
============ ================ ================ ================ ================

The register port's arcs, which read up to 12.4 ps pessimistic in ``func``, agree within 0.3 ps
in both new modes, whose constraints hold the resets. The cause of the functional mode's
difference is still not found. ``make check-handoff-fails`` lowers hold arcs in the capture and
at-speed SS views and leaves two views out, and each case fails as it should.

Not checked
-----------

- The sign-off lists no gating item of its own. The clock gate's test enable is timed there as the
  setup and hold check of the gate's SE pin, inside the capture mode's setup and hold items, and
  the figures of that pin alone are our session's.
- The hold check of the crossings is not made in the test modes. The protocol's domain rule and
  the held ``clk_reg`` are conditions on the tester and the chip's test clock controller, which
  no check of the block can see.
- Our own session reads each layout's final SPEF, the sign-off extracts afresh, so the two can
  differ by about a picosecond (the first run's worst enable hold read -4.2 ps in the sign-off
  and -2.9 ps in our session).
- The at-speed mode was not timed by our session. It holds ``scan_en`` at 0, and the sign-off
  times it at every corner.
- None of the worst paths named above starts or ends at an SRAM macro, so no figure rests on the
  macros' typical-only views.
- The figures with both domains pulsing leave out the ports. The tester drives them in phase with
  both clocks, and the capture constraints keep both checks on them.
- No test pattern was generated or simulated in capture or at speed. The scan shift test is the
  only simulation of the test logic.
