Power of the compact derivative
===============================

The compact derivative's release 1.3 layout draws 35.13 mW at SS on the workload by the
sign-off, of which 23.81 mW are the SRAM macros, so the logic takes 11.32 mW and leaks
0.829 mW. The power recovery aims at 10.5 mW of logic and 0.42 mW of leakage. This record
splits that power by where it is spent before any change, and sets up our estimate so that it can
be repeated on the recovered layout. Every figure here is an estimate, since it rests on the
specification's macro figures (1.2 mW for each 64x64 bank, 1.0 mW for each 256x32 memory) and
on an activity without cell delays.

Method
------

The breakdown (scripts/power_breakdown.py) reads a per-instance power table and the layout's
DEF. It sorts every instance into one group:

- clock tree buffers: the buffers and inverters that drive a net with ``USE CLOCK``,
- clock gates: the ICG cells,
- hold buffers: names that start with ``hold`` and the kit's delay cells, the rule of the
  hold-buffer share,
- registers: flops and latches,
- SRAM macros: every cell that is not one of the kit's standard cells,
- combinational: the rest, port, repair and scan-enable buffers included.

Switching power is charged to the instance that drives the net, as in the sign-off's table.
The macros' fixed figures are added from the locked limits as a line of their own, so that
"logic" is the total less the macros, as in the goal. The script stops on a line that it
cannot read, a missing column, an empty table, or a table whose instances or cells differ
from the DEF.

Our estimate runs the team's bench (``+test=workload``) on the final netlist with the
kit's cell models, in four states and without timing, as the compact's other netlist runs do.
A small top (tests/power_workload_tb.sv) holds the scan inputs low. The simulator writes the
activity of every net of the flat netlist over the whole run, and scripts/saif_pins.py gives
each net's activity to every pin on it, from the DEF. The layout tool then reads the final
database, the corner's libraries, the final SPEF, the functional constraints with propagated
clocks and that activity (scripts/power_estimate.tcl), and writes a table in the sign-off's
format. The bench marks no measured window and the sign-off's configuration sets no
bounds, so the window is the whole run from time 0, as in the sign-off.

The registers' clock pins are split from their data side by a second evaluation in the same
session. Every register pin but the clock keeps its level and gets no toggles, so that the
clock pin's power by state is unchanged, and a register then draws only its clock pin's
internal power besides its leakage. That internal power is the "register clock pins" line,
and the rest of the registers' power is the "registers, data" line.

Breakdown before recovery
-------------------------

Sign-off at SS
~~~~~~~~~~~~~~

Release 1.3's table, kept aside from its sign-off before the recovery (``make
compact-power-breakdown POWER_TABLE=<that table> POWER_RESULTS=build/flow/compact/results``, on
the working tree of f12216d), gives the sign-off's
figures back: 3.276 mW in the clock network against its ``clock_power_mw`` of 3.276,
5.072 mW in the registers against 5.072 sequential, and 11.323 mW of logic.

========================== ======= ======== ========= ======= ======== ======
group (mW)                   cells internal switching leakage total    share
========================== ======= ======== ========= ======= ======== ======
clock tree buffers             399    1.337     1.920   0.018    3.275   9.3%
clock gates                      1    0.001     0.000   0.000    0.001   0.0%
registers                    7,378    4.828     0.067   0.177    5.072  14.4%
combinational               59,302    0.842     1.497   0.633    2.971   8.5%
hold buffers                   533    0.001     0.001   0.002    0.003   0.0%
SRAM macros, own nets           20    0.000     0.212   0.000    0.212   0.6%
SRAM macros, fixed figure        -                              23.600  67.2%
logic (all but macros)      67,613    7.008     3.485   0.829   11.323  32.2%
total                       67,633    7.008     3.697   0.829   35.135 100.0%
========================== ======= ======== ========= ======= ======== ======

Synthesis flattened the units, so only the registers, the macros and a few named cells keep
their unit's prefix. The 59,181 cells without one ("top") hold the clock tree and most of the
logic. Shares are of the table's 11.535 mW, the macros' own nets included:

=================== ======= ======== ========= ======= ======== ======
unit (mW)             cells internal switching leakage total    share
=================== ======= ======== ========= ======= ======== ======
top                  59,181    2.180     3.418   0.653    6.250  54.2%
u_sc_engine           5,757    2.791     0.270   0.112    3.173  27.5%
u_list_unit             902    0.505     0.003   0.024    0.532   4.6%
u_rate_recovery         533    0.473     0.004   0.013    0.490   4.2%
u_result_out            294    0.271     0.000   0.006    0.277   2.4%
u_retry_ctrl            271    0.237     0.002   0.006    0.245   2.1%
u_traceback             263    0.217     0.000   0.006    0.222   1.9%
u_frozen_set            216    0.202     0.000   0.005    0.207   1.8%
u_llr_in                 83    0.076     0.000   0.002    0.078   0.7%
u_cfg_cdc                74    0.050     0.000   0.002    0.051   0.4%
four others              59    0.008     0.000   0.001    0.010   0.1%
=================== ======= ======== ========= ======= ======== ======

The ten cells of most power, of 96 kinds and sizes (the target lists 25):

=========== ======= ======== ========= ======= ======== ======
cell (mW)     cells internal switching leakage total    share
=========== ======= ======== ========= ======= ======== ======
SDFHx1        7,257    4.759     0.067   0.173    4.999  14.2%
BUFx12f         385    1.200     1.591   0.017    2.808   8.0%
BUFx16f          52    0.136     0.326   0.004    0.466   1.3%
BUFx3         2,535    0.071     0.217   0.040    0.328   0.9%
BUFx2         4,005    0.061     0.172   0.042    0.274   0.8%
INVx2         3,922    0.023     0.182   0.031    0.236   0.7%
INVx1         9,473    0.030     0.115   0.038    0.183   0.5%
AO32x1        8,123    0.070     0.043   0.063    0.176   0.5%
INVx3         1,726    0.017     0.131   0.021    0.169   0.5%
AO332x1       2,749    0.077     0.019   0.028    0.123   0.4%
=========== ======= ======== ========= ======= ======== ======

Every standard cell is LVT (67,613 cells, 0.829 mW of leakage), and the macros' views carry no
leakage. By cell type, the ten that leak most:

=========== ======= ========== ======
cell type     cells leakage mW share
=========== ======= ========== ======
SDFH          7,373      0.177  21.3%
BUF           8,653      0.162  19.5%
INV          16,300      0.112  13.6%
AO32          8,300      0.065   7.8%
AO332         2,818      0.029   3.5%
OA332         2,641      0.028   3.4%
OA222         1,725      0.026   3.2%
AND3          1,538      0.023   2.8%
AO21          2,035      0.021   2.6%
AND2          1,359      0.019   2.3%
others       14,871      0.167  20.1%
=========== ======= ========== ======

By group the leakage is 0.633 mW in combinational cells, 0.177 mW in registers, 0.018 mW in
the clock tree and 0.002 mW in hold buffers.

Our estimate at TT and SS
~~~~~~~~~~~~~~~~~~~~~~~~~

``make compact-power-estimate CORNER=tt POWER_RESULTS=build/flow/compact/results`` and the same
with ``CORNER=ss`` ran on the same activity. The layout tool annotated all 286,489 pins from
the activity, none unannotated (the sign-off counted 286,251 pins, 100% annotated)::

    SAIF_PINS 69600 of 69600 connected nets have activity over 34424100 time units, 286489 pins written
    POWER_ESTIMATE tt pins 286489, unannotated 0 (0.00%)
    POWER_ESTIMATE ss pins 286489, unannotated 0 (0.00%)

========================== ============== ============== ==============
mW                         sign-off, SS   ours, SS       ours, TT
========================== ============== ============== ==============
clock tree and gate        3.276          3.322          4.172
registers                  5.072          5.020          5.923
registers' clock pins                     4.581          5.583
registers' data side                      0.439          0.340
combinational              2.971          2.957          2.885
hold buffers               0.003          0.004          0.003
SRAM macros, own nets      0.212          0.011          0.011
logic (all but macros)     11.323         11.302         12.983
leakage                    0.829          0.823          0.085
total with 23.6 mW macros  35.135         34.913         36.594
========================== ============== ============== ==============

Our SS total is 0.22 mW (0.6%) under the sign-off's 35.13 mW, and its logic 0.02 mW (0.2%)
under. No group differs by more than 1.4% except the macros' own nets. The four-state run
leaves the SRAMs' read data at X for most of the run (93% of it on the outputs of
``u_sc_engine``'s first bank), and a change to or from X is no toggle, so those nets carry a
twentieth of the sign-off's power. The netlist run also took 34.42 us (30,736 decoder cycles),
where the sign-off's run ends at 34.15 us (its ``workload_ns``). Both count the same 30,261
cycles from the first accepted beat to the last result, so the extra 0.27 us lie before or
after them, and their cause was not traced.

TT (0.70 V, 25 C) draws more than SS (0.63 V, 100 C) because dynamic power goes with the
square of the supply (1.23 times), and it leaks a tenth as much. At both corners the registers'
clock pins are the largest single item: 4.58 mW at SS, 91% of the registers' power and 41% of
the logic. With them the clock network takes 7.90 mW at SS and 9.76 mW at TT, 70% and 75% of
the logic.

Where the power is
~~~~~~~~~~~~~~~~~~

Of the 11.30 mW of logic in our SS run, 7.9 mW are clock, in the tree (3.3 mW) and at the
registers' clock pins (4.6 mW), 3.0 mW are combinational and 0.44 mW the registers' data side.
Against the sign-off's figures the goals ask for 0.82 mW less logic and 0.41 mW less leakage.

- Leakage. In the kit's SS libraries an RVT cell leaks 6.8 times less than its LVT twin (6.82
  to 6.84 by cell type, averaged over the leakage states, over this layout's cells, read from
  the Liberty files by a script that we did not keep). All cells in RVT would leak about
  0.12 mW. Each swapped cell loses 85% of its leakage, so 0.41 mW takes cells that leak 0.48 mW
  today, 58% of the leakage. The registers and the clock tree leak 0.195 mW and would give
  0.17 mW of it, and the other 0.24 mW would have to come from combinational cells that leak
  0.28 mW, 45% of theirs.
- Internal power. At a 20 ps input slew the kit's SS views (read the same way) give the RVT
  SDFHx1 6 to 9% less clock pin energy a cycle (by the output's state), and the RVT BUFx12f 7%
  less internal energy at a mid-table load. On the registers' 4.58 mW of clock pins that is
  0.28 to 0.40 mW, and on the tree's 1.34 mW of internal power about 0.09 mW. Switching power
  does not change with the threshold voltage.
- Clock tree sizing. Sizing reaches the tree's 1.34 mW of internal power, 1.20 mW of it in 361
  BUFx12f, and the buffers' share of the clock nets' 1.92 mW of switching. The flops' clock
  pins (7,378 of 0.46 fF) are about 3.4 pF of the 5.4 pF that this switching power implies, and
  stay. The worst clock pin slew at SS was 84.5 ps in release 1.3, against 90 ps.
- Hold buffers. The 533 hold buffers draw 0.003 mW, and there is nothing to recover there.

RVT cells are slower, and the layout keeps +99.0 ps of setup at SS (release 1.3). None of these
figures was tried on a layout, so they bound what a change could give and do not forecast it.

After recovery
--------------

The recovery stage (``make compact-power``, compact/power.tcl, plan: Power recovery) swapped
66,888 cells to RVT, then gave 8,847 back to LVT for setup and 15 for data slew, none for hold,
in 11 rounds (5 minutes on 8 threads). Its first version stopped after 8 rounds with 13 ends
still under the guard band, and failed as it should (``power recovery missed: 13 setup ends
under 20 ps``). The rounds now go on until no end is left. The stage's own timing::

    before   ss        setup     78.25 ps, hold   31.69 ps
    swapped  ss        setup   -262.49 ps, hold   55.08 ps
    final    ss        setup     20.16 ps, hold   46.34 ps
    final    ff        setup    257.59 ps, hold   17.04 ps
    final    worst data slew 113.9 ps

================ ======== ====== ======== ====== ======
cells            before   share  after    share  change
================ ======== ====== ======== ====== ======
RVT              0        0%     58,026   85.8%
LVT              67,613   100%   9,587    14.2%
SLVT             0        0%     0        0%
================ ======== ====== ======== ====== ======

Of the RVT cells 28,535 are logic, 21,609 buffers and inverters, 7,375 registers and 507 hold
buffers. The LVT cells are the 400 of the clock trees, the 325 of the scan-enable tree and the
8,862 that went back.

The sign-off of the recovered layout (``signoff run signoff/asity_pdec_compact.toml --record``,
SIGNOFF PASS, 29 passed) and ``make compact-power-breakdown`` on its table:

========================== ======== ======== ========= ======= ========
group, sign-off at SS (mW)   before    after  internal leakage   change
========================== ======== ======== ========= ======= ========
clock tree buffers            3.275    3.250     1.338   0.018   -0.025
registers                     5.072    4.589     4.498   0.025   -0.483
combinational                 2.971    2.383     0.711   0.191   -0.588
hold buffers                  0.003    0.002     0.001   0.000   -0.001
SRAM macros, own nets         0.212    0.211     0.000   0.000   -0.001
logic                        11.323   10.224     6.548   0.235   -1.099
leakage                       0.829    0.235                     -0.594
========================== ======== ======== ========= ======= ========

Both goals are met: 10.224 mW of logic against 10.5 mW and 0.235 mW of leakage against
0.42 mW. Of the 1.10 mW saved, 0.59 mW is leakage, 0.46 mW internal power and 0.05 mW
switching power at the RVT cells' slightly lower pin capacitance. The 9,587 LVT cells now leak
0.133 mW, 57% of what is left, BUF types most (0.076 mW, of which 0.020 mW the clock trees').

Our estimate on the same layout (``make compact-power-estimate CORNER=tt`` and ``CORNER=ss``,
0 of 286,489 pins unannotated):

========================== ========== ========== ========== ==========
mW                         SS before  SS after   TT before  TT after
========================== ========== ========== ========== ==========
clock tree and gate        3.322      3.297      4.172      4.138
registers' clock pins      4.581      4.273      5.583      5.420
registers' data side       0.439      0.265      0.340      0.305
combinational              2.957      2.382      2.885      2.746
logic (all but macros)     11.302     10.219     12.983     12.611
leakage                    0.823      0.234      0.085      0.021
========================== ========== ========== ========== ==========

At TT the recovery saves 0.37 mW of logic, 2.9%, since TT leaks a tenth of what SS does and the
internal power falls as at SS.

By unit (the table's own rows, so "top" holds the flattened logic and the clock trees):

=================== ========== ========== ========== ==========
unit (mW)           SS before  SS after   TT before  TT after
=================== ========== ========== ========== ==========
top                 6.250      5.634      7.060      6.885
u_sc_engine         3.173      2.885      3.472      3.348
u_list_unit         0.532      0.475      0.614      0.593
u_rate_recovery     0.490      0.446      0.568      0.552
u_result_out        0.277      0.254      0.320      0.311
u_retry_ctrl        0.245      0.223      0.289      0.281
u_traceback         0.222      0.203      0.264      0.256
u_frozen_set        0.207      0.189      0.245      0.238
u_llr_in            0.078      0.071      0.092      0.089
u_cfg_cdc           0.051      0.046      0.060      0.059
four others         0.010      0.008      0.010      0.009
=================== ========== ========== ========== ==========

The SS columns are the sign-off's tables, the TT columns our estimate's; both hold the macros'
own nets but not their fixed figures.

Timing, transition and drop, sign-off before (release 1.3) and after:

=================================== ========== ==========
figure                              before     after
=================================== ========== ==========
setup, func, SS (ps)                +99.0      +23.2
setup, func, TT (ps)                +252.4     +197.9
setup, func, FF (ps)                +307.9     +275.8
setup, shift, SS (ps)               +4,594.6   +4,560.6
setup, shift, TT (ps)               +4,627.7   +4,609.7
setup, shift, FF (ps)               +4,645.6   +4,635.9
hold, both modes, SS (ps)           +30.9      +45.2
hold, both modes, TT (ps)           +16.9      +28.2
hold, both modes, FF (ps)           +8.9       +16.4
data transition, SS (ps)            102.2      112.9
data transition, TT (ps)            71.8       73.1
data transition, FF (ps)            65.7       65.7
clock pin transition, SS (ps)       84.5       84.5
clock pin transition, FF (ps)       63.1       63.1
clock skew (ps)                     19.9       19.9
decoder clock latency, SS (ps)      337.7      337.5
IR drop, VDD                        1.33%      1.32%
IR drop, VSS                        1.51%      1.47%
=================================== ========== ==========

The clock pin transitions are our clock slew check's (``make compact-check-clock-slew``), the
rest the sign-off's. The guard band of 20 ps costs 1,102 cells that stay LVT. A run of the
stage without it (own folder, sign-off ``--only power,slack`` with its own ``--out``) left
59,128 cells RVT and 3.0 ps of setup at SS, with 10.207 mW of logic and 0.226 mW of leakage,
0.017 mW and 0.009 mW under the kept layout.

Release 1.4 sign-off
~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of d13650a rebuilt the compact
derivative from the base's synthesized netlist through the recovery, to the same DEF byte for
byte, and its sign-off passed against the release bars. Lines of its report::

    goals logic_power_mw      10.224 (at most 10.5)
    goals leakage_power_mw    0.23503 (at most 0.42)
    power total               34.04 mW on the run test=workload, mode func, corner SS
    power annotated           100 % (at least 95), of 286251 pins
    equiv registers           7377 of 7377 registers' next states proved equal to the synthesised netlist
    frozen ports              0 changes
    frozen pin_order          0 changes
    SIGNOFF PASS asity_pdec_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

DRC of the recovered layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A swap puts RVT cells, which have no threshold-voltage implant layer, beside LVT cells, which
have one. The kit's deck has one rule between those layers, that LVT, SLVT and SRAMVT do not
overlap, and the swap cannot make them overlap. ``make drc-diagnostic DRC_LAYOUTS=compact
DRC_JOBS=6`` ran every rule of the deck over the recovered layout's whole die in 20 windows in
28 minutes::

    DRC MARKERS compact: 258 rules run, 140512 stock markers, 0 beyond stock

Each rule's count equals that of release 1.3's whole-die run of the compact derivative
(pin_repair_p4.rst), so the swap added no marker of any rule. The sign-off's DRC passed on its
own draw (the ``--record`` run) and on ``--seed 2`` and ``--seed 3``, each with its own
``--out``. The latch-up case ran on this layout as well (latchup_case.rst).

Commands and times
------------------

All runs were made on 4 threads on the working tree of f12216d with these files not yet
committed, on the release 1.3 layout in build/flow/compact/results, with outputs in
build/flow/compact/power_report/compact/. ``make -n`` of each target showed no layout stage.

- ``make compact-power-breakdown POWER_TABLE=<release 1.3's table>
  POWER_RESULTS=build/flow/compact/results``: 3 s, signoff.rst,
- ``make compact-power-estimate CORNER=tt POWER_RESULTS=build/flow/compact/results``: 9 min 24 s,
  the simulation (activity/) and the TT session (tt/),
- ``make compact-power-estimate CORNER=ss POWER_RESULTS=build/flow/compact/results``: 13 s, ss/,
- ``make compact-power-breakdown-fails`` with the same two variables as the breakdown: 0.5 s,
- ``make compact-power-estimate-fails POWER_RESULTS=build/flow/compact/results``: 8 s.

The simulation takes 7 to 9 minutes of the first estimate and about 5 GB, and runs again only
when the netlist, the bench or the models change. Each layout session takes 7 s and 0.9 GB, and
gave the same table twice. The failing cases end as they must::

    FAIL power breakdown: build/flow/compact/power_report/compact/cut_line.tsv line 2: 5 fields, the header has 6
    SAIF_PINS no activity for 17069 nets, first net1000, net10001, net10002
    POWER_ESTIMATE tt pins 286489, unannotated 115834 (40.43%)
    40.43% of the pins have no activity of their own, more than 1%

After the recovery the same targets without ``POWER_RESULTS`` read
build/flow/compact/power/results and report into build/flow/compact/power_report/power/, and
``make compact-power-breakdown`` reads the latest sign-off's table.

Not checked
-----------

- The simulator's two-state build was tried first for the activity. It holds the kit's
  set-reset flop (DFFASRHQNx1, the reset synchronisers) at 0 through a reset, as a one-flop
  test that we did not keep showed, and the bench then fails in its reset checks. The
  four-state run's activity names nets and not pins, which is why scripts/saif_pins.py spreads
  it over the pins.
- The four-state SRAM read data take 0.20 mW of the 0.22 mW between our SS total and the
  sign-off's, and the longer run and the rest the other 0.02 mW. Glitches are not counted, as
  in the sign-off.
- The clock pin split is the timer's reading of the kit's views, which put the flop's energy
  partly on the clock pin and partly on the clock-to-output arc. The sign-off's table has no
  such split.
- The unit table leaves 54% of the power in "top", since synthesis flattened the units.
- The before figures were measured before the recovery stage existed. The after figures
  are below.
