Runs
====

Each row is one run of the flow on the full design, at the stage named. Runs that decided
something have a record of their own beside this file. Timing is the flow's own report at
the slow corner in the functional mode (hold at both corners), with ideal clocks until the
clock tree is built, placement parasitics after it, global routes at global routing and
extraction at the end. The sign-off figures of each whole run are in signoff_p4.rst and
runs/signoff.csv. Area is that of the standard cells and taps without the 4,916 um2 of
macros.

==================== ============== ========== ======== =========== ========== ===== ==============
run                  stage          WNS (ps)   TNS (ps) hold (ps)   overflow   DRC   area (um2)
==================== ============== ========== ======== =========== ========== ===== ==============
synth_p4             synthesis      met        0        not timed   not run    n/a   7,031
synth_p8             synthesis      met        0        not timed   not run    n/a   8,210
floorplan_overlap    floorplan      failed     failed   failed      not run    n/a   n/a
place_p8             placement      +116.4     0        -12.2       not run    n/a   10,044
place_p4             placement      +122.4     0        -12.4       not run    n/a   8,428
cts_p4 leaf hang     clock tree     +9.5       0        -299.2      not run    n/a   not kept
cts_p4               clock tree     +116.3     0        +10.0       not run    n/a   not kept
route_p4 run 1       final          +175.4     0        -16.2       0          12    not kept
route_p4 run 2       final          +93.2      0        +10.4       0          1     9,402
route_p4 run 3       clock tree     +109.8     0        +10.0       not run    n/a   9,122
route_p4 run 3       global route   +87.9      0        +20.0       0          n/a   9,419
route_p4 run 3       final          +63.3      0        +16.6       0          1     9,494
route_p4 run 4       clock tree     +102.6     0        +9.9        not run    n/a   9,176
route_p4 run 4       global route   +84.0      0        +20.0       0          n/a   9,500
route_p4 run 4       final          +48.2      0        +15.8       0          0     9,591
route_p4 run 5       final          +41.8      0        +15.8       0          0     9,597
signoff clean        sign-off       +58.4      0        +15.9       0          0     9,597
scan_enable          final          +47.8      0        +15.5       0          0     9,620
power_grid           final          +44.7      0        +13.8       0          0     9,562
closing run 1        final          +79.9      0        +14.1       not kept   0     not kept
closing run 2        final          +81.2      0        +14.0       not kept   1     not kept
closing run 2        sign-off       +98.6      0        +13.7       not kept   1     8,938
closing run 3        final          +99.8      0        +12.9       not kept   0     9,129
closing run 4        final          +91.1      0        +14.3       not kept   1     not kept
closing run 5        final          +88.8      0        +15.0       1          0     9,178
closing run 5        sign-off       +101.9     0        +14.8       1          0     9,042
eco a9ca7d2          sign-off       +59.2      0        +10.8       not kept   0     not kept
eco closing          ECO            +88.7      0        +10.0       3          0     9,224
eco closing          sign-off       +102.5     0        +9.8        3          0     9,087
grade 1 GHz start    ECO database   -22.4      -230.0   +10.0       not run    n/a   9,224
grade 1 GHz          swap           +25.0      0        +10.0       not run    n/a   9,224
grade 1 GHz          sign-off       +31.8      0        +9.8        not run    0     9,087
release 1.1 clean    sign-off       +31.8      0        +9.8        not run    0     9,087
compact O1           global route   +106.4     0        +20.0       0          n/a   9,770
compact O1           final          +102.1     0        +10.3       0          0     9,804
compact probe        global route   +28.5      0        +19.7       0          n/a   9,626
compact O2           global route   +101.0     0        +20.0       0          n/a   not kept
compact O3           global route   +90.8      0        +10.3       0          n/a   not kept
compact O3           final          +92.2      0        +9.9        0          0     9,019
compact O3           sign-off       +105.7     0        +9.4        0          0     8,892
compact O4           global route   +74.8      0        +10.6       0          n/a   not kept
compact O4           final          +74.6      0        +8.6        0          0     not kept
compact O4           sign-off       +99.4      0        +8.1        0          1     8,901
compact O5           final          +78.3      0        +9.4        0          0     9,028
compact O5           sign-off       +99.0      0        +8.9        0          0     8,901
release 1.2 clean    sign-off       +99.0      0        +8.9        0          0     8,901
pin repair base      repair         +88.7      0        +15.0       not run    0     9,178
pin repair ECO       repair         +89.0      0        +10.0       not run    0     9,224
pin repair 1 GHz     repair         +25.0      0        +10.0       not run    0     9,224
release 1.3 base     sign-off       +101.9     0        +14.8       not run    0     9,042
release 1.3 ECO      sign-off       +102.4     0        +9.8        not run    0     9,087
release 1.3 1 GHz    sign-off       +31.8      0        +9.8        not run    0     9,087
compact RVT 1        power recovery +8.0       0        +17.0       not run    n/a   failed
compact RVT 2        power recovery +20.2      0        +17.0       not run    n/a   9,028
compact RVT 2        sign-off       +23.2      0        +16.4       not run    0     8,901
compact no guard     power recovery +0.1       0        +17.0       not run    n/a   9,028
compact no guard     sign-off       +3.0       0        +16.4       not run    n/a   8,901
release 1.4 base     sign-off       +101.9     0        +14.8       not run    0     9,042
release 1.4 ECO      sign-off       +102.4     0        +9.8        not run    0     9,087
release 1.4 1 GHz    sign-off       +31.8      0        +9.8        not run    0     9,087
release 1.4 compact  sign-off       +23.2      0        +16.4       not run    0     8,901
test modes 1 base    timing         +101.9     0        -4.2        not run    n/a   9,042
test modes 1 compact timing         +23.2      0        -0.1        not run    n/a   8,901
test modes 2 base    timing         +101.9     0        +14.8       not run    n/a   9,042
test modes 2 ECO     timing         +102.4     0        +9.8        not run    n/a   9,087
test modes 2 1 GHz   timing         +31.8      0        +9.8        not run    n/a   9,087
test modes 2 compact timing         +23.2      0        +16.4       not run    n/a   8,901
held ECO 1           ECO            +88.9      0        +9.7        not kept   0     9,224
held ECO clocks      ECO            +85.9      0        +8.2        not kept   0     not kept
held ECO 2           ECO            +88.9      0        +9.7        not kept   0     9,224
held ECO 2           sign-off       +103.4     0        +9.4        not kept   0     9,087
held 1 GHz           swap           +25.0      0        +9.7        not run    0     9,224
held 1 GHz           sign-off       +31.6      0        +9.4        not run    0     9,087
release 1.6 ECO      sign-off       +103.4     0        +9.4        not kept   0     9,087
release 1.6 1 GHz    sign-off       +31.6      0        +9.4        not run    0     9,087
ECO rule spacing     sign-off       +103.5     0        +9.7        not kept   0     9,087
1 GHz rule spacing   sign-off       +31.7      0        +9.7        not run    0     9,087
compact spares       sign-off       +22.2      0        +17.0       not kept   0     9,057
retry_short          metal ECO      +19.0      0        +17.0       not run    0     9,057
retry_always         metal ECO      -31.0      failed   +3.2        not run    0     9,057
release 1.7 base     sign-off       +101.9     0        +14.8       not run    0     9,042
release 1.7 ECO      sign-off       +103.5     0        +9.7        not kept   0     9,087
release 1.7 1 GHz    sign-off       +31.7      0        +9.7        not run    0     9,087
release 1.7 compact  sign-off       +22.2      0        +17.0       not run    0     9,057
rtl repair 1 base    sign-off       +84.1      0        +15.2       3          0     9,075
rtl repair 2 compact power recovery +20.1      0        +14.8       not run    n/a   failed
compact slew 30%     power recovery +18.7      0        +16.5       not run    n/a   failed
compact slew 20%     power recovery +20.0      0        +14.8       not run    n/a   failed
compact names        power recovery +20.0      0        +11.4       not run    n/a   9,146
compact registers    power recovery +20.0      0        +17.4       not run    n/a   9,146
release 1.8 base     sign-off       +80.6      0        +14.9       not run    0     9,153
release 1.8 ECO      sign-off       +79.5      0        +9.8        not kept   0     9,218
release 1.8 1 GHz    sign-off       +30.5      0        +9.8        not run    0     9,218
release 1.8 compact  sign-off       +26.0      0        +16.8       not run    0     9,146
==================== ============== ========== ======== =========== ========== ===== ==============

The area of the sign-off rows is the sign-off's cell area, without taps. The ECO rows give the
hold slack with the ECO revision's 10 ps of uncertainty, and the speed-grade rows time the
decoder clock at 1.0 ns. The ECO's overflow is that of its incremental global route before
the router rerouted the nets around it (3), and the speed grade routes nothing. The compact
rows time the derivative under the ECO revision's rules, its overflow is that of the final
congestion report, and the probe is a smaller outline that was taken to global route only.
The test-mode rows are the sign-off's timing and crossing groups alone (``--only``) on the
release 1.4 layouts in all four modes, with the worst slack over every mode and corner, and the
area of release 1.4's sign-off. The rows of release 1.8's repair are those of
runs/rtl_repair.rst: the first is the sign-off of the first new layout, whose pins the pin
placer had moved, and the power recovery rows give the compact's own timer at the end of that
stage (setup at SS, hold at FF) on the trials of its slew repair and give-back.

Records:

- synth_p.rst: synthesis at P = 8 and P = 4, and the choice of P = 4
- floorplan_overlap.rst: macros of one path row overlapped
- place_p8.rst: first placement with scan, and the derived floorplan sizes
- cts_p4.rst: the SRAM clock pins, from a leaf of the tree to a buffer of their own
- route_p4.rst: macro spacing at the router, the clock root's slew, hold at the SRAM pins
- signoff_p4.rst: the whole sign-offs of runs 2, 3 and 4, their failures and fixes, and
  the scan enable fix of run 5
- scan_enable.rst: the scan-enable tree built by location after the last hold repair
- power_grid.rst: the SRAM views' power and the grid derived from the specification's macro
  figures
- breakdown_p4.rst: the cells of each stage by class, and the hold-buffer share
- closing_p4.rst: closing the base to SIGNOFF PASS, class by class, with the worst paths of
  each mode and corner, the room left for the ECO and the pictures. Closing run 1 frees the
  delay cells for hold repair, run 2 adds the SRAM clock relays, run 3 brings in the
  scan-enable tree, the power grid and a site of padding beside HB4xp67, run 4 gives the
  delay cells to hold repair alone, and run 5 leaves HB4xp67 out
- eco_measure_p4.rst: the a9ca7d2 base timed under the ECO revision's rules
- eco_p4.rst: the ECO runs on the a9ca7d2 base and on the closing base
- grade_p4.rst: the 1 GHz speed grade, its failing paths by class, the swaps, and the
  router's rerouting of untouched nets in the ECO
- hold_p4.rst: the base's hold-critical paths by unit and cause under the ECO rules, and the
  compact derivative's clock plan judged on the base's and the compact's placements
- compact_p4.rst: the compact derivative's outlines and runs O1 to O5, its power grid and
  bumps, a smaller probe outline that shows what limits it, the V0 enclosure markers of the
  router's M1 jogs, and its sign-off
- rtl_repair.rst: the RTL repair of release 1.8, its tests, the first new layout whose pins
  moved, the four faults of the flow that the new netlist showed, the release run, and every
  rule of the DRC deck over the whole die of release 1.8's four layouts
- pin_repair_p4.rst: every rule of the DRC deck over the whole die of release 1.2's and 1.3's
  layouts before and after the pin repair, the cause of the V0 enclosure markers, the repair, the nets
  it rerouted, the timing before and after, and the sign-off's further DRC draws
- power_compact.rst: the compact derivative's power by group, unit, cell type and threshold
  voltage before and after its power recovery, at SS by the sign-off and at SS and TT by our
  estimate, the recovery stage's runs, the guard band's cost, the timing and drop before and
  after, and the whole-die DRC diagnostic of the recovered layout
- latchup_case.rst: the DRC diagnostic's latch-up rule shown firing on a copy of the compact
  layout without the taps of one corner, and silent on the layout itself
- test_modes.rst: the four shipped layouts timed in the capture and at-speed modes, the first
  capture constraints' scan-enable hold misses and their fix, the sign-off's slack by mode and
  corner, the scan-enable, gating and both-pulsing crossing figures, clock-pin slew in every
  mode and the new hand-off views
- eco_held_p4.rst: the ECO stage's route with every untouched net's wiring held, the worst
  slew pin's cause and the respacing of the new wires beside it, the nets rerouted by class,
  the unrouted nets' parasitics against the base's, and the ECO revision's and the speed
  grade's sign-off against release 1.5's
- eco_ndr_p4.rst: the held-route step's spacing pass for held nets with a rule of their own,
  what was tried, the check's counts on every layout, and the ECO revision's and the speed
  grade's sign-off against release 1.6's
- spares_compact.rst: the compact derivative with its spare cells against release 1.6, and the
  metal-only ECO stage on three RTL patches: the passing case, the shortage and the first
  candidate that cannot close in metal

final_p4.png is the layout picture of the closing layout (run 5), and congestion_p4.png its
congestion map (closing_p4.rst, Pictures). place_p8.png shows the first placement.
final_compact.png and congestion_compact.png show the compact derivative's O5 the same way.

The row "signoff clean" is the sign-off's own figures from ``make signoff`` on a fresh
clone of 00f45e4 (signoff_p4.rst, Clean checkout); it rebuilt the layout of run 5. The row
"release 1.1 clean" is the speed grade's sign-off in ``make signoff`` on a fresh clone of
59d2a8d (grade_p4.rst, Clean checkout), which also rebuilt the base and the ECO revision to the
figures of their closing rows. The row "release 1.2 clean" is the compact derivative's sign-off in
``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of 784b8a3, which also rebuilt the
base, the ECO revision and the speed grade to the figures of their closing rows and gave all
four SIGNOFF PASS against the release bars. The "pin repair" rows are the repair stage's own
report after rerouting (the base, ECO and speed grade at their own rules), with the router's
violations left in the DRC column, and the "release 1.3" rows are the base's, the ECO
revision's and the speed grade's sign-off in ``make signoff SIGNOFF_FLAGS=--release`` on a
fresh clone of 417bc08. The "compact RVT" rows are the compact derivative's power recovery stage
on the layout of O5 (own timing at SS, hold at FF): the first stopped after eight rounds with
13 ends under its 20 ps guard band, the second is the shipped one, and "compact no guard" is
one run without the guard band that measured its cost (power_compact.rst). Their area is that
of O5, since the swaps keep every footprint. The sign-off rows of the no-guard run ran only
the power and slack groups. The "release 1.4" rows are the four designs' sign-off in ``make signoff
SIGNOFF_FLAGS=--release`` on a fresh clone of d13650a, which rebuilt the compact derivative's
recovered layout byte for byte.

The "held" rows are release 1.6's ECO stage on the repaired base of release 1.5, with its own
timing after extraction (hold at FF). Run 1 routed with every untouched net held, "held ECO
clocks" also respaced the new wires beside held clock nets and released 15,329 neighbours, and
run 2 respaced only the new wires beside held nets over the slew aim and is the shipped one
(eco_held_p4.rst). The speed grade was rebuilt from run 2. The "release 1.6" rows are
the ECO revision's and the speed grade's sign-off in ``make signoff SIGNOFF_FLAGS=--release`` on a
fresh clone of 2cb3c17, which rebuilt both to the layouts of the "held" rows byte for byte.

The "rule spacing" rows are the ECO revision and the speed grade rebuilt with the held-route
step's spacing pass, by the sign-off on the working build (eco_ndr_p4.rst). "compact spares" is
the compact derivative with its spare cells, by its sign-off on the working build, and the
"retry" rows are the metal-only ECO stage's own final timing of two cases on that layout (hold
at FF in the shift mode): ``retry_short`` passes, ``retry_always`` stops on its setup miss and 15
slow data pins (spares_compact.rst). The area of the metal ECO rows is the compact's, since the
stage changes no cell.

The "release 1.7" rows are the four designs' sign-off in ``make signoff SIGNOFF_FLAGS=--release``
on a fresh clone of 1da09f0, which rebuilt the base to release 1.6's layout and the other three to
the layouts of the "rule spacing" and "compact spares" rows byte for byte.
