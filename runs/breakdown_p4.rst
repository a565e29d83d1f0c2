Cell classes at P = 4
=====================

The base layout of commit a9ca7d2 (``make gds THREADS=8``, build/flow/p4) grew from 51,325
synthesized cells of 6,994 um2 to 74,504 routed cells of 9,461 um2, 45% more cells and 35%
more area. ``make breakdown`` (scripts/cell_breakdown.py) sorts the cells of every stage by
the step that put them in, with the rules of the specification (Floorplan, Cell classes),
and stops on a cell that no rule covers. Areas are LEF sizes, which is why the total differs
slightly from the sign-off's 9,455 um2. Fill, taps and the 4,916 um2 of macros are left out
of the cell area and the shares.

================ ================= ================= ==================
class            synthesis         final             share of the growth
================ ================= ================= ==================
logic            43,945  4,840.7   42,881  4,772.4   -2.8%
flops             7,377  2,153.2    7,377  2,690.7   21.8%
tie cells             2      0.1    1,056     46.2   1.9%
clock tree            0      0.0      377     99.4   4.0%
port buffers          0      0.0      204     15.6   0.6%
scan-enable tree      0      0.0      547     54.3   2.2%
repair buffers        0      0.0    9,437    716.3   29.0%
rebuilt logic         0      0.0      249     27.5   1.1%
hold buffers          0      0.0   12,374  1,038.0   42.1%
all cells        51,325  6,994.3   74,504  9,460.9   100.0%
================ ================= ================= ==================

Cells are given as count and um2. The clock gate and the lockup latch (one cell each) are
left out of this table. The flops keep their count and grow by a quarter in area where
placement swaps them for scan flops. The repair buffers come from the timing-driven global
placement, which ends with a repair of slew, load and fanout, because synthesis leaves the
buffering of wide nets to the layout::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 685.931 um^2 (+9.20%)

The tie cells are 1,024 ties of the path banks' ``wmask_in`` pins, one for each pin, and 32
others. They are many but take 46 um2.

Hold buffers
------------

The hold buffers are the class that looks too large: 12,374 cells of 1,038 um2 are 11.0% of
the cell area, so the base alone is over the ECO revision's limit before the ECO adds a
single hold buffer. ``make check-hold-share`` reads::

    FAIL hold-share: 12374 hold buffers, 1038.0 of 9460.9 um2 of cells, 10.97% (at most 10%)

They come in three steps of the flow:

============================ ============= =============
step                         hold buffers  after it
============================ ============= =============
placement repair             234           234
clock tree, hold margin 10   7,082         7,316
global route, margin 20      4,097         11,413
global route, shift mode     961           12,374
============================ ============= =============

::

    [INFO RSZ-0046] Found 1588 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7013 hold buffers.
    [INFO RSZ-0046] Found 3255 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4093 hold buffers.

``cell_breakdown.py hold-loads`` follows each hold buffer through the buffers behind it to
the pins that it reaches, and charges it to an SRAM pin first, then a scan input, then a
flop's data input:

================== ======= ======== ======
load               buffers      um2  share
================== ======= ======== ======
SRAM wdata_in         8009    697.2  67.2%
flop SI               3198    241.1  23.2%
flop D                 489     43.9   4.2%
SRAM wd_in             180     14.8   1.4%
SRAM raddr_in          141     11.6   1.1%
SRAM waddr_in          135     11.2   1.1%
SRAM addr_in            54      4.3   0.4%
logic                   47      4.0   0.4%
SRAM wen_in             43      3.5   0.3%
SRAM wmask_in           33      2.6   0.3%
SRAM ren_in             21      1.7   0.2%
SRAM we_in              10      0.8   0.1%
flop RESETN              9      0.7   0.1%
SRAM ce_in               5      0.4   0.0%
all                  12374   1038.0 100.0%
================== ======= ======== ======

Two thirds of the hold area pads the write data of the SRAMs (``wdata_in``, 1,152 pins of
the 18 two-port macros, about seven buffers a pin). Before repair at the clock tree the
worst hold was -76.6 ps at ``u_path[7].u_bank[0]`` ``wdata_in[51]``, where the macro's
50 ps hold requirement meets a short path from the path's own write register, and the
repair then adds its 10 ps and 20 ps margins on top. A quarter pads the scan inputs (``SI``)
between neighbouring flops. Both classes are the base's to reduce, since the ECO cannot take
cells out. Two ways are open and neither was tried here:

- the kit's delay cells, which the dont-use list of the flow excludes with every ``xp``
  cell, give more hold delay per area than BUFx2. In the fast LVT Liberty at the lightest
  load HB4xp67 takes 28.6 ps in 0.102 um2 against 11.0 ps in 0.073 um2 for BUFx2.
- the path banks' clock buffers can be fed later in the tree, which moves hold margin to
  the write data pins and takes setup margin from the read data paths.

Check of the check
------------------

``make check-hold-share HOLD_SHARE_DEF=.../cts.def`` passes on the layout after the clock
tree (6.94%). ``make check-hold-share-fails`` gives every repair buffer a hold name
(tests/cases/hold_share_renamed_buffers.sed) and the check fails, as it must::

    FAIL hold-share: 22358 hold buffers, 1808.6 of 9460.9 um2 of cells, 19.12% (at most 10%)

``make check-breakdown-fails`` renames the lockup latch (tests/cases/breakdown_unknown_cell.sed)
and the breakdown stops on it::

    FAIL final: no class for 1 instances, first spare_latch (DLLx1_ASAP7_75t_L)

Pictures
--------

final_p4.png (``make picture``) shows the final layout without supply nets, wires and
physical cells, with the macros outlined, the pins marked, and each standard cell in the
colour of its unit. Synthesis keeps hierarchical names only for the flops, the macros and
the clock gate, so every other cell takes the unit of the nearest named cell that it drives,
and failing that of the one that drives it. 8,432 cells are named by unit and 65,695 more are reached that way, which
leaves the 377 clock tree cells in grey. The crossbar and the f/g units have no named cells
and therefore show with the engine paths whose source registers they feed. The picture shows
the list unit and its sorter in the east band beside the traceback rather than in the middle
band that the floorplan keeps for them. Every one of the list unit's 902 named cells lies east
of x = 150 um (mean 184 um), and the pointer table's lie at a mean of 152 um.

congestion_p4.png (``make congestion-picture``) does not come from the router's own run,
whose database the picture's viewer cannot read. The viewer routes the final placement
(groute.def) again on the flow's layers (M2 to M7, clock M4 to M7) and draws the usage of
its global routes. It uses 26.1% of the resources with no overflow, where the router's
first global route of the clock-tree placement used 25.5%, also without overflow. It puts
far more on M2 and M3 (46% against 21% and 27%) and almost nothing on M7 (0.6% against
18%), so only the shape of the map is comparable. The macros read as full because their
obstructions take the tracks over them, so the script leaves every gcell that touches a
macro out of its figures::

    CONGESTION busiest gcell 91.4% at (10.5, 110.9) um, 373 of 67470 gcells outside the macros at 80% or more

The same 91.4% is reached in the middle band at (105.2, 64.7) um and beside the south-west
path units at (61, 30.5) um, and 140 of the 373 busy gcells lie in the middle band, which
the ECO's hold buffers will share.

Not checked: the assignment of cells by connection was not compared with a hierarchical
netlist. The heat map was not compared with the router's own congestion per gcell, which
its log does not give.

Tables by stage
---------------

Output of ``make breakdown`` on build/flow/p4 of that checkout (the hold loads table
above is its last part).

Synthesis (synth.v)
~~~~~~~~~~~~~~~~~~~

================== ======= ========= ======
class                cells       um2  share
================== ======= ========= ======
logic                43945    4840.7  69.2%
flops                 7377    2153.2  30.8%
clock gates              1       0.3   0.0%
tie cells                2       0.1   0.0%
lockup latch             0       0.0   0.0%
clock tree               0       0.0   0.0%
port buffers             0       0.0   0.0%
scan-enable tree         0       0.0   0.0%
repair buffers           0       0.0   0.0%
rebuilt logic            0       0.0   0.0%
hold buffers             0       0.0   0.0%
taps                     0       0.0
fill                     0       0.0
cells                51325    6994.3 100.0%
macros                  20    4915.7
================== ======= ========= ======

Floorplan (floorplan.def)
~~~~~~~~~~~~~~~~~~~~~~~~~

================== ======= ========= ======
class                cells       um2  share
================== ======= ========= ======
logic                43945    4840.7  69.2%
flops                 7377    2153.2  30.8%
clock gates              1       0.3   0.0%
tie cells                2       0.1   0.0%
lockup latch             0       0.0   0.0%
clock tree               0       0.0   0.0%
port buffers             0       0.0   0.0%
scan-enable tree         0       0.0   0.0%
repair buffers           0       0.0   0.0%
rebuilt logic            0       0.0   0.0%
hold buffers             0       0.0   0.0%
taps                  4670     136.2
fill                     0       0.0
cells                51325    6994.3 100.0%
macros                  20    4915.7
================== ======= ========= ======

Placement (place.def)
~~~~~~~~~~~~~~~~~~~~~

================== ======= ========= ======
class                cells       um2  share
================== ======= ========= ======
logic                42976    4782.8  57.5%
flops                 7377    2690.7  32.3%
clock gates              1       0.3   0.0%
tie cells             1056      46.2   0.6%
lockup latch             1       0.2   0.0%
clock tree               0       0.0   0.0%
port buffers           204      15.5   0.2%
scan-enable tree       532      47.6   0.6%
repair buffers        9437     706.5   8.5%
rebuilt logic          166      17.7   0.2%
hold buffers           234      17.1   0.2%
taps                  4670     136.2
fill                     0       0.0
cells                61984    8324.6 100.0%
macros                  20    4915.7
================== ======= ========= ======

Clock tree (cts.def)
~~~~~~~~~~~~~~~~~~~~

================== ======= ========= ======
class                cells       um2  share
================== ======= ========= ======
logic                42881    4776.3  52.8%
flops                 7377    2690.7  29.8%
clock gates              1       0.3   0.0%
tie cells             1056      46.2   0.5%
lockup latch             1       0.2   0.0%
clock tree             377      99.4   1.1%
port buffers           204      15.3   0.2%
scan-enable tree       532      47.6   0.5%
repair buffers        9413     708.8   7.8%
rebuilt logic          249      27.6   0.3%
hold buffers          7316     627.5   6.9%
taps                  4670     136.2
fill                     0       0.0
cells                69407    9039.9 100.0%
macros                  20    4915.7
================== ======= ========= ======

Global route (groute.def)
~~~~~~~~~~~~~~~~~~~~~~~~~

================== ======= ========= ======
class                cells       um2  share
================== ======= ========= ======
logic                42881    4772.4  50.4%
flops                 7377    2690.7  28.4%
clock gates              1       0.3   0.0%
tie cells             1056      46.2   0.5%
lockup latch             1       0.2   0.0%
clock tree             377      99.4   1.1%
port buffers           204      15.6   0.2%
scan-enable tree       547      54.3   0.6%
repair buffers        9437     716.3   7.6%
rebuilt logic          249      27.5   0.3%
hold buffers         12374    1038.0  11.0%
taps                  4670     136.2
fill                     0       0.0
cells                74504    9460.9 100.0%
macros                  20    4915.7
================== ======= ========= ======

Detailed route (route.def)
~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ======= ========= ======
class                cells       um2  share
================== ======= ========= ======
logic                42881    4772.4  50.4%
flops                 7377    2690.7  28.4%
clock gates              1       0.3   0.0%
tie cells             1056      46.2   0.5%
lockup latch             1       0.2   0.0%
clock tree             377      99.4   1.1%
port buffers           204      15.6   0.2%
scan-enable tree       547      54.3   0.6%
repair buffers        9437     716.3   7.6%
rebuilt logic          249      27.5   0.3%
hold buffers         12374    1038.0  11.0%
taps                  4670     136.2
fill                     0       0.0
cells                74504    9460.9 100.0%
macros                  20    4915.7
================== ======= ========= ======

Final (final.def)
~~~~~~~~~~~~~~~~~

================== ======= ========= ======
class                cells       um2  share
================== ======= ========= ======
logic                42881    4772.4  50.4%
flops                 7377    2690.7  28.4%
clock gates              1       0.3   0.0%
tie cells             1056      46.2   0.5%
lockup latch             1       0.2   0.0%
clock tree             377      99.4   1.1%
port buffers           204      15.6   0.2%
scan-enable tree       547      54.3   0.6%
repair buffers        9437     716.3   7.6%
rebuilt logic          249      27.5   0.3%
hold buffers         12374    1038.0  11.0%
taps                  4670     136.2
fill                322348    9113.0
cells                74504    9460.9 100.0%
macros                  20    4915.7
================== ======= ========= ======


Closing layout
--------------

The closing layout of commit 9ba33b1 (closing_p4.rst), from the same ``make breakdown``. Its
hold repair uses the kit's delay cells HB1 to HB3, and its scan-enable tree is built after the
last hold repair (scan_enable.rst):

================== ======= ========= ======
class                cells       um2  share
================== ======= ========= ======
logic                42375    4735.5  52.4%
flops                 7377    2690.7  29.8%
clock gates              1       0.3   0.0%
tie cells             1056      46.2   0.5%
lockup latch             1       0.2   0.0%
clock tree             393     103.5   1.1%
port buffers           132       9.8   0.1%
scan-enable tree       331      78.8   0.9%
repair buffers        8759     649.7   7.2%
rebuilt logic          630      75.6   0.8%
hold buffers          9525     651.5   7.2%
taps                  4670     136.2
fill                338079    9532.2
cells                70580    9041.7 100.0%
macros                  20    4915.7
================== ======= ========= ======

Against the a9ca7d2 layout the hold buffers fall from 12,374 cells and 1,038 um2 (11.0%) to
9,525 cells and 652 um2 (7.2%), and the routed cells from 74,504 to 70,580. Hold and repair
buffers, at about 650 um2 each, are now the largest classes after the logic and the flops.
The repair buffers stay that large because synthesis leaves the buffering of wide nets to
placement. Where the hold buffers lead:

================== ======= ======== ======
load               buffers      um2  share
================== ======= ======== ======
SRAM wdata_in         5271    390.3  59.9%
flop SI               3305    195.7  30.0%
flop D                 389     26.4   4.1%
SRAM wd_in             132      8.8   1.4%
logic                  111      7.5   1.2%
SRAM waddr_in           96      7.0   1.1%
SRAM raddr_in           86      6.5   1.0%
SRAM addr_in            42      2.8   0.4%
SRAM wmask_in           32      2.2   0.3%
SRAM wen_in             23      1.7   0.3%
flop RESETN             13      0.9   0.1%
SRAM ren_in              9      0.6   0.1%
SRAM we_in               9      0.6   0.1%
SRAM ce_in               6      0.4   0.1%
output port              1      0.1   0.0%
all                   9525    651.5 100.0%
================== ======= ======== ======
