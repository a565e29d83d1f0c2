Hold paths at P = 4 under the ECO rules
=======================================

The base layout carries 9,525 hold cells of 651.5 um2, 7.21% of its cell area. We sorted the
hold-critical ends of build/flow/p4 by what they check and by the clock groups of their launch
and capture, under the ECO revision's constraints (10 ps of hold uncertainty in both modes, the
base's mode files with the patches of the ECO revision applied), at SS and FF, in ``func`` and
``shift``. ``make hold-paths`` (compact/hold.mk, scripts/hold_paths.tcl and scripts/hold_paths.py)
does it twice:

- on the tree as the clock stage builds it, before any hold repair, with placement parasitics.
  The clock stage's own script is cut ahead of its repair and run on place.odb. It gives the same
  393 clock cells, names and masters as cts.def, 381 of them in the same place (the other 12 were
  moved by the legaliser after the base's repair);
- on the routed layout with final.spef, where every hold cell (a ``hold`` name or a delay cell) is
  charged to the class of the worst end that it reaches through the logic behind it.

Skew is the capture clock's arrival less the launch clock's, net of the reconvergence credit.
Check is the library's hold requirement of the end. "No skew" counts the ends that would pass at
zero skew, "no derate" those that pass with every derate at 1.

Clock arrival
-------------

Mean arrival at the clock pins of each group on the tree before repair, derated, at SS (late) and
FF (early):

================ ====== ========== ==========
group            sinks  SS ps      FF ps
================ ====== ========== ==========
gated clk_dec    5,619  373.8      181.1
ungated clk_dec  1,681  377.1      188.8
SRAM clock pins  38     417.3      211.7
clk_reg          78     211.2      96.6
================ ====== ========== ==========

The SRAM pins arrive up to 465 ps at SS. Their buffer hangs from the input net of the nearest
ungated leaf, up to two relays away, so it sits up to two buffers deeper than the flops and
drives a heavier load.

Before hold repair
------------------

Failing ends, total negative slack (ps) and ends inside the 20 ps margin of the global route's
repair, for the main classes:

======================== ================== ================== ==================== ================== ====================
class                    launch to capture  func SS            func FF              shift SS           shift FF
======================== ================== ================== ==================== ================== ====================
SRAM write data          gated to SRAM      875 / -35028 / 96  1039 / -56793 / 14   875 / -35028 / 96  1039 / -56793 / 14
SRAM write data          ungated to SRAM    0 / 0 / 8          80 / -641 / 34       0 / 0 / 8          80 / -641 / 34
SRAM address and control gated to SRAM      17 / -209 / 16     127 / -2599 / 41     17 / -209 / 16     127 / -2599 / 41
scan input, other leaf   gated to ungated   23 / -128 / 69     108 / -923 / 17      23 / -128 / 69     108 / -923 / 17
scan input, other leaf   gated to gated     0 / 0 / 53         28 / -68 / 1398      0 / 0 / 53         28 / -68 / 1398
scan input, same leaf    gated to gated                        0 / 0 / 2413                            0 / 0 / 2413
scan input, same leaf    ungated to ungated                    0 / 0 / 862                             0 / 0 / 862
flop data                clk_reg to ungated                                         37 / -2239 / 11    48 / -2260 / 0
port                     port to ungated                       0 / 0 / 58           1 / -22 / 1        2 / -34 / 58
all classes                                 917 / -35366 / 324 1440 / -61611 / 5594 955 / -37627 / 338 1492 / -63926 / 5594
======================== ================== ================== ==================== ================== ====================

What the failing ends are made of (means, ps):

=========================== ================== ======== ===== ===== ===== ===== ======= =========
class                       launch to capture  scene    ends  data  skew  check no skew no derate
=========================== ================== ======== ===== ===== ===== ===== ======= =========
SRAM write data             gated to SRAM      func SS  875   103.0 83.0  50.0  875     261
SRAM write data             gated to SRAM      func FF  1039  58.6  53.2  50.0  304     27
SRAM address and control    gated to SRAM      func FF  127   91.7  52.2  50.0  119     63
scan input, other leaf      gated to ungated   func FF  108   35.5  28.6  5.4   108     92
flop data                   clk_reg to ungated shift SS 37    143.5 189.0 5.0   37      15
=========================== ================== ======== ===== ===== ===== ===== ======= =========

The routed base
---------------

=========================== ================== ===== ===== ====== =========== ============
class                       launch to capture  cells um2   share  padded ends mean padding
=========================== ================== ===== ===== ====== =========== ============
SRAM write data             gated to SRAM      5200  386.1 59.3%  1055        110.5
scan input, same leaf       gated to gated     1099  64.1  9.8%   1104        13.2
scan input, other leaf      gated to gated     1062  62.4  9.6%   1004        14.9
scan input, same leaf       ungated to ungated 386   22.5  3.5%   395         12.7
scan input, other leaf      gated to ungated   289   19.0  2.9%   125         38.1
scan input, other leaf      ungated to ungated 263   15.5  2.4%   255         14.3
port                        port to ungated    195   13.3  2.0%   73          49.6
SRAM address and control    gated to SRAM      177   13.2  2.0%   231         99.8
SRAM write data             ungated to SRAM    204   13.1  2.0%   145         36.4
flop data                   clk_reg to ungated 115   9.1   1.4%   15          277.1
other classes                                  535   33.1  5.1% 
all                                            9525  651.4 100%   4966
=========================== ================== ===== ===== ====== =========== ============

Diagnosis
---------

- The SRAMs are clocked late, not early. Their pins arrive 43 ps (SS mean) after the gated
  write registers, up to 90 ps for the south banks behind two relays. With the macro's 50 ps
  hold check and 10 ps of uncertainty, 875 write-data ends fail at SS, and 5,200 cells (59%)
  pad them. Levelling the clock is not enough: at FF the write data take 46 ps at the least and
  59 ps on average, under the
  60 ps of check and uncertainty, so 735 of the 1,039 FF ends fail even at zero skew. The
  macros must be clocked ahead of the flops that write them.
- Scan inputs take 30% of the area, and most of it is margin. A link between flops of one leaf
  has 18 ps of hold slack at FF (34 ps of clock-to-output less 5.5 ps of check and 10 ps of
  uncertainty), which passes sign-off but sits under the 20 ps that global routing keeps in
  hand, so nearly every such link gets one delay cell. The 35% of links that cross leaves
  carry the leaves' skew as well. All 150 SI ends that fail outright cross leaves.
- The configuration bundle from ``clk_reg`` into ``clk_dec`` in ``shift`` fails by up to 118 ps,
  because the register tree is 166 ps shallower (SS). It costs 115 cells (1.4%).
- Gated and ungated branches are balanced to 4 ps at SS and 8 ps at FF on their means. The
  derates alone decide few ends: at FF only 27 of the 1,039 failing write-data ends pass
  without them.

Setup leaves room to move the SRAM clocks. On the routed base the paths into the SRAMs keep at
least 172 ps at SS (220 ps on ``wdata_in``), with the macros late, and no path out of an SRAM
comes within 300 ps. Read paths keep 189 ps of hold at FF.

Clock plan of the compact derivative
------------------------------------

compact/cts.tcl keeps the base's tree settings and its repair steps (clock nets, design, setup,
hold with a 10 ps margin, legalisation) and changes three things:

- The macros get a branch of their own, built by the tree builder on a net fed beside the
  decoder tree's root buffer, so all 38 pins come out within about 15 ps of each other. The
  branch is then led 40 ps (FF) ahead of the flops that write each macro, measured as the mean
  hold skew of its inputs. The least lead is the check and uncertainty (60 ps) and the 20 ps
  margin less the shortest write data (46 ps), 34 ps, plus some reconvergence pessimism on the
  longer branch. The write paths pay about twice the lead at SS, against the 130 ps that they
  keep at zero skew. A branch that comes out late holds the rest of the tree back by
  buffers on its trunk, and one that comes out early takes buffers at its own head, each step
  kept only while it brings the mean nearer the lead.
- After the tree the chains are stitched again by leaf: a serpentine of leaves cut into 16
  chains of 460 or 461 flops, the leaves of a chain taken latest first, the ``clk_reg`` flops at
  the head of chain 0 with the lockup latch, and no chain ending on a synchroniser's first
  stage. The old links and the placement's hold cells on them are removed, and
  scan_chains.txt is written again. Links between leaves fall from about 2,600 to 310.
- A root buffer that the tree builder set more than 10 um from its clock pin gets a BUFx4 beside
  the pin. On the compact placement the ``clk_dec`` root stood 54 um inside the core and the
  port's net reached 140 ps of slew at SS.

Two candidates were judged and left out. In the runs with the ``clk_reg`` tree held back to the
decoder's mean arrival (seven BUFx4, 166 ps at SS), the bundle into ``clk_dec`` took 47 cells,
but the paths back into ``clk_reg`` took 51 and those from ``scan_in[0]`` 21, and that scan
input, timed in ``func`` as a decoder-to-register crossing, kept only 12 ps of setup. Balancing the gated branch
against the ungated one would move 4 to 8 ps, and the links that its skew hurts are the
cross-leaf scan links that the new stitching removes.

Results
-------

Each clock stage ran on the same placement under the ECO constraints, followed by the base's
global route, routing and final stages (whose global route keeps 20 ps of hold margin and
repairs ``shift`` under the base's mode file). A third run took a copy of the global route with
a 10 ps margin. Hold cells and share are from ``cell_breakdown.py hold-share`` on final.def, hold
misses from scripts/hold_paths.tcl on the final SPEF at 10 ps of uncertainty in both modes and
corners, clock slew from scripts/clock_slew.tcl at every corner and mode.

=============== ========================= ====== ===== ===== ========= ===== ======= ======= ===========
placement       clock stage, global route cells  um2   share wdata_in  SI    WNS SS  misses  clock slew
=============== ========================= ====== ===== ===== ========= ===== ======= ======= ===========
base            base clock stage          12,366 835.0 8.98% 5,479     5,898 39.1    0       85.8
base            compact/cts.tcl           6,002  359.7 4.07% 248       5,210 52.4    0       85.7
base            compact/cts.tcl, 10 ps    819    57.2  0.67% 247       50    49.2    0       85.7
compact         base clock stage          12,593 839.5 8.68% 5,205     6,355 103.2   0       140.5
compact         compact/cts.tcl           6,418  381.4 4.13% 10        5,853 91.9    0       84.5
compact         compact/cts.tcl, 10 ps    560    40.0  0.45% 10        50    90.2    0       84.5
=============== ========================= ====== ===== ===== ========= ===== ======= ======= ===========

WNS is the final stage's worst setup slack at SS in ps, with TNS 0 in every run. Clock slew is
the worst clock pin in ps at SS. The SRAM lead came out at -39.5 ps on the base placement with no
extra buffer, and at -40.8 ps on the compact placement behind three trunk buffers. On the compact
placement the setup ends that lost slack are flop-to-flop paths (92 against 103 ps), while the
paths into the SRAMs kept 136 ps. The scan shift test of the final netlist passed on both
re-stitched layouts. Note that the base clock stage needs 12,366 cells here, not the shipped
9,525, because the base was repaired at 5 ps of uncertainty.

With the SRAMs led, the 20 ps margin of the global route no longer guards anything that needs
it (it was set for the SRAM data pins), and it alone puts 5,200 to 5,800 delay cells on scan
links that pass without them. The 10 ps runs met hold at every corner and mode after extraction.

Not checked
-----------

- No sign-off run. Hold and slew are the flow's own extraction, not the sign-off's.
- Equivalence was not run on the re-stitched netlists, and the four-state simulation was not
  run on them.
- The global route repaired ``shift`` under the base's mode file (5 ps of uncertainty), because
  the shared script reads that file. The 10 ps figures above were measured after the final stage.
- The compact placement is the one dated before that folder's last floorplan, so it may not be
  the placement that the compact will ship.
