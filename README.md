# Asity-PDEC

Asity-PDEC is the modem's NR downlink-control polar decoder: a CRC-aided successive-cancellation
list decoder of list size 8 with flip retrials, for code lengths up to 512 and payloads up to
164 bits with CRC. It takes rate-matched 6-bit LLRs from the demapper on its west edge and
sends a status word and the payload to the DCI parser on its east edge at a latency fixed by the
candidate's parameters. It is built flat in ASAP7 at 900 MHz, and at 1 GHz as a speed grade,
with 20 SRAM macros, at P = 4 f/g units per path.

Three revisions ship in the same outline with the same pins. The base revision `asity_pdec` is
the layout of the RTL in the outline and with the pins of the first tapeout. The ECO revision
`asity_pdec_eco` is a scripted ECO on the base's routed database for the next stepping's hold
and transition rules. The speed grade `asity_pdec_1g` is the ECO revision at a 1 GHz decoder
clock, made by a script that swaps LVT cells on its slowest paths for their SLVT twins in place,
so it drops into the same place on the chip.

The compact derivative `asity_pdec_compact` is a new layout of the same synthesized netlist for
the next chip, in 85% of the released outline (192.9 x 120.4 um) with the same ports on the same
edges in the same order, built to the ECO revision's rules. Its own clock plan leads the SRAMs
ahead of the registers that write them and stitches the scan chains by clock leaf, which takes
its hold buffers from the base's 9,628 to a few hundred (783; runs/hold_p4.rst,
runs/compact_p4.rst). It has not taped out, so it is where the block's power is recovered: a
stage after its final route swaps 83.7% of its standard cells to their RVT twins in place, for
10.43 mW of logic power and 0.254 mW of leakage at SS on the workload against its goals of 10.5
and 0.42 mW (runs/power_compact.rst, runs/rtl_repair.rst). It carries 1,344 spare cells in 56
clusters, and a metal-only ECO stage (`make metal-eco CASE=name`) turns an RTL patch into a fix
wired from those spares, with every cell left in place and only the changed nets rerouted
(runs/spares_compact.rst).

![routed layout of the base, cells coloured by unit](runs/final_p4.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, the review
of the plan is doc/design_review.rst, the test plan is doc/verification.rst and the notes for
chip integration are doc/integration.rst. The last change to the RTL's logic is commit 8512e53
(doc/plan.rst, RTL freeze).

**Release 1.8.** This is release 1.8 of all four designs, and each gives SIGNOFF PASS in four
modes. It repairs two
faults of the RTL, seen at the ports on both values of P, and lays every shipped design out
again from the repaired RTL (runs/rtl_repair.rst):

- a shortened candidate with E = K decoded right after a punctured one took leaf 0 as frozen
  and failed its CRC, because the frozen set's query rules followed the launch by two cycles,
- after an expected last beat without `llr_last`, a first beat offered in the next cycle was
  taken while the protocol error's status waited, and its own status could leave first.

The testbench has a test for each, which fails on the RTL before the repair and passes after it.
The base keeps the first tapeout's pins, now read from a list (flow/pins.txt), so every revision
drops into the same place on the chip as release 1.7. Its cells, wires and timing are those of a
new layout, and every figure below is new. The new netlist showed four faults of the flow, which
are mended: the pin repair's route could stop on a pin that held wiring shuts in, the tree
builder could leave the decoder clock's root buffer far from its pin, the compact's hold repair
could leave a delay cell on a long wire that only extraction showed over the slew limit, and the
compact's power recovery could not give back any cell with a bus index in its name.

Its figures come from commit d2fd9fc: `make signoff SIGNOFF_FLAGS=--release` on a fresh clone
of it, with an empty build folder and an empty HOME, rebuilt the base to GDS and repaired it, the
ECO revision from the repaired base, the speed grade from the repaired ECO revision and the
compact derivative from the base's synthesized netlist through its spare cells and power
recovery, passed every own check of all four, and judged each against the release bars in 115
minutes on 8 threads: `SIGNOFF PASS asity_pdec: 30 passed`, `SIGNOFF PASS asity_pdec_eco: 30
passed` and `SIGNOFF PASS asity_pdec_1g: 30 passed`. The compact derivative failed there only
its record check (`logic_power_mw: 10.434, recorded as 10.224`), since the renewal of
runs/signoff.csv before the run had left out the goals group, which gives that figure. In the
same clone, the sign-off with `--only bench,placement,power,goals --record` renewed it (commit
e55b128), and `signoff run signoff/asity_pdec_compact.toml -D compact=build/flow/compact
--release` on the same build then gave `SIGNOFF PASS asity_pdec_compact: 30 passed`, with the
figures of the first run. `.ci/run` on a fresh clone of d2fd9fc with an empty HOME passed in 17
minutes. Commits after d2fd9fc change documents, pictures and the sign-off record only. The
whole-die DRC diagnostic then ran on that clone's four GDS files with the scripts of commit
33b3dbe, which equal d2fd9fc's, and found no marker beyond the stock classes
(runs/rtl_repair.rst).

The metal-only ECO stage's cases (tests/cases/retry_short.patch and the others) are changes to
release 1.7's compact, which this release does not need. They stay in the tree, outside `make
signoff` and CI, and ran at commit 1da09f0 on release 1.7's layout (`SIGNOFF PASS retry_short: 30
passed`, runs/spares_compact.rst); they were not run on release 1.8's. The patch search's unit
test, which reads no layout, stays in CI.

Release 1.7 (commit ed202d2) gave the compact derivative its spare cells and the project the
metal-only ECO stage, with figures from the clean checkout of commit 1da09f0.

Release 1.6 (commit 2cb3c17) routed only the nets that the ECO revision changes and held every
other net's wiring (runs/eco_held_p4.rst), with figures from the clean checkout of the same
commit.

Release 1.5 (commit 21c66c1) added the scan test's stuck-at capture and at-speed capture modes
to every design, their constraints, protocol and hand-off views (runs/test_modes.rst), with
figures from the clean checkout of commit 6d89ff8.

Release 1.4 (commit 61f896b) recovered the compact derivative's power to its locked goals by an
in-place swap to RVT after its final route (runs/power_compact.rst), and added the hand-off
views of the shift mode and of the functional mode at TT, with figures from the clean checkout
of commit d13650a.

Release 1.3 (commit 338215f) repaired the M1 wires that the router drew across cells' pins in
the base, the ECO revision and the speed grade (eco/pin_repair.tcl, runs/pin_repair_p4.rst),
with figures from the clean checkout of commit 417bc08.

Release 1.2 (commit 91c4368) added the compact derivative, with figures from the clean checkout
of commit 784b8a3.

Release 1.1 (commit 410bac0) shipped the base, the ECO revision and the speed grade, with
figures from the clean checkout of commit 59d2a8d.

Release 1.0 (commit a83a06d) shipped the base and the ECO revision. Its figures came from the
clean checkout of commit 269c06f, which is the base revision of the first tapeout (doc/plan.rst,
Base revision).

## Targets and results

Figures are the sign-off's and the own checks' from `make signoff SIGNOFF_FLAGS=--release` on
the clean checkout of commit d2fd9fc (release 1.8), which laid out all four designs again from
the repaired RTL. The compact derivative's are those of its recovered layout with its spare
cells. The new layouts, their faults and trials are recorded in runs/rtl_repair.rst. The test
modes' figures by mode and corner in runs/test_modes.rst, and the earlier records in
runs/closing_p4.rst, runs/eco_p4.rst, runs/eco_held_p4.rst, runs/eco_ndr_p4.rst,
runs/grade_p4.rst, runs/compact_p4.rst, runs/pin_repair_p4.rst and runs/spares_compact.rst, are
those of the layouts of earlier releases. Figures that rest on the SRAMs' typical-only views are
estimates.

| target | limit, base | limit, ECO | limit, 1g | asity_pdec | asity_pdec_eco | asity_pdec_1g | limit, compact | asity_pdec_compact |
|---|---|---|---|---|---|---|---|---|
| clk_dec period | 1.111 ns | 1.111 ns | 1.000 ns | 1.111 ns | 1.111 ns | 1.000 ns | 1.111 ns | 1.111 ns |
| setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty, func | 0 ps | 0 ps | 0 ps | +80.6 ps | +79.5 ps | +30.5 ps | 0 ps | +26.0 ps |
| hold at SS / FF, func and shift | 0 ps with 5 ps uncertainty | 0 ps with 10 ps | 0 ps with 10 ps | +32.4 / +14.9 ps | +27.6 / +9.8 ps | +27.6 / +9.8 ps | 0 ps with 10 ps | +54.2 / +16.8 ps |
| setup at SS, capture (10 ns, crossings bound to one decoder period) | 0 ps | 0 ps | 0 ps | +535.2 ps | +535.2 ps | +424.2 ps | 0 ps | +263.7 ps |
| setup at SS, atspeed (functional period) | 0 ps | 0 ps | 0 ps | +80.6 ps | +79.5 ps | +30.5 ps | 0 ps | +26.0 ps |
| hold at SS / FF, capture and atspeed | 0 ps with 5 ps uncertainty | 0 ps with 10 ps | 0 ps with 10 ps | +32.4 / +14.9 ps | +27.6 / +9.8 ps | +27.6 / +9.8 ps | 0 ps with 10 ps | +54.2 / +16.8 ps |
| scan-enable hold at the flops / the clock gate's test enable, capture, FF (own report) | 0 ps | 0 ps | 0 ps | +80.9 / +272.8 ps | +76.1 / +268.0 ps | +76.1 / +268.0 ps | 0 ps | +74.8 / +291.4 ps |
| crossings' hold with both domains pulsing, capture, SS / FF (own report, the skew a chip would need) | not a limit | not a limit | not a limit | 143.0 / 58.0 ps | 138.0 / 52.9 ps | 138.0 / 52.9 ps | not a limit | 197.9 / 106.5 ps |
| data transition, every pin, SS / TT / FF | 180 ps | 120 ps | 120 ps | 165.5 / 107.5 / 89.7 ps | 112.5 / 83.6 / 80.5 ps | 112.5 / 83.6 / 80.5 ps | 120 ps | 112.9 / 78.2 / 65.1 ps |
| clock transition, every clock-tree pin, every mode, SS / TT / FF (own check) | 90 ps | 90 ps | 90 ps | 85.58 / 67.00 / 61.14 ps | 85.58 / 67.39 / 61.48 ps | 85.58 / 67.39 / 61.48 ps | 90 ps | 84.40 / 62.45 / 58.32 ps |
| hold buffers, share of cell area (own check) | none | 10% | 10% | 7.35% | 7.30% | 7.30% | 10% | 0.59% (783 cells, base 9,628) |
| cells changed against the start (own check) | none | under 4% added, removed or moved | reported |  | 857 added, 24 moved, 111 resized, 1.22% | 477 swapped to SLVT in place, none added, removed, moved or resized, 0.00% | none | new layout |
| nets rerouted against the start (sign-off's frozen check) | not limited | not limited | not limited | 33, by the pin repair | 1,926 | 0 | not limited | new layout |
| nets rewired that the ECO did not route (own check) | none | 0 | 0 |  | 0 (1,058 touched, 857 new, 11 released neighbours rewired) | 0 | none | new layout |
| routed wires beside a held net's rule of double spacing (own check) | none | 0 | 0 | 0 over every net, by hand | 0 | 0 | none | 0 over every net, by hand |
| spare cells (own check) | none | none | none | none | none | none | none | 1,344 and 56 tie cells in 56 clusters, 1.91% of the cell area, reach 29.3 um outside the kept-free channels |
| DRC markers beyond the stock classes, whole die (diagnostic, runs/rtl_repair.rst) | 0 | 0 | 0 | 0 of 155,758 | 0 of 157,283 | 0 of 157,283 | 0 | 0 of 142,602 |
| static IR drop per rail at SS, estimate | 3% | 3% | 3% | 1.12% VSS, 1.11% VDD | 1.12% VSS, 1.11% VDD | 1.25% VSS, 1.24% VDD | 3% | 1.41% VSS, 1.36% VDD |
| power on the workload at SS, estimate | none | none | none | 35.2 mW | 35.2 mW | 39.2 mW | none | 34.3 mW |
| logic power (all but the SRAM macros) at SS, estimate | none | none | none | 11.38 mW | 11.41 mW | 12.64 mW | at most 10.5 mW | 10.43 mW |
| leakage of the cells at SS | none | none | none | 0.793 mW | 0.801 mW | 0.832 mW | at most 0.42 mW | 0.254 mW |
| SLVT share (own check) | 28% of cells | 28% | 28% | 0% | 0% | 0.65% (477 of 72,897) | 28% | 0% |
| cells by threshold voltage (own check) | LVT unrestricted | same | same | 100% LVT | 100% LVT | 99.3% LVT, 0.7% SLVT | same | 83.7% RVT (58,320), 16.3% LVT, spares LVT |
| starting utilisation | 46% | 46% | 46% | 46.2% at the floorplan, 54.9% routed | same outline | same outline | 46% (requirements) | 53.0% at the floorplan (53.8% with the spares), 62.9% routed (open, see below) |
| die | 27,250 to 27,400 um2 | same | same | 207.8 x 131.5 um, 27,330 um2 | same | same | at most 23,250 um2 (85% of 27,330 is 23,230.5) | 192.9 x 120.4 um, 23,228 um2 |
| attempt length at N 512, K 164 | 3,400 cycles at P = 4 | same | same | 3,212 cycles (bench test=workload) | same RTL | same RTL | same | same RTL |
| cells | about 48,000 |  |  | 51,783 after synthesis, 72,040 routed | 72,897 routed | 72,897 routed |  | 69,648 routed, 1,400 of them spare and tie cells |
| mutants caught, all / control | 26 of 30 / 14 of 20 | same | same | 28 / 17 | 28 / 17 | 28 / 17 | same | 28 / 17 |

The speed grade's SRAM power is the specification's scaled by 1000/900 (1.34 and 1.12 mW), as
its limits state. Its port budgets keep their picoseconds.

## Closed and open

Closed, in the clean-checkout run of d2fd9fc (Release 1.8, above):
- specification, reference model (checked against an independent NR encoder chain), full RTL
  and the self-checking testbench: 12 runs pass, with the tests of both RTL repairs, coverage
  passes, mutants 28 of 30 and 17 of 20 caught,
- the base revision: synthesis, scan (16 chains), clock trees with each root below its pin, a
  scan-enable tree built after the last hold repair, routing on M1 to M7, the pin repair, GDS,
  and every sign-off check (equivalence, the RTL match, gate-level simulation, crossings, timing
  in all four modes at every corner, electrical, clocks, DRC, LVS, grid, IR drop, power,
  placement, routing, macros, and the frozen check of the repair against the final stage's DEF:
  netlist, cells and fill, clock tree, ports, pins, pin order, outline and the layers V7 to M9
  unchanged, 33 nets rerouted), with the first tapeout's pins and outline,
- the ECO revision: the same checks, the frozen check against the repaired base's DEF (1,926
  nets rerouted), our own check that every rewired net is one that the ECO routed (none of the
  untouched nets moved), and equivalence of its netlist to the base's netlist and to the RTL,
- the speed grade: the same checks at 1 GHz, the frozen check against the repaired ECO
  revision's DEF, and equivalence of its netlist to the ECO revision's netlist and to the RTL,
- the compact derivative: its floorplan plan reviewed (doc/design_review.rst, C1 to C8), a new
  layout in 23,228 um2 to the ECO revision's rules, the same sign-off checks (its record in the
  second judgement, above), the frozen check
  of ports and pin order against the base's final DEF, the locked area goal, both locked power
  goals after the power recovery (10.43 of 10.5 mW of logic, 0.254 of 0.42 mW of leakage),
  and equivalence of its recovered netlist to the synthesized netlist and to the RTL,
- the compact derivative's spare cells: 1,344 spares and 56 tie cells in 56 clusters, tied,
  open, off the chains and the trees and out of the kept-free channels by our spare check
  (which fails on a tied spare output), and counted by the equivalence, scan, four-state,
  threshold-voltage, test-mode and power reports,
- the held nets' rule spacing: no routed wire beside a held clock root net closer than its rule
  in the ECO revision and the speed grade, by our check (make eco-check-ndr, grade-check-ndr),
  which fails on a wire added on the next track,
- the test modes of all four: stuck-at capture and at-speed capture constrained and timed by
  the sign-off at SS, TT and FF beside the functional and shift modes, the scan-enable and
  gating figures and the crossings' hold with both domains pulsing by our own report, and the
  test protocol in the specification and the integration notes (doc/design_review.rst, T1 to
  T4),
- the own checks of all four: scan shift through every chain and a four-state run on the
  team's simulator, clock-pin slew in every mode at SS, TT and FF, SLVT share and cells by
  threshold voltage, hold-buffer share, the hand-off views (nine timing models each) read back
  against the layout and the flat block in each mode and corner, the change counts of the ECO
  revision and the speed grade, and for the base and the compact derivative the utilisation,
  the floorplan check and the integration notes' tables, which give the first tapeout's pins,
- each own check failing on its bad input: `make check-fails` on the working build of the same
  layouts, and the compact power table's case, which reads the table of the compact's sign-off,
  in the release clone.

Closed on the GDS files of the same clean-checkout run, with the scripts of commit 33b3dbe
(equal to d2fd9fc's):
- the whole-die DRC diagnostic (`make drc-diagnostic`, runs/rtl_repair.rst): every rule of the
  deck over every window of all four layouts, no marker beyond the classes that stock blocks
  break.

Not run on release 1.8's layouts: the metal-only ECO stage's cases, which ran on release 1.7's
compact at commit 1da09f0 (above).

Open, in signoff/pending:
- the compact derivative starts at 53.0% utilisation, or 53.8% with its spare cells counted
  (they take 0.77% of the core), against the requirements' 46%, which 85% of the released
  outline cannot hold (46% would need a core of 25,989 um2, more than its whole die). Its locked
  limits carry no utilisation, so the sign-off passes; the requirement is not met.


Known weaknesses, listed in the documents: mutants 20, 23, 95 and 100 change no output and
mutant 104 only a cycle that the specification leaves free (doc/verification.rst, Mutant
check); the sign-off's rtl check rests a few sorter compare points on random cycles; the bench
allows 12 runs, so the tests of the two RTL repairs are steps added to the errors and
back-to-back runs, which the bench runs at P = 4 only, and the first-beat check ends at the
predicted cycle of the waiting status, not the seen one (doc/verification.rst); power and IR
drop rest on the specification's macro figures, and our own power estimate runs the workload in
four states, where the SRAMs' read data stay X and carry no toggles (runs/power_compact.rst);
the hand-off Liberty views have no test mode's view at TT, and each revision's SS, TT and FF
SPEF files are one extraction under three names, since the kit has one RC model; the
simulator's two-state build holds the kit's set-reset flop at 0 through reset, so the netlist's
workload runs only in four states (tools/README.rst, Power estimate); the test protocol's rules
(one clock domain pulses in each capture, `clk_reg` is held in at-speed test, and `scan_en`
changes no earlier than `clk_dec`'s mean arrival) are conditions on the tester and the chip that
no check of the block can see, the crossings' hold is not checked in the test modes (52.9 ps
of both-pulsing hold at FF in the ECO revision and speed grade is the margin if the first rule
were broken), the register domain has no at-speed test, no test patterns or fault coverage are
produced, and the SRAM arrays have no memory test (doc/integration.rst, Scan); the ECO
revision's route holds the wiring of every net that it does not change, but their parasitics
still move: in the working build of release 1.8, 10,268 of its 72,838 unrouted nets changed
their total capacitance by more than 1% against the base's extraction (`make eco-parasitics`,
worst net13848 +64.3%, 0.29 to 0.47 fF), almost all because a new or rerouted wire now runs
beside them or an old one has gone. Our rule spacing check compares a ruled net's wires but not
its via pads, and does not judge a ruled net that the route step released; the sign-off holds
nets with a rule to the LEF's spacing (runs/eco_ndr_p4.rst). In one layout session, a second
read of parasitics leaves the shift and slew scenes on the first extraction, so the ECO stage's
later rounds and the pin repair's after figures read shift and slew on the first one; the
sign-off, and the metal-only ECO stage, which times each round in a session of its own, are not
affected. The failing cases of the ECO route and rule-spacing checks name nets of the shipped
ECO layout, so each new layout of the base needs new ones (runs/rtl_repair.rst). The compact's
second slew repair judges nets on the global routes with 20% in hand, which one net needed and
which the extraction can still exceed, and the power recovery checks the extracted result and
stops on a miss (runs/rtl_repair.rst). The metal-only ECO stage's patch search rests on random
patterns, with the case's equivalence proof as the check of it, and does no timing, so a fix on
a path with less slack than a spare gate cannot be made in metal (`retry_always`), its slew
buffers are chosen by distance, its inverter-pair fallback was not reached, and the case
configuration copies the compact's port, macro, scan, power and crossing entries, which must
change with them (runs/spares_compact.rst). The whole-die DRC run is our diagnostic, not the
sign-off's, and it runs the deck flat on windows with a 2 um margin, so a rule that reaches
further than that across a window's edge (other than the latch-up rule, whose taps are added)
is judged only within it, and the latch-up rule flags a window only when no tap lies within
30 um of any part of it (runs/latchup_case.rst). The compact derivative's margins are those of
one placement (runs/compact_p4.rst), and its power recovery spends all but 20 ps of its setup at
SS by its own timer (+26.0 ps by the sign-off), so a new placement must run the recovery
again.

The design is one flat level, so flat timing across levels and the split of the IR-drop
limit between levels do not apply.

## Running

The test command, which CI runs:

    make ci

It runs the model's tests, checks that generated files are current, runs the sign-off's
function checks (lock, design, bench, coverage, mutants), builds the base and the compact
derivative through placement, checks both placements against their floorplan and scan targets
(and that each check fails on a bad placement, and that the base's floorplan stops on a
netlist that moves the starting utilisation), runs the early sign-off on both placed DEFs and
proves the base's placed netlist equal to the RTL.

`make signoff` rebuilds everything from a clean checkout: the base to GDS with its pin repair,
its own checks and whole sign-off, then the ECO revision from the base's repaired database, the
speed grade from the ECO revision's and the compact derivative from the base's synthesized
netlist, each with its own checks and whole sign-off. `make signoff SIGNOFF_FLAGS=--release`
judges each against the release bars. `make final` stops at the base's layout before the repair.
`make check-fails` shows each own check failing on its bad input. `make metal-eco CASE=name`
makes a metal-only fix of the shipped compact from tests/cases/name.patch in build/metal/name/,
`make metal-signoff CASE=name` runs that case's own sign-off, and `make metal-tests` runs the
stage's tests and the passing case (`retry_short`) through its sign-off; none is part of `make
signoff`, and the cases last ran on release 1.7's compact. `make drc-diagnostic` runs
every rule of the kit's DRC deck over the whole die of the shipped layouts that DRC_LAYOUTS
names (all four by default) and is not part of `make signoff`; it reads finished GDS files and
took 27 to 31 minutes per layout on release 1.8's layouts with DRC_JOBS=7, two layouts at once on 15 cores. `make drc-diagnostic-latchup-case`
runs the latch-up case. `make compact-power-breakdown` sorts the compact's sign-off power table
by group, unit, cell type and threshold voltage, and `make compact-power-estimate CORNER=tt`
gives our own estimate of it at a corner. `make eco-check-routes` and `make eco-parasitics` compare the ECO revision's wiring and the
capacitance of the nets that it did not route with the base's. `make test-mode-timing` (and `eco-`, `grade-` and
`compact-test-mode-timing`) reports the capture mode's scan-enable and gating slack and the
crossings' hold with both domains pulsing. `make handoff` (with `REVISION=eco`, `REVISION=1g` or
`REVISION=compact` for the others) writes GDS, LEF, Liberty views of the functional mode at SS,
TT and FF and of the shift, capture and at-speed modes at SS and FF, netlist, SPEF and the SDC of
all four modes under
build/handoff/. The kit has one RC model, so the SS, TT and FF SPEF files are one extraction of
the layout under three names.
Builds go to build/, which may be a link to a cache folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and Verilator,
Yosys, OpenROAD, KLayout and ImageMagick (pictures only). Synthesis, placement and routing,
simulation and equivalence run on the team's tools, described with their versions and steps in
tools/README.rst. The model needs Python 3 with the packages in model/requirements.txt.
