Sign-off of the routed P = 4 layout
===================================

The whole sign-off (``signoff run signoff/asity_pdec.toml``, every check, both modes, every
corner) was run on the layout of route_p4.rst run 2. It took 25 minutes on 7 cores. This
record lists what failed, why, and what the next layout changed.

First run
---------

::

    SIGNOFF FAIL asity_pdec (not signed off): 22 passed; failed: crossings, routing, ir, slack,
    electrical, record; open: mutants

Function, equivalence (6 of 6), the RTL match, gate-level simulation (24 of 24), LVS,
DRC, placement, grid, macros, clocks, sdc, constrained and exceptions passed. The main
figures were a setup slack of +103.8 ps, 131.4 mW on the workload, 9,402 um2 of cells in a
core of 25,882 um2 and 693,210 um of signal wire.

Crossings, reset. ``rst_dec_n`` reached 377 decoder registers and the clock gate's enable
in the functional mode:

::

    fail reset/rst_dec_n: rst_dec_n reaches u_engine_clock_gate.u_icg.ENA, which is no flip-flop,
    rst_dec_n to u_cfg_cdc.ack: stage 1 of 2 (u_cfg_cdc.ack) must feed one flip-flop of its own clock ...

Synthesis builds the reset synchroniser's scan bypass ``scan_mode ? rst_n_async : stage2``
as one OA222, (!scan_mode | !rst) & (scan_mode | q) & (!rst | q). The last term is the
consensus of the other two and changes nothing, but it is a path from the raw reset past
the synchroniser that case analysis on ``scan_mode`` cannot remove. flow/place.tcl now
rebuilds that gate as OA22 without the term, before the scan flops are swapped, and
equivalence proves the result.

Crossings, lockup latch. ``u_cfg_cdc.u_running_sync.stage1`` was the last register-clock
flop of chain 0, so it fed the lockup latch, whose data pin is a plain load, as well as
``stage2``. The stitching now never puts a synchroniser's first stage ahead of the latch.

Slack. Hold in the shift mode missed by up to 99.7 ps on 28 ends at SS (46 at FF), all on
the configuration bundle (``u_cfg_cdc.hold_*`` to ``dec_cfg_*``), and removal at the reset
synchronisers by up to 22.5 ps. In shift both clocks are in phase, so these paths are timed
for hold there and nowhere in the functional mode, which the flow repaired alone. Global
routing now ends with a hold repair in the shift mode (``set_mode shift``).

Electrical. 127 pins were over the 180 ps data slew limit at SS, the worst 341 ps at
``load_slew26118/A``, all on the ``scan_en`` tree. The scan enable is held by case analysis
in the functional mode, so the repairs after placement skipped its nets while hold buffers
crowded its loads. The tree and global routing stages now repair with ``-case_ports``.

IR. The static drop was 15.7% on VDD and 10.0% on VSS, at the south path banks. The sources
were one 1.6 um point for each bump. A trial with each bump a row of points along 16 um of
its strap read 6.7% and 5.7%, with the worst points in the macro rows at the core's north
and south edges, farthest from the bump rows at 40 and 90 um. The bumps now sit in three
rows (15, 65 and 115 um) for each rail, and the M8 and M9 straps are 2 um wide at a pitch of
10.8 um instead of 1.6 um at 21.6 um.

Routing. One corner spacing on M1 that the router left (route_p4.rst). The rebuilt layout
routed without one.

Record. runs/signoff.csv had no row yet; the next run is recorded.

Mutants. 23 of 30 mutants were caught, against 26. That item is open on the pending list
for a reason in the bench and RTL, not in the layout.

Second run
----------

The layout of route_p4.rst run 3 carried the fixes above, with the first grid change
(bumps in three rows, 2 um straps at 10.8 um), and was recorded to runs/signoff.csv.

::

    SIGNOFF FAIL asity_pdec (not signed off): 23 passed; failed: mutants, crossings, routing, ir,
    electrical

======================================== =================== ===================
item                                     first run           second run
======================================== =================== ===================
setup slack, worst mode and corner       +103.8 ps           +81.1 ps
hold slack, worst mode and corner        -99.7 ps            +15.6 ps
slack items                              39 of 45            45 of 45
data slew over 180 ps at SS              127 pins, 341 ps    13 pins, 201 ps
IR drop VDD / VSS                        15.7% / 10.0%       under 3% / 3.37%
router violations                        1                   1
crossings failing                        2                   1
power on the workload                    131.4 mW            131.4 mW
======================================== =================== ===================

Shift hold and the lockup latch were cured. What was left:

- Crossings. The register side's reset bypass is built the same way, but its synchroniser
  output reaches the OA222 through an inverter, which the first fix did not follow. The
  placement step now follows one inverter or buffer, and rebuilt both gates in run 4.
- Electrical. 13 ``SE`` pins of ``u_retry_ctrl`` still read up to 201 ps at SS. The
  functional and shift hold repairs at global routing come after the scan enable's last
  repair. A 20% slew margin on every net in that repair was tried first in run 4. That
  layout kept a short on M2 after two router calls, and extraction refuses shorts
  (RCX-0577), so the margin was taken out again. Whether the margin caused the short was
  not checked. These pins stay open.
- IR. VSS dropped 3.37% at ``u_in_bank[0]`` on the west edge, 43 um from the nearest VSS
  bump column. VSS now has five columns, from 6.16 to 200.56 um, with VDD in the four
  between.
- Routing. The same M1 corner spacing on ``_050531_`` stayed after a second router call on
  that layout. An earlier try of run 4 ended with a short on M6 after one call. The router
  is now called a second time whenever violations are left, and run 4 routed clean so.
- Mutants. All bars were met, so the pending row for mutants no longer applies.

Third run
---------

The layout of route_p4.rst run 4, recorded to runs/signoff.csv:

::

    SIGNOFF FAIL asity_pdec (not signed off): 26 passed; failed: ir, electrical

======================================== =================== ===================
item                                     second run          third run
======================================== =================== ===================
setup slack, worst (func, SS)            +81.1 ps            +65.1 ps
hold slack, worst (FF)                   +15.6 ps            +15.9 ps
crossings                                1 failing           9 of 9 passed
router violations                        1                   0
data slew over 180 ps at SS              13 pins, 201 ps     185 pins, 323 ps
IR drop VSS                              3.37%               3.11%
power on the workload                    131.4 mW            131.5 mW
clock skew / slew at TT                                      26 ps / 23 ps
cell area, utilisation                   9,358 um2           9,455 um2, 56.0%
======================================== =================== ===================

Electrical. The scan enable's tree is again over the limit, now on 185 pins. It changes
from run to run because the hold repairs at global routing, which move and add cells around
its loads, come after its last repair. The worst pin sits on a net that an INVx1 of an
earlier rebuffering drives to eleven loads (``rebuffer84``), which repair leaves as it is
by its own estimate.

Two fixes were tried after the third run, each on a fresh flow of the same scripts with a
later RTL, and judged by ``signoff run --only electrical,slack``:

======================================== =================== ===================
try                                      slew pins at SS     worst
======================================== =================== ===================
scan enable repaired again after hold    209                 320 ps
and its buffers and inverters at x4      7                   193 ps
======================================== =================== ===================

Both are now in flow/global_route.tcl. The second try left no pin over the limit at TT,
kept slack at +58.4 ps for setup and +15.9 ps for hold, and routed without violations.
Its build is the one in build/flow/p4. The 7 pins at SS stay on the pending list. IR,
power and the other checks were not run again on it.

IR. VSS dropped 3.11% at ``u_path[1].u_bank[0]``. Of the 131.5 mW, 118.4 mW are macro
power: the SRAM views' own internal power comes on top of the 1.2 and 1.0 mW per macro
that the specification assumes, and ``power.macro_mw`` adds. With the specification's
figures alone the macros would take 23.6 mW. The drop is therefore an overestimate, and
it is an estimate in any case, since the macros have typical views only. It stays on the
pending list.

Own checks
----------

On the layout of the third run the project's own checks gave:

======================================== ================================================
check                                    result
======================================== ================================================
scan shift, all 16 chains                passed, 460 and 461 cells a chain, 0 wrong bits
four-state, control outputs after reset  passed, 0 unknown samples in 220 decoder cycles
clock slew, func and shift, SS           79.6 ps worst of 8,174 pins, at ``clkbuf_0_clk_dec/A``
clock slew, func and shift, FF           34.2 ps worst
SLVT share                               0 of 74,504 cells
utilisation                              46.0% at the start, 56.0% at the end
======================================== ================================================

The flow's own final report reads up to 96.5 ps at the inputs of three macro clock buffers
(``clkbuf_macro_15/A`` to ``17``), where our check, which extracts in OpenROAD one corner at
a time, reads under 80 ps, and the sign-off's electrical check finds no clock pin over
90 ps. Our check is the one that make signoff runs.

Correction, found later (closing_p4.rst): the clock slew check timed the clock pins without
their wires. The timer sees an extraction only once it is written and read back as SPEF,
which the check did not do, so its 79.6 and 34.2 ps are pin loads alone. With the wires read
back the same kind of layout (a9ca7d2) read 95.3 ps at ``clkbuf_macro_15/A`` at SS, as the
flow's report had, and three pins were over 90 ps.

Each check also fails on its bad input (``make check-fails``): a chain length off by a
thousand, ``reg_ack`` left undriven, the decoder tree's leaf buffers swapped for the
smallest inverter (1,754 pins over, 385 ps), every cell on SLVT, and rows 200 and up
removed (108% at the start).

The scan shift first failed on every chain with half its bits wrong. The kit's models
clock their flops from ``delayed_*`` wires that only the timing checks drive, and without
timing a flop on a deeper branch of the clock tree took its neighbour's new value. The
run-time copy of the models now ties those wires to their pins and gives flops and latches
a small output delay.

Clean checkout at 00f45e4
-------------------------

``make signoff`` ran on a fresh clone of commit 00f45e4 with an empty build folder. It
rebuilt the layout to GDS, ran the five own checks (all passed) and the whole sign-off in
27 minutes:

::

    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 7 pins over; worst u_sc_engine.u_path[6].llr_flops[68]$_DFFE_PP_/SE 0.1927 ns (at most 0.18)
            fail slew/shift/SS: 7 pins over; worst ... 0.1927 ns (at most 0.18)
    PASS  slack        45 of 45 items passed
    OPEN  ir           1 of 2 items passed
            fail drop/VSS: 3.1126 % (at most 3), 21.8 mV at u_sc_engine.u_path[1].u_bank[0].u_sram.u_macro (73.3, 115.2)
    figures: ... setup_slack_ns=0.058419 hold_slack_ns=0.015899 power_mw=131.49 die_area_um2=27330 attempt_cycles_over_budget=-188
    SIGNOFF OPEN asity_pdec (not signed off): 27 passed; open: ir, electrical

The own checks read: 16 chains flushed, no unknown control output in 220 decoder cycles
after reset, clock-pin slew at most 79.6 ps at SS and 34.2 ps at FF over 8,174 pins in both
modes, no SLVT cell, and utilisation 46.0% at the start and 56.1% at the end.
