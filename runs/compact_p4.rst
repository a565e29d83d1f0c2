Compact derivative outline
==========================

The compact derivative ``asity_pdec_compact`` is a new layout of the base's synthesized
netlist (P = 4) in at most 85% of the released outline, 1.55 to 1.65 wide to high, with the
base's ports on the same edges in the same order and on the same layers. It is built to the
ECO revision's rules from the start, so every run here used the base's constraints with the
ECO patches (10 ps hold uncertainty, 120 ps data transition). The first outline (O1, 23,247
um2) met the specification's goal of 23,250 um2 but not 85% of 27,330 um2 (23,230.5 um2), so
the second (O2) took 23,230 um2. Both ran the base's clock stage. O3 kept the O2 outline with
the derivative's own clock stage and a 10 ps hold margin at global route and signed off, but
its pins reached 1 nm past the die edge. O4 drew them flush, and its sign-off found a V0
enclosure marker left by the router on M1. O5 routes on M2 to M7 and is the layout that ships.
A smaller probe showed what limits the outline.

Outline
-------

The floorplan takes the area goal at 1.60 and rounds the core down to whole rows and sites.
Everything else keeps the base's data flow: two rows of path banks along the north and south
core edges, the input banks in a column on the west edge, ``u_trace`` and ``u_gap`` on the
east edge, and the crossbar, sorter and f/g units in the middle band.

===================== ========================== ========================== ======================================
size                  base                       compact                    reason
===================== ========================== ========================== ======================================
die                   207.846 x 131.490 um       192.888 x 120.420 um       23,227.6 um2 at 1.602
margin                8 rows, 2.16 um            4 rows, 1.08 um            pins and first vias only, no ring
core                  203.526 x 127.170 um       190.728 x 118.260 um
starting utilisation  46.0%                      52.8%                      stop above 55%
macro rows            133.272 um                 133.272 um                 same banks, channels and clock gap
pin channel           15.012 um                  15.012 um                  416 wires on half the vertical tracks
side bands            35.127 um                  28.728 um                  follow from the core width
middle band           71.170 um                  62.260 um                  follows from the core height
placement density     0.60                       0.65                       side bands route easily
middle band cap       60%                        60%                        0.39 of the band at 0.65
bumps per rail        VDD 12, VSS 15             12 each                    4 a row, 3 rows
M8 and M9 straps      2 um every 10.8 um         2 um every 10 um           a strap under every bump
===================== ========================== ========================== ======================================

The pin channel was kept because the base's tightest gcell lay at a bank's pin edge (122% of
what detailed routing can fill), and the ECO rules add hold buffers on the write-data pins
there. The clock gap and the two sites between back-to-back banks stay as in the base. The
pins are read from the base's floorplan in order and moved by whole multiples of 0.192 um,
where the M4 to M7 tracks meet again. The LLR, result and clock groups fit their stretches
and only shift. The 111 register, scan and reset pins spanned 31.0 um over the base's west band, and the
compact's band leaves 24.8 um, so their clusters keep their spacing and the gaps between
them close.

The global placer fills the capped middle band to the cap times the placement density: the
base's 0.60 x 0.60 gave 33.7% there at placement. We took 0.65 with the same cap, so that the
middle band stays near 40% and the denser side bands take the rest. The side bands route
easily in the base, at about 50% density and mostly blue and green on its congestion map.

Power grid and bumps
--------------------

The rails, the M5 and M6 straps and the macro grid are the base's. M7 keeps 21.6 um. The
chip's bumps stand 50 um apart on each rail and 25 um between rails. With M9 and M8 straps of
2 um every 10 um and the two rails 5 um apart, every bump lands on a strap centre. Four bumps
of each rail with their 16 um pads span 191 um and three rows span 116 um, so both fit the
192.888 x 120.42 um die, centred (O1 had them 0.08 um further east):

====== ============================================ ==================
rail   x (um)                                       y (um)
====== ============================================ ==================
VSS    8.94, 58.94, 108.94, 158.94                  10.21, 60.21, 110.21
VDD    33.94, 83.94, 133.94, 183.94                 10.21, 60.21, 110.21
====== ============================================ ==================

The power grid step prints this table from the straps that it built and stops if a bump has
no strap of its rail within 1 um or its pad leaves the die. The outer rows lie 4.9 um
outside the bank rows' centre lines, inside the banks.

The drop was estimated in the specification's terms (Power grid), with 55.7 mA a rail at SS.
The bank rows, their straps and the distance from a bank to the nearest bump of its rail
(at most 25 um along a row) are the base's. Only the bump term changes: VSS has 12 bumps
instead of 15, so each carries 4.6 mA instead of 3.7, and the 10 um strap pitch lowers the
M8 and M9 resistance by about 7%.

=============================== =============== ===============
path of the current             base (mV)       compact (mV)
=============================== =============== ===============
bump to the bank, M9 and M8     2.0             2.3 VSS, 1.9 VDD
M7 down to M6                   1.0             1.0
M6 along the row                1.7             1.7
M5, V4 and V5 into the bank     1.4             1.4
total                           6.1             6.4 VSS, 6.0 VDD
=============================== =============== ===============

The base's worst cell read 7.75 mV, 1.27 times its estimate, so we expect about 8.1 mV
(1.3%) on VSS, under the 2% aim. The sign-off of O3 then read 9.35 mV (1.48%) on VSS, at a
flop of the result formatter in the north-east corner between two bumps, and 7.78 mV (1.24%)
on VDD at ``u_path[4].u_bank[1]``, 15% over the estimate. Both rest on the specification's
macro figures and are estimates.

Runs
----

O1: ``make compact-groute THREADS=8 COMPACT_CTS_TCL=flow/cts.tcl`` ran the outline to global
route, and ``make compact`` then took it to GDS. Global route ended with::

    [INFO GRT-9038] Overflow of the first routes: 6438 tracks on 4051 gcell edges, 4051 edges short of tracks.
    [INFO GRT-9038] Overflow: 3 tracks on 3 gcell edges, 3 edges short of tracks.
    [INFO GRT-9011] Tightest area (29.6, 3.4) (31.9, 5.7) um: 122% of what detailed routing can fill; 4.1% of the die is above 100%.
    Total          4011717       1111152           27.70%             0 /  0 /  0

The last extra iteration cleared the three edges, as in the base (one edge), and the final
congestion report shows no overflow. The probe at 21,000 um2 ran the same scripts from a
scratch copy of the floorplan whose stop was raised to 60%, through global route only.

==================================== ================= ================= =================
figure                               base              compact           probe
==================================== ================= ================= =================
die (um2), width over height         27,330, 1.58      23,247, 1.60      21,000, 1.60
starting utilisation                 46.0%             52.8%             58.5%
bumps per rail                       12 and 15         12                6
first routes, overflow tracks        5,826             6,438             5,597
wire length (um)                     833,419           802,459           726,559
die above 100% of fill               3.2%              4.1%              5.5%
gcells at 80% or more (map)          373 of 67,470     345 of 54,944     1,012 of 47,926
busiest gcell (map)                  91.4%             91.7%             100.0%
WNS, TNS at global route (ps)        +101.4, 0         +106.4, 0         +28.5, 0
hold buffers, share                  9,525, 7.21%      12,676, 8.73%     12,587, 8.63%
density: west, middle, east          50, 35, 52%       68, 44, 64%       77, 53, 70%
density: bank rows                   46, 49%           63, 63%           67, 68%
final: WNS, hold (ps), DRC           +88.8, +15.0, 0   +102.1, +10.3, 0  not run
==================================== ================= ================= =================

Base figures are those of its closing layout under its own 5 ps rules. Densities are cell
area over free area at global route, by band. The map figures come from the congestion
picture's own route of groute.def (runs/congestion_compact.png).

In the compact the worst setup paths run from ``u_pointer_table.select`` to the path units'
``wreg`` registers across the middle band, as in the base. The congestion map shows the
west half of the middle band busiest, where the crossbar meets the engine paths, and the
bank channels no worse than the base's.

What limits a smaller outline
-----------------------------

- Bumps. Four bumps of a rail in a row need 191 um of die width and three rows need 116 um of
  height. Below either, a column or a row of bumps is lost. The probe's 183.4 x 114.5 um die
  keeps 3 bumps of a rail in 2 rows, half the bumps, which roughly doubles the bump term of
  the drop. The smallest die that keeps the grid is 191 x 116 um (22,156 um2, 1.65).
- Timing. The probe's crossbar paths lost 78 ps of setup against the compact (+28.5 ps), 63 ps
  of it in data delay and 12 ps in skew, as the middle band went from 44% to 53% dense.
- Congestion. The probe's map has three times the busy gcells, most of them in the bank
  channels and at their mouths, where the bank rows were 67 to 68% dense. Its busiest gcell
  is at a channel mouth (43.0, 28.8 um).

O2 to O5
--------

O2 took the die down to 23,230 um2 (192.888 x 120.420 um), one column of sites narrower than
O1, with everything else unchanged, and ran with the base's clock stage at 4 threads to global
route: WNS +101.0 ps, TNS 0, one edge of overflow on the last pass and none in the final
report. It differs from O1 by 19.5 um2 and was not routed.

O3 kept the O2 floorplan, power grid and placement and ran the derivative's own clock stage
(compact/cts.tcl, runs/hold_p4.rst) with a 10 ps hold margin at global route, at 8 threads
from the clock tree on. The clock stage led the SRAM branch by 40.5 ps at FF behind three trunk
buffers::

    SRAM branch: 3 trunk buffers, 0 head buffers, mean hold skew -40.5 ps at FF against a lead of 40 ps

    [INFO GRT-9038] Overflow of the first routes: 5523 tracks on 3828 gcell edges, 3828 edges short of tracks.
    [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 2 edges short of tracks.
    [INFO GRT-9011] Tightest area (35.3, 9.1) (37.6, 11.4) um: 122% of what detailed routing can fill; 3.5% of the die is above 100%.

The router then finished with no violation on its first call, and the final report showed no
slew or capacitance violator at 120 ps. The 51 slew misses of O1 are gone: 46 of them were at
hold buffers, of which O3 has a twentieth, and the clock root now stands beside its pin.

O4 changed only the pins. The pin tool draws a pin an even number of nanometres long about its
centre, so the reference's 69 nm pins on M6 and M7 reached 1 nm past the north and east die
edges in O1 to O3, which the integration tables' generator reported and the hand-off check,
whose edge test allows equality, did not. The floorplan now sets each centre from the drawn
length. That moved no pin along its edge, but the placement that followed came out
differently: 8,207 tracks of first-route overflow against 5,523, 5.6% of the die above 100%
against 3.5%, and +74.8 ps at global route against +90.8 ps. It still routed with no violation.
Its sign-off passed every check but DRC::

    fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (151.71, 7.70) in asity_pdec; stock blocks have none

The marker lies on a pin of ``_072165_`` (MAJx2), where the router drew an M1 wire of net
``net1792`` across the cell's M1 pin between two VIA12 cuts 36 nm apart, so the V0 below lost
its M1 enclosure on both pairs of sides. The sign-off's deck runs on a fifth of the die's 10 um
windows, and O1's sign-off had found one such marker at another cell (OR2x2) too. We ran the
flow deck's rule alone (its V0 and M1 layers and the one line of V0.M1.AUX.3) over the whole
GDS with KLayout in 20 um tiles: two markers in O4. O5 routes the signals on M2 to M7, so the
router reaches the M1 pins by vias only, and the same run finds none in it. The same run
finds three markers in each released revision's GDS, at the same places in all three
((85.87, 89.24), (107.11, 38.48) and (184.22, 127.58) um), which their sign-off's windows did not
cover. They stand in signoff/pending.

O5 reran routing and the final stage on the O4 global route: no router violation, +78.3 ps and
+9.4 ps of hold at the final stage, no slew violator.

============================== ================= ================= ================= =================
figure                         O1                O3                O5 (kept)         base
============================== ================= ================= ================= =================
die (um2)                      23,247            23,228            23,228            27,330
clock stage, hold margin       base's, 20 ps     own, 10 ps        own, 10 ps        base's, 20 ps
router's layers                M1 to M7          M1 to M7          M2 to M7          M1 to M7
first routes, overflow tracks  6,438             5,523             8,207             5,826
gcells at 80% or more (map)    345               153               377               373
busiest gcell (map)            91.7%             94.4%             94.3%             91.4%
WNS at global route (ps)       +106.4            +90.8             +74.8             +101.4
final WNS, hold (ps)           +102.1, +10.3     +92.2, +9.9       +78.3, +9.4       +88.8, +15.0
hold buffers                   12,676            666               533               9,525
hold buffer area, share        844.5 um2, 8.73%  45.8 um2, 0.51%   37.2 um2, 0.42%   651.5 um2, 7.21%
cells and taps (um2)           9,804             9,019             9,028             9,178
routed utilisation             65.2%             61.8%             61.8%             54.3%
============================== ================= ================= ================= =================

The base's figures are its closing layout under its own 5 ps rules. By ``cell_breakdown.py
hold-loads`` the hold buffers of O5 pad flop data inputs (347 cells), logic (120), scan inputs
(45) and SRAM write data (16). The map of O5 is hottest in the west half of the middle band,
where the crossbar meets the engine paths, and its busiest gcell lies at the south-west corner
of the core. The placement of one outline varies this much with a 1 nm change of the pins, so
the margins of the table are those of one placement, not of the outline.

Sign-off
--------

O3's sign-off (``signoff run signoff/asity_pdec_compact.toml --record``) passed with setup
+105.7 ps, hold +9.4 ps at FF and 1.48% of drop on VSS. The figures below are O5's, from the
same command: ``SIGNOFF PASS asity_pdec_compact: 29 passed; not applicable: antenna, rebuilt,
levels, faults, record`` in 14.3 minutes::

    slew/func/SS      0 pins over; worst rebuffer9960/A 0.1022 ns (at most 0.12)
    drop/VDD          1.333 % (at most 3), 8.4 mV at clkbuf_leaf_6_clknet_sram_root (40.878, 117.45)
    drop/VSS          1.5067 % (at most 3), 9.49 mV at clkbuf_leaf_32_clknet_sram_root (152.064, 117.18)

=================================== ============== ============== ==============
figure                              SS             TT             FF
=================================== ============== ============== ==============
setup, func (ps)                    +99.0          +252.4         +307.9
setup, shift (ps)                   +4,594.6       +4,627.7       +4,645.6
hold, both modes, 10 ps unc. (ps)   +30.9          +16.9          +8.9
worst data transition (ps)          102.2          71.8           65.7
=================================== ============== ============== ==============

Power is 35.1 mW at SS on the workload (macros 23.8 mW, leakage 0.83 mW), the die 23,227.6 um2
and the utilisation 61.8%. The worst drop on both rails is at leaf buffers of the SRAM clock
branch along the north bank row. The own checks passed on the same build: floorplan (33
items), both equivalence proofs, the scan shift of 16 chains, the four-state run, clock slew
(84.5 ps at SS and 63.1 ps at FF at the worst pin, 90 ps limit), SLVT 0 of 67,613 cells, hold
share 0.42%, utilisation 52.8% at the start and 61.8% routed, the integration tables, and the
hand-off check (29 passed, SS view minimum period of ``clk_dec`` 1,032.7 ps).

Run times
---------

At 8 threads: floorplan 1 s, power grid 1 s, placement 21 s, clock tree and global route
40 s, detailed route about 85 s (clean after its first call) and final 4 s, about 2.5 minutes to the
final database. GDS, the floorplan check and its failing case took under a minute more.

Not checked
-----------

- O2 was taken to global route only, and the probe too. Their hold buffers were not counted.
- The drop and power figures rest on the specification's macro figures and are estimates.
- The probe's floorplan was a scratch copy of compact/floorplan.tcl with its stop raised to
  60%, not a committed script.
