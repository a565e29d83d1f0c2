Pin repair and whole-die DRC
============================

Release 1.2 listed three V0.M1.AUX.3 markers in each of the base, ECO and speed-grade GDS,
found by a run of that one rule over the whole die. The sign-off's DRC draws a fifth of the
die's 10 um windows and had not seen them, and every other rule of the deck had also run on
that fifth only. We ran the whole deck over the whole die of every shipped layout, found the
cause of the one class beyond a stock block's, repaired it by a metal-only stage on each
routed database, and ran the deck again.

Diagnostic
----------

The kit's deck runs hierarchically on one core. Run as it stands on the base's GDS, it reached
its latch-up rule (ACTIVE.LUP.1), which grows every device by 30 um and merges the lot, after
about 25 minutes, and had not finished that rule 35 minutes later, at 6 GB. A copy without that
rule had spent over 20 minutes on one front-end rule (GCUT.GATE.EX.1) when we stopped it. A run
of one 44 um window with the hierarchy kept took 15 minutes against 10 flat.
scripts/drc_diagnostic.py therefore cuts the die into windows of about 35 x 33 um (24 for the
base and its revisions, 20 for the compact derivative) and runs a copy of the deck flat on each, without its own tiling, threads and hierarchy
settings, so every rule runs unchanged. A window holds every shape within 2 um of it, cut
there, and every tap cell within 30 um of it for the latch-up rule. A marker that touches the
window is kept, and one on the line between two windows is counted once. The command, for each
layout::

    $PYTHON_EXE scripts/drc_diagnostic.py --gds LAYOUT.gds --deck $FLOW_HOME/platforms/asap7/drc/asap7.lydrc \
        --out build/drc_diagnostic/NAME --jobs 2
    python3 scripts/drc_markers.py NAME=build/drc_diagnostic/NAME/markers.txt ...

``make drc-diagnostic`` runs both on the four shipped layouts. It is not an own check, make
signoff does not run it, and the sign-off's DRC stays the verdict. The summary takes the class
of each rule from the sign-off's own list of the rules that stock blocks break, and exits with
an error on any other (``make drc-diagnostic-fails`` shows it). The runs below were started by
hand with the command above, two jobs each, seven at once beside the sign-off runs; two of them
(the speed grade before the repair and the compact derivative) were stopped after 16 windows and
finished with ``--resume`` and four jobs. The make target itself was not run end to end.

Each run ran all 258 rules of the deck on every window. The layouts before the repair are
release 1.2's GDS as the clean checkout of 91c4368 built them, and those after it release 1.3's,
whose DEFs equal those of the clean checkout of 417bc08 byte for byte. The compact derivative is not repaired, so its one run serves for both.
Markers by rule and layout (the layer is the rule's first word):

============ ====== ======== ======== ======= ======= ======= ======= =======
rule         class  base 1.2 base 1.3 ECO 1.2 ECO 1.3 1g 1.2  1g 1.3  compact
============ ====== ======== ======== ======= ======= ======= ======= =======
GATE.S.1     stock  121      121      121     121     121     121     77
LIG.LISD.S.7 stock  4,224    4,224    4,224   4,224   4,224   4,224   4,224
LIG.S.4-5    stock  7,373    7,373    7,373   7,373   7,373   7,373   7,373
LIG.SDT.S.8  stock  4        4        4       4       4       4       4
M1.S.2       stock  7,501    7,501    7,501   7,501   7,501   7,501   7,489
M1.S.4-5     stock  467      465      468     466     468     466     0
M1.S.6       stock  42       42       44      45      44      45      0
M4.S.3       stock  60       60       60      60      60      60      73
M4.S.4       stock  36       36       34      34      34      34      47
M4.S.5       stock  4,408    4,406    4,678   4,684   4,678   4,684   4,532
M5.S.5       stock  904      906      976     976     976     976     1,204
V0.M1.AUX.3  beyond 3        0        3       0       3       0       0
V0.S.1       stock  1,061    1,061    1,061   1,061   1,061   1,061   1,061
V1.S.4       stock  244      241      245     243     245     243     8
V2.M3.AUX.2  stock  13,196   13,196   13,196  13,196  13,196  13,196  10,739
V4.M5.AUX.2  stock  31,412   31,412   31,412  31,412  31,412  31,412  26,498
V5.M6.AUX.2  stock  24,831   24,835   25,354  25,375  25,354  25,375  30,059
V6.M7.AUX.2  stock  13,440   13,440   13,440  13,440  13,440  13,440  11,088
V7.M8.AUX.2  stock  43,680   43,680   43,680  43,680  43,680  43,680  36,036
------------ ------ -------- -------- ------- ------- ------- ------- -------
all                 153,007  153,003  153,874 153,895 153,874 153,895 140,512
============ ====== ======== ======== ======= ======= ======= ======= =======

Every rule but V0.M1.AUX.3 is in the sign-off's list of classes that stock blocks break: the
cells' own layers and their abutment (GATE, LIG, V0.S.1), M1 spacing and VIA12 spacing at the
cells' pins, M4 and M5 end-of-line spacing that the technology LEF does not give the router, and
the supply grid's via arrays. ``drc_markers.py`` exits with an error on the layouts of release
1.2 and passes on those of release 1.3::

    DRC MARKERS before_base: 258 rules run, 153004 stock markers, 3 beyond stock
    DRC MARKERS before_eco: 258 rules run, 153871 stock markers, 3 beyond stock
    DRC MARKERS before_1g: 258 rules run, 153871 stock markers, 3 beyond stock
    DRC MARKERS before_compact: 258 rules run, 140512 stock markers, 0 beyond stock
    DRC MARKERS 9 markers beyond the stock classes

    DRC MARKERS after_base: 258 rules run, 153003 stock markers, 0 beyond stock
    DRC MARKERS after_eco: 258 rules run, 153895 stock markers, 0 beyond stock
    DRC MARKERS after_1g: 258 rules run, 153895 stock markers, 0 beyond stock
    DRC MARKERS compact: 258 rules run, 140512 stock markers, 0 beyond stock

The V0.M1.AUX.3 markers of release 1.2 are the three that the earlier run of that rule alone
had found, at (85.87, 89.23), (107.11, 38.48) and (184.22, 127.58) um in all three revisions.
The stock classes move by a few markers where the repaired nets and the rebuilt ECO route run.
Each die took between 27 and 168 minutes on two cores, sharing the machine with the sign-off
runs.

Cause
-----

The three V0.M1.AUX.3 markers lie on pins of an OR2x2 (``_096012_/B``, net ``_051665_``), an
XOR2x2 (``_074193_/B``, net ``_022319_``) and an AO21x1 (``_071265_/A1``, net ``_013569_``). At
each the router dropped two VIA12 cuts on the pin and joined them by an M1 wire drawn across a
horizontal stub of the pin's M1 shape. The wire is 18 nm wide and reaches 18 nm past both long
edges of the stub, so the V0 under the stub, which the stub's own edges bound on two sides,
loses its M1 enclosure on that pair of sides. The technology LEF does
not give the router that rule, so the router counts no violation. For the OR2x2::

    _051665_ M1     (85.860, 89.226) - (85.878, 89.262)   wire, above the stub
    _051665_ M1     (85.860, 89.172) - (85.878, 89.244)   wire, below the stub
    _051665_ VIA12  (85.855, 89.242) - (85.883, 89.264)
    _051665_ VIA12  (85.855, 89.170) - (85.883, 89.192)
    _096012_/B M1   (85.824, 89.226) - (85.883, 89.244)   stub of the pin

Querying the base's wiring for that shape (a net's own M1 wires overlapping one of its pin
shapes and reaching past both of its long edges) found 65 nets, the three under the markers
among them. Most cross the input of an INVx1 (36), whose V0 does not lie under the crossing.

============ ===== ============ ===== ============ =====
pin          nets  pin          nets  pin          nets
============ ===== ============ ===== ============ =====
INVx1/A      36    AO21x1/A1    3     OR2x2/B      2
INVx2/A      4     AO32x1/Y     2     others       10
HB1xp67/A    3     XOR2x1/A     2
NOR2x1/B     3
============ ===== ============ ===== ============ =====

Repair
------

eco/pin_repair.tcl reads a routed and filled database, finds the nets by that query, removes
their wiring and routes them again from M2 with every other net's wiring held fixed
(eco/held_route.tcl), so their pins are reached by VIA12 cuts only. It stops with an error if
the router leaves a violation or if any net still crosses a pin afterwards, and it adds,
removes, moves or resizes nothing. On release 1.2's base it found 65 nets and routed them in
one round (14, 5, 3 and 0 violations over the router's iterations, none left), with no
neighbour drawn in, in 37 s. The frozen check against the final stage's DEF counted 65 nets
rerouted and no other change.

The base's frozen check in the sign-off of the clean checkout of 417bc08::

    PASS  frozen       11 of 11 items passed
        netlist: 0 changes, base_layers: 0 changes, clock_tree: 0 changes, ports: 0 changes,
        pins: 0 changes, pin_order: 0 changes, outline: 0 changes,
        layer/V7: 0 changes, layer/M8: 0 changes, layer/V8: 0 changes, layer/M9: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=65

The check holds unchanged what it names, so ``layers`` lists the layers above the repair's
reach. A first run that listed M1 to M7 failed on each of them, as it should, with 65 nets
changed on M1 and M2 and 6 on M7.

The ECO revision, rebuilt from the repaired base, kept its counts (627 cells added, 1 moved,
6 resized, 0.89%), and its repair and the speed grade's found no net, since the ECO's own route
drew no such wire. The compact derivative routes on M2 to M7 and has no M1 wire.

============== ============= ============= ==============================
revision       nets repaired nets rerouted start of the frozen check
============== ============= ============= ==============================
asity_pdec     65            65            final stage, before the repair
asity_pdec_eco 0             18,220        repaired base
asity_pdec_1g  0             0             repaired ECO revision
============== ============= ============= ==============================

The ECO revision's 18,220 rerouted nets are its own route's, as in release 1.2 (18,192 against
that base).

Timing
------

The sign-off's figures before the repair are release 1.2's, from the clean checkout of 91c4368,
and after it release 1.3's, from the clean checkout of 417bc08 (setup and hold in ps, worst
data transition at any pin in ps, before / after). Hold is judged with 5 ps of uncertainty in
the base and 10 ps in the others, and the speed grade's decoder clock is 1.0 ns.

======== ============ ================= ============= ===============
revision mode, corner setup (ps)        hold (ps)     transition (ps)
======== ============ ================= ============= ===============
base     func SS      +101.9 / +101.9   +27.2 / +27.2 160.2 / 160.2
base     func TT      +255.2 / +254.4   +19.6 / +19.6 104.2 / 104.2
base     func FF      +317.0 / +317.0   +14.8 / +14.8 75.3 / 75.3
base     shift SS     +4622.7 / +4622.7 +27.2 / +27.2 160.2 / 160.2
base     shift TT     +4646.9 / +4646.9 +19.6 / +19.6 104.2 / 104.2
base     shift FF     +4660.4 / +4660.4 +14.8 / +14.8 75.3 / 75.3
ECO      func SS      +102.5 / +102.4   +22.3 / +22.3 110.7 / 110.7
ECO      func TT      +255.1 / +255.2   +14.6 / +14.5 76.3 / 76.3
ECO      func FF      +316.9 / +316.9   +9.8 / +9.8   65.6 / 65.6
ECO      shift SS     +4622.8 / +4622.8 +22.3 / +22.3 110.7 / 110.7
ECO      shift TT     +4646.9 / +4646.9 +14.6 / +14.5 76.3 / 76.3
ECO      shift FF     +4660.4 / +4660.4 +9.8 / +9.8   65.6 / 65.6
1g       func SS      +31.8 / +31.8     +22.3 / +22.3 110.7 / 110.7
1g       func TT      +148.3 / +148.4   +14.6 / +14.5 76.3 / 76.3
1g       func FF      +208.9 / +208.9   +9.8 / +9.8   65.6 / 65.6
1g       shift SS     +4622.8 / +4622.8 +22.3 / +22.3 110.7 / 110.7
1g       shift TT     +4646.9 / +4646.9 +14.6 / +14.5 76.3 / 76.3
1g       shift FF     +4660.4 / +4660.4 +9.8 / +9.8   65.6 / 65.6
======== ============ ================= ============= ===============

The base's 65 rerouted nets moved its setup at TT by 0.8 ps and nothing else. The ECO revision
and the speed grade were built again from the repaired base, so their changes are those of
their own rebuilt routes, at most 0.1 ps, and the grade's swap took 218 cells to SLVT instead
of 217. The repair stage's own timing of each layout, with the flow's extraction, is in
its report beside the results::

    nets at fault: 65, neighbours rerouted: 0, left after repair: 0
    before  func SS    setup     88.80 ps  hold   25.79 ps
    before  func FF    setup    314.42 ps  hold   15.02 ps
    after   func SS    setup     88.72 ps  hold   25.78 ps
    after   func FF    setup    314.42 ps  hold   15.02 ps

The ECO revision's and the speed grade's reports show no net at fault and the same figures
before and after.

Sign-off DRC draws
------------------

The sign-off's DRC passed on its own draw of 59 of the die's 294 windows (52 of 260 for the
compact derivative) in the whole sign-off of each layout (clean checkout of 417bc08), and on two
further draws of each, ``signoff run
signoff/NAME.toml --only drc --seed 2`` and ``--seed 3``, each with its own ``--out``, on a build
whose DEFs equal the clean checkout's:

================== ============ ============ ============
layout             own draw     seed 2       seed 3
================== ============ ============ ============
asity_pdec         pass         pass         pass
asity_pdec_eco     pass         pass         pass
asity_pdec_1g      pass         pass         pass
asity_pdec_compact pass         pass         pass
================== ============ ============ ============

What was not run
----------------

- The whole-die run is ours and not the sign-off's. It runs the deck flat on windows with a
  2 um margin, so a rule that reaches further than that across a window's edge is judged only
  within the window, except the latch-up rule, whose taps within 30 um are added. The other
  rules with a longer reach (GATE.AUX.2, ACTIVE.AUX.3, M8.W.5 and M9.W.5) judge a gate, an
  active shape or a strap's width on its own, which a cut at the margin leaves as it is.
- The deck was not run whole and hierarchical to the end, because it did not finish (see
  Diagnostic). One window of 44 um was run both ways to compare time only, not markers.
- The latch-up windows were not shown to fail with the taps left out; the run found no
  ACTIVE.LUP.1 marker in any layout. A later case did so on a copy of the compact layout
  (latchup_case.rst), and ``make drc-diagnostic`` itself then ran end to end on the compact
  derivative's recovered layout (power_compact.rst).
- The repair's query was seen to find the 65 nets on release 1.2's base, and its check after
  routing to find none; it was not run on a layout built to fail it in some other way.
