Latch-up case of the DRC diagnostic
===================================

The kit's latch-up rule (ACTIVE.LUP.1) grows every device's active shape by 30 um, merges
the result, keeps each merged shape that touches no tap contact and shrinks it back. In the
whole-die DRC diagnostic each window also holds every tap cell within 30 um of its box, so
a window is reported only when no tap lies within that reach. The runs of release 1.3 found
no ACTIVE.LUP.1 marker in any layout. We therefore took the tap cells out of one region of a
copy of the compact derivative's layout and ran the diagnostic there, on the copy and on the
layout itself.

Region
------

The region is the south-west corner of the compact die, from (0, 0) to (70, 60) um
(tests/cases/latchup_no_taps.region). The die is cut into 5 x 4 windows of 38.578 x
30.105 um, and the region overlaps windows 0, 1, 4 and 5. Window 0 lies in the corner, and
the region reaches 29.9 um past it to the north and 31.4 um to the east.
scripts/latchup_case.py removes every instance of a tap cell whose box overlaps the region.
It removed 703 of the 4,347 TAPCELL_ASAP7_75t_L instances, and afterwards the nearest tap
lay 30.08 um from window 0's box, so that window keeps no tap within the rule's reach. The
other three windows keep taps in reach outside the region.

The command and what it runs::

    make drc-diagnostic-latchup-case DRC_JOBS=3

    $PYTHON_EXE scripts/latchup_case.py --region 0 0 70 60 strip \
        --gds build/flow/compact/results/asity_pdec_compact.gds --out build/drc_diagnostic/latchup_case/no_taps.gds
    make drc-diagnostic DRC_LAYOUTS=compact DRC_REGION="0 0 70 60" \
        COMPACT_GDS=build/drc_diagnostic/latchup_case/no_taps.gds DIAGNOSTIC_DIR=build/drc_diagnostic/latchup_case/no_taps
    make drc-diagnostic DRC_LAYOUTS=compact DRC_REGION="0 0 70 60" \
        COMPACT_GDS=build/flow/compact/results/asity_pdec_compact.gds DIAGNOSTIC_DIR=build/drc_diagnostic/latchup_case/taps
    $PYTHON_EXE scripts/latchup_case.py --region 0 0 70 60 check \
        --without-taps build/drc_diagnostic/latchup_case/no_taps/compact/markers.txt \
        --with-taps build/drc_diagnostic/latchup_case/taps/compact/markers.txt

The target passes only if the diagnostic fails on the copy, the copy's ACTIVE.LUP.1 markers
include at least one inside the region and the layout itself has none in these windows.

Results
-------

The run was made on 2026-12-26 from commit f12216d with the changes that this note
describes, on the compact layout in build/flow/compact/results (written 2026-12-25 19:42,
SHA-256 130b656b...). Every window ran all 258 rules, three windows at once, and the target
took 29 min 43 s and passed.

====== ========================== ============ ========= ==========================
window box (um)                   without taps with taps time without / with (min)
====== ========================== ============ ========= ==========================
0      0-38.58 x 0-30.11          2            0         5.2 / 4.9
1      0-38.58 x 30.11-60.21      0            0         7.8 / 7.9
4      38.58-77.16 x 0-30.11      0            0         3.1 / 3.2
5      38.58-77.16 x 30.11-60.21  0            0         11.3 / 11.3
all                               2            0         15 / 15 (wall)
====== ========================== ============ ========= ==========================

The two markers are the NMOS and PMOS halves of the rule, each drawn over every device of
window 0 and its margin::

    LATCHUP CASE without taps: 2 ACTIVE.LUP.1 markers inside (0,0;70,60), 0 elsewhere
        inside   (1.234, 1.107) to (40.578, 31.968), 39.3 x 30.9 um
        inside   (1.234, 1.242) to (40.578, 32.103), 39.3 x 30.9 um
    LATCHUP CASE with taps: 0 ACTIVE.LUP.1 markers inside (0,0;70,60), 0 elsewhere
    LATCHUP CASE PASS

The summary classes the rule as beyond the stock list, so ``make drc-diagnostic`` failed on
the copy and passed on the layout itself::

    DRC MARKERS compact: 258 rules run, 31558 stock markers, 2 beyond stock
    DRC MARKERS compact: 258 rules run, 31426 stock markers, 0 beyond stock

Given the layout's own marker list in place of the copy's, the check fails with ``LATCHUP
CASE FAIL no ACTIVE.LUP.1 marker inside the region without its taps``.

The copy also has 132 more GATE.S.1 markers (a stock class), at the empty tap sites. The
layout's own 31,426 markers equal, one for one, those of release 1.3's whole-die run of the
compact derivative in the same four windows. Each window used at most 1.0 GB and the three
at once 2.3 GB. The 6 GB in Pin repair and whole-die DRC (Diagnostic) was the hierarchical
run of a whole die.

A first attempt failed in both runs and showed two faults, which the target caught as windows
that did not finish. KLayout took the relative report path from the deck's own folder, so
no window's report was written where the script reads it. The diagnostic now passes every path
to KLayout whole. The copy's window 0 also stopped with status 0 and a log cut at a 4 KB
boundary, most likely on a full disk, which stood at 99% ten minutes later. The diagnostic
now removes each window's GDS once its deck has finished, since the windows of the four
layouts take 6.5 GB of the shared disk.

On the recovered layout
-----------------------

The target now reads the compact derivative's shipped layout, the power recovery's
(build/flow/compact/power/results), whose cells are 85.8% RVT and whose taps and places are
those above. ``make drc-diagnostic-latchup-case DRC_JOBS=3`` on it, from commit d13650a's
tree, removed the same 703 taps and gave the same result in 29 min 48 s:

====== ============ ========= ==========================
window without taps with taps time without / with (min)
====== ============ ========= ==========================
0      2            0         6.1 / 5.1
1      0            0         8.7 / 7.7
4      0            0         3.6 / 3.2
5      0            0         11.2 / 11.1
====== ============ ========= ==========================

::

    DRC MARKERS compact: 258 rules run, 31558 stock markers, 2 beyond stock
    DRC MARKERS compact: 258 rules run, 31426 stock markers, 0 beyond stock
    LATCHUP CASE PASS

The markers and their places are those of the run above, one for one.

What this shows
---------------

- The diagnostic reports ACTIVE.LUP.1 on a window that has no tap within 30 um, the summary
  classes it beyond stock and ``make drc-diagnostic`` fails on it.
- ``make drc-diagnostic`` ran end to end with DRC_LAYOUTS, DRC_REGION and COMPACT_GDS on four
  windows of each GDS, and the region's run gave the same markers as the whole-die run.

What this does not show
-----------------------

- The rule is judged per window, and a window is flagged only when no tap lies within 30 um
  of any part of its box. A query of our own (KLayout regions, not the deck) found devices
  farther than 30 um from every tap of the copy from (1.23, 1.11) to (42.08, 30.35) um.
  Those east of 40.58 um lie in window 4, which has taps in reach, and no marker covers them.
  A device can thus be up to about 30 um plus a window's width from its nearest tap without
  a marker, so the diagnostic finds a block of missing taps, not one missing tap column.
- The same query found the active shape of every device of the layout itself within 15 um
  of a tap contact, and 179 NMOS and 192 PMOS shapes farther than 12 um.
- The marker covers the window's devices, not those that lie too far from a tap.
- The deck run on a whole die would merge the grown devices of the whole die into one shape
  that touches some tap, so it would flag only a group of devices with no tap at all. That
  run was not made, because the deck did not finish on a whole die in release 1.3.
- One region of one layout was run, at a corner where the die edge closes two sides. A
  region inside the die needs about 100 x 90 um without taps and twelve windows, and was not
  run. The sign-off's DRC was not run on the copy.
