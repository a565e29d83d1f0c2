Scan enable tree
================

``scan_en`` reaches 7,374 scan enable pins (7,373 scan flops and the engine's clock gate)
from its north-edge port at x = 35 um. Its tree is now built at the end of global routing,
after the last hold repair, from the final places of those pins, and is then set
dont_touch, so that only the legaliser and the router see it afterwards. The tree from
placement is kept only to hold room for it.

Cause
-----

Until now the tree was whatever ``repair_design -case_ports`` made of the net at placement,
clock tree and global routing, rebuilt after the hold buffers and then set to x4 drivers.
The sign-offs and the tries between them found 127, 13, 185, 209 and then 7 pins over
180 ps, each time in other places. The last sign-off read:

::

    fail slew/func/SS: 7 pins over; worst u_sc_engine.u_path[6].llr_flops[68]$_DFFE_PP_/SE
         0.1927 ns (at most 0.18)

The layout tool's timer gives the cells on a net held by case analysis no output slew, so
a repair under case analysis sees only what the wire adds. On the global-route database
of that layout, its estimate read 111 ps at worst over the scan enable pins with the case
analysis in place, and 191 ps (10 pins over 180) with the case taken off scan_en. Sign-off
read 192.7 ps after extraction. Every earlier repair therefore stopped short, and by an
amount that moved with the placement.

Fix
---

flow/scan_enable.tcl holds the steps, and flow/global_route.tcl runs them after the
shift-mode hold repair:

- The first tree is taken out (547 buffers and inverters, each pin checked for an even
  number of inversions), and every pin is put back on a tree grouped by location. A set of
  points is cut across its longer side, in proportion to the groups it needs, until each
  group is small and compact enough. Each buffer stands at the centre of its loads, moved
  off any macro.
- Leaves are BUFx12 with at most 32 pins in a 16 um square (290 leaves), branches BUFx12
  with at most 12 leaves in 50 um (27), and regions BUFx16f with at most 8 branches in
  100 um (5).
- A trunk of BUFx16f repeaters at most 50 um apart runs from the port buffer down the west
  band to the regions' mean height (69.7 um) and then east along the middle band, 199.6 um
  in all (5 repeaters). Each region buffer takes the nearest repeater. A pin is 5 to 9 cells
  from the port.
- The tree is legalised, routed incrementally and then sized on its own with the case
  taken off scan_en: a buffer whose loads read over 75 ps on global routes takes the next
  size (BUFx12, BUFx16f, BUFx24). Three leaves went to BUFx16f and one to BUFx24. At the
  worst pin the estimates read 11 to 20 ps above extraction, which keeps the pins under
  100 ps after extraction, the margin that the ECO's 120 ps rule needs.
- All tree cells and nets (``scan_en_*``) are set dont_touch. The stage reports the tree
  and the timing of scan_en into the enable pins at both corners in
  ``groute_scan_enable.rpt``.

The first build named every net after its buffer. The sign-off reader of the parasitics
then took the nets' inner nodes for pins of the buffers and read only 43 ps at the pins:

::

    [WARNING STA-1652] .../parasitics/SS.spef line 478581, pin scan_en_branch_7:14 not found.

Its timing logs held 1,001 such lines, so the nets are now named ``scan_en_LEVEL_net_N``.
The figures below come from the renamed build, whose logs hold none.

``scan_mode`` needs no tree. It reaches 4 pins of the two reset bypass gates, through its
port buffer and one inverter, at 26 ps at most at SS. Its port buffer's input reads
85.2 ps, as the port buffer of scan_en does (86.7 ps), which comes from the SDC's driving
cell and the 10 fF on the port.

Results
-------

Slews were read pin by pin on the sign-off's extracted parasitics, in both modes at SS and
FF. The two modes read the same. TT was judged by the sign-off's slew check alone.
Shift-mode timing into the enable pins was read with the case taken off scan_en and the
budget of the other shift inputs (2 ns and 0 from the mean clock arrival). Sign-off figures
are from ``signoff run signoff/asity_pdec.toml --only electrical,slack``.

========================================== ================== ================== ==================
figure                                     before             after              after, 0.62
========================================== ================== ================== ==================
enable pins over 180 ps, SS                7                  0                  0
enable pins over 120 ps, SS                414                0                  0
enable pins over 100 ps, SS                1,174              0                  0
worst enable pin slew, SS (func and shift) 192.7 ps           63.6 ps            62.1 ps
worst enable pin slew, FF (func and shift) 139.3 ps           43.9 ps            41.9 ps
worst tree pin past the port buffer, SS    165.7 ps           56.4 ps            56.4 ps
port buffer input, SS                      86.5 ps            86.7 ps            87.8 ps
buffers and inverters in the tree          547                327                332
tree cell area                             54.2 um2           77.6 um2           not read
shift hold at the enable pins, SS / FF     +48.6 / +23.0 ps   +157.6 / +87.5 ps  +150.4 / +78.3 ps
shift setup at the enable pins, SS / FF    +6,610 / +7,091 ps +7,072 / +7,328 ps +7,051 / +7,316 ps
sign-off setup, worst                      +58.4 ps           +64.2 ps           +95.3 ps
sign-off hold, worst                       +15.9 ps           +15.7 ps           +12.6 ps
sign-off slew and capacitance items        10 of 12           12 of 12           12 of 12
run folder                                 build/so_se_base   build/so_se_2      build/so_se_3
========================================== ================== ================== ==================

"Before" is the layout that the flow made from a9ca7d2, which read as the last sign-off
did. "After" is the default flow, and "after, 0.62" the same scripts with
``PLACE_DENSITY=0.62``, which moves every stage from placement on. The shortest path from
the port to a pin now takes 230 ps at SS and 129 ps at FF (110 ps at SS before), so the
tree adds hold in the shift mode rather than taking it, and needs no delay of its own. The
rest of the design kept its hold within 0.2 ps in the default run. In both runs after the
fix, sign-off passed every slack, slew and capacitance item, and failed only the pending
row for these slews, which nothing fails under any more.

Repeat runs
-----------

All runs used 4 threads.

- Global routing was run twice from the same clock tree database (its stamp removed) and
  gave the same ``groute.def``. The detailed route was run once more after it and gave the
  same ``route.def``.
- The whole flow from placement was run twice, before and after the run at 0.62. Both gave
  the ``place.def`` and ``cts.def`` of the build from 8 threads, and the ``groute.def`` and
  ``final.def`` of the runs from global routing.
- At 0.62 the tree came out with 298 leaves, 25 branches, 4 regions and 5 repeaters, and its
  pins read 62.1 ps at worst.

Not checked
-----------

- The scan enable timing after extraction was read in a session of our own. The flow
  reports it on global-route estimates only.
- IR drop, power, DRC and LVS were not run again. The router left no violation and no
  antenna fault.
- Sizing can take a leaf that its wire limits to BUFx24 without gain. The estimate of one
  such leaf read 82 ps at 0.62, where extraction read 62 ps at worst.
