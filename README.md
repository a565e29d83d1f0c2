# Asity-PDEC

Asity-PDEC is the modem's NR downlink-control polar decoder: a CRC-aided successive-cancellation
list decoder of list size 8 with flip retrials, for code lengths up to 512 and payloads up to
164 bits with CRC. It takes rate-matched 6-bit LLRs from the demapper on its west edge and
sends a status word and the payload to the DCI parser on its east edge at a latency fixed by the
candidate's parameters. It is built flat in ASAP7 at 900 MHz, and at 1 GHz as a speed grade,
with 20 SRAM macros, at P = 4 f/g units per path.

Three revisions ship in the same outline with the same pins. The base revision `asity_pdec` is
the first tapeout. The ECO revision `asity_pdec_eco` is a scripted ECO on the base's routed
database for the next stepping's hold and transition rules. The speed grade `asity_pdec_1g` is
the ECO revision at a 1 GHz decoder clock, made by a script that swaps LVT cells on its slowest
paths for their SLVT twins in place, so it drops into the same place on the chip.

The compact derivative `asity_pdec_compact` is a new layout of the same synthesized netlist for
the next chip, in 85% of the released outline (192.9 x 120.4 um) with the same ports on the same
edges in the same order, built to the ECO revision's rules. Its own clock plan leads the SRAMs
ahead of the registers that write them and stitches the scan chains by clock leaf, which takes
its hold buffers from the base's 9,525 to a few hundred (653 in release 1.7; runs/hold_p4.rst,
runs/compact_p4.rst). It has not taped out, so it is where the block's power is recovered: a
stage after its final route swaps 85.9% of its standard cells to their RVT twins in place, for
10.17 mW of logic power and 0.241 mW of leakage at SS on the workload against its goals of 10.5
and 0.42 mW (runs/power_compact.rst). It carries 1,344 spare cells in 56 clusters, and a metal-only ECO
stage (`make metal-eco CASE=name`) turns an RTL patch into a fix wired from those spares, with
every cell left in place and only the changed nets rerouted (runs/spares_compact.rst).

![routed layout of the base, cells coloured by unit](runs/final_p4.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, the review
of the plan is doc/design_review.rst, the test plan is doc/verification.rst and the notes for
chip integration are doc/integration.rst. The RTL is frozen at commit 6b408d6 (doc/plan.rst,
RTL freeze).

**Release 1.7.** This is release 1.7 of all four designs, and each gives SIGNOFF PASS in four
modes. Its figures come from commit 1da09f0: `make signoff SIGNOFF_FLAGS=--release` on a fresh
clone of it, with an empty build folder and an empty HOME, rebuilt the base to GDS and repaired
it, the ECO revision from the repaired base, the speed grade from the repaired ECO revision and
the compact derivative from the base's synthesized netlist through its spare cells and power
recovery, passed every own check of all four, and judged each against the release bars:
`SIGNOFF PASS asity_pdec: 30 passed`, `SIGNOFF PASS asity_pdec_eco: 30 passed`,
`SIGNOFF PASS asity_pdec_1g: 30 passed` and `SIGNOFF PASS asity_pdec_compact: 30 passed`, in
91 minutes on 8 threads. The base's layout equals release 1.6's byte for byte. In the
same clone, `make metal-tests` (27 minutes) then ran the metal-only ECO stage's tests, which
passed, and the passing case's own sign-off, which failed only its record check, since
runs/signoff.csv had no row for the new case. `make metal-signoff CASE=retry_short
SIGNOFF_FLAGS=--record` in the same clone wrote the rows, which are committed, and `make
metal-signoff CASE=retry_short` then gave `SIGNOFF PASS retry_short: 30 passed`. `.ci/run` on a fresh clone of ed202d2 with an
empty HOME passed in 15 minutes. Release 1.7 is commit ed202d2, which differs from 1da09f0 only
in CI's target list (the vector comparison leaves out the new cases, and the patch search's
unit test joins it), and later commits change documents and the sign-off record only.

Release 1.7 gives the compact derivative spare cells and the project a stage that makes a logic
fix in metal only. The compact has not taped out, so it now carries 1,344 spare cells and 56 tie
cells in 56 clusters (1.93% of its standard-cell area), placed by a stage between placement and
the clock tree with inputs tied, outputs open, none in the channels that the floorplan keeps
free and every logic cell outside them within 26.7 um of each type. `make metal-eco CASE=name`
takes an RTL patch and the compact's shipped database, resynthesises, finds the logic that
differs from the shipped netlist, maps it onto the spares' types, assigns each cell to the
nearest free spare and routes only the changed nets with every other net's wiring held; it
repairs hold and slew on spare buffers and stops on any miss, and on a patch that the spares in
reach cannot take. Its passing case `retry_short` (RETRY bit 3, SHORT, with a new state bit in
the configuration bundle) used 32 spares and rerouted 74 nets, with every cell in its place.
The held-route step that the ECO revision shares now keeps the held clock root nets' rule of
double spacing, so the ECO revision's one new wire beside such a net (release 1.6,
`clknet_0__008594_`) has gone, and the ECO revision and the speed grade were rebuilt
(runs/eco_ndr_p4.rst). No pin moved, and the base and the RTL are unchanged.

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
the clean checkout of commit 1da09f0, which rebuilt the base to release 1.6's layout and the ECO
revision, the speed grade and the compact derivative to the layouts of runs/eco_ndr_p4.rst and
runs/spares_compact.rst byte for byte. The compact derivative's are those of its recovered
layout with its spare cells, with release 1.3's in the record of the recovery
(runs/power_compact.rst). The test modes' figures by mode and corner are in runs/test_modes.rst.
The spares and the metal-only ECO stage are recorded in runs/spares_compact.rst, the held nets'
rule spacing in runs/eco_ndr_p4.rst, the ECO's route in runs/eco_held_p4.rst, and the earlier
records are in
runs/closing_p4.rst, runs/eco_p4.rst, runs/grade_p4.rst, runs/compact_p4.rst and
runs/pin_repair_p4.rst. Figures that rest on the SRAMs' typical-only
views are estimates.

| target | limit, base | limit, ECO | limit, 1g | asity_pdec | asity_pdec_eco | asity_pdec_1g | limit, compact | asity_pdec_compact |
|---|---|---|---|---|---|---|---|---|
| clk_dec period | 1.111 ns | 1.111 ns | 1.000 ns | 1.111 ns | 1.111 ns | 1.000 ns | 1.111 ns | 1.111 ns |
| setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty, func | 0 ps | 0 ps | 0 ps | +101.9 ps | +103.5 ps | +31.7 ps | 0 ps | +22.2 ps |
| hold at SS / FF, func and shift | 0 ps with 5 ps uncertainty | 0 ps with 10 ps | 0 ps with 10 ps | +27.2 / +14.8 ps | +22.2 / +9.7 ps | +22.2 / +9.7 ps | 0 ps with 10 ps | +49.1 / +17.0 ps |
| setup at SS, capture (10 ns, crossings bound to one decoder period) | 0 ps | 0 ps | 0 ps | +494.0 ps | +494.0 ps | +383.0 ps | 0 ps | +210.1 ps |
| setup at SS, atspeed (functional period) | 0 ps | 0 ps | 0 ps | +101.9 ps | +103.5 ps | +31.7 ps | 0 ps | +22.2 ps |
| hold at SS / FF, capture and atspeed | 0 ps with 5 ps uncertainty | 0 ps with 10 ps | 0 ps with 10 ps | +27.2 / +14.8 ps | +22.2 / +9.7 ps | +22.2 / +9.7 ps | 0 ps with 10 ps | +49.1 / +17.0 ps |
| scan-enable hold at the flops / the clock gate's test enable, capture, FF (own report) | 0 ps | 0 ps | 0 ps | +95.6 / +304.0 ps | +90.2 / +298.9 ps | +90.2 / +298.9 ps | 0 ps | +80.6 / +281.4 ps |
| crossings' hold with both domains pulsing, capture, SS / FF (own report, the skew a chip would need) | not a limit | not a limit | not a limit | 146.7 / 63.1 ps | 141.5 / 58.1 ps | 141.5 / 58.1 ps | not a limit | 198.1 / 102.1 ps |
| data transition, every pin, SS / TT / FF | 180 ps | 120 ps | 120 ps | 160.2 / 104.2 / 75.3 ps | 110.6 / 76.3 / 65.6 ps | 110.6 / 76.3 / 65.6 ps | 120 ps | 110.5 / 101.6 / 100.8 ps |
| clock transition, every clock-tree pin, every mode, SS / TT / FF (own check) | 90 ps | 90 ps | 90 ps | 85.83 / 60.34 / 58.34 ps | 85.83 / 60.34 / 58.34 ps | 85.83 / 60.34 / 58.34 ps | 90 ps | 84.47 / 61.92 / 59.62 ps |
| hold buffers, share of cell area (own check) | none | 10% | 10% | 7.21% | 7.17% | 7.17% | 10% | 0.51% (653 cells, base 9,525) |
| cells changed against the start (own check) | none | under 4% added, removed or moved | reported | | 627 added, 1 moved, 6 resized (5 in place), 0.89% | 216 swapped to SLVT in place, none added, removed, moved or resized, 0.00% | none | new layout |
| nets rerouted against the start (sign-off's frozen check) | not limited | not limited | not limited | 65, by the pin repair | 1,301 (18,220 in release 1.5) | 0 | not limited | new layout |
| nets rewired that the ECO did not route (own check) | none | 0 | 0 | | 0 (636 touched, 627 new, 38 released neighbours rewired) | 0 | none | new layout |
| routed wires beside a held net's rule of double spacing (own check) | none | 0 | 0 | 0 over every net, by hand (runs/eco_ndr_p4.rst) | 0 (1 in release 1.6) | 0 (1 in release 1.6) | none | 0 over every net, by hand |
| spare cells (own check) | none | none | none | none | none | none | none | 1,344 and 56 tie cells in 56 clusters, 1.93% of the cell area, reach 26.7 um outside the kept-free channels |
| DRC markers beyond the stock classes, whole die (diagnostic, runs/pin_repair_p4.rst, runs/power_compact.rst) | 0 | 0 | 0 | 0 (3 in release 1.2) | 0 on the release 1.6 layout, not run on release 1.7's | 0 on the release 1.6 layout, not run on release 1.7's | 0 | 0 on the release 1.6 layout, not run on release 1.7's (spares) |
| static IR drop per rail at SS, estimate | 3% | 3% | 3% | 1.24% VSS, 1.13% VDD | 1.24% VSS, 1.13% VDD | 1.37% VSS, 1.25% VDD | 3% | 1.38% VSS, 1.31% VDD |
| power on the workload at SS, estimate | none | none | none | 35.0 mW | 35.0 mW | 38.9 mW | none | 34.0 mW |
| logic power (all but the SRAM macros) at SS, estimate | none | none | none | 11.16 mW | 11.19 mW | 12.36 mW | at most 10.5 mW | 10.17 mW (11.32 in release 1.3) |
| leakage of the cells at SS | none | none | none | 0.779 mW | 0.784 mW | 0.799 mW | at most 0.42 mW | 0.241 mW (0.829 in release 1.3) |
| SLVT share (own check) | 28% of cells | 28% | 28% | 0% | 0% | 0.30% (216 of 71,207) | 28% | 0% |
| cells by threshold voltage (own check) | LVT unrestricted | same | same | 100% LVT | 100% LVT | 99.7% LVT, 0.3% SLVT | same | 85.9% RVT (58,770), 14.1% LVT, spares LVT |
| starting utilisation | 46% | 46% | 46% | 46.0% at the floorplan, 54.3% routed | same outline | same outline | 46% (requirements) | 52.8% at the floorplan (53.6% with the spares), 62.5% routed (open, see below) |
| die | 27,250 to 27,400 um2 | same | same | 207.8 x 131.5 um, 27,330 um2 | same | same | at most 23,250 um2 (85% of 27,330 is 23,230.5) | 192.9 x 120.4 um, 23,228 um2 |
| attempt length at N 512, K 164 | 3,400 cycles at P = 4 | same | same | 3,212 cycles (bench test=workload) | same RTL | same RTL | same | same RTL |
| cells | about 48,000 | | | 51,325 after synthesis, 70,580 routed | 71,207 routed | 71,207 routed | | 68,406 routed, 1,400 of them spare and tie cells |
| mutants caught, all / control | 26 of 30 / 14 of 20 | same | same | 28 / 17 | 28 / 17 | 28 / 17 | same | 28 / 17 |

The speed grade's SRAM power is the specification's scaled by 1000/900 (1.34 and 1.12 mW), as
its limits state. Its port budgets keep their picoseconds.

## Closed and open

Closed, in the clean-checkout run of 1da09f0 (Release 1.7, above):
- specification, reference model (checked against an independent NR encoder chain), full RTL
  and the self-checking testbench: 12 runs pass, coverage passes, mutants 28 of 30 and 17 of
  20 caught,
- the base revision: synthesis, scan (16 chains), clock trees, a scan-enable tree built after
  the last hold repair, routing on M1 to M7, the pin repair, GDS, and every sign-off check
  (equivalence, the RTL match, gate-level simulation, crossings, timing in all four modes at every
  corner, electrical, clocks, DRC, LVS, grid, IR drop, power, placement, routing, macros, and the
  frozen check of the repair against the final stage's DEF: netlist, cells and fill, clock
  tree, ports, pins, pin order, outline and the layers V7 to M9 unchanged, 65 nets rerouted),
- the ECO revision: the same checks, the frozen check against the repaired base's DEF (1,301
  nets rerouted), our own check that every rewired net is one that the ECO routed (none of the
  untouched nets moved), and equivalence of its netlist to the base's netlist and to the RTL,
- the speed grade: the same checks at 1 GHz, the frozen check against the repaired ECO
  revision's DEF, and equivalence of its netlist to the ECO revision's netlist and to the RTL,
- every rule of the kit's DRC deck over the whole die of the base's layout, which equals this
  run's, and of the release 1.6 layouts of the other three: no marker beyond the classes that
  stock blocks break, and the sign-off's DRC passing on two further draws of each layout besides
  its own (runs/pin_repair_p4.rst, runs/power_compact.rst), with the diagnostic's latch-up rule
  shown firing on a copy without the taps of one corner (runs/latchup_case.rst). The ECO
  revision, the speed grade and the compact derivative changed in release 1.7 (20 rerouted nets,
  the same swaps, the spare cells), and the whole-die diagnostic was not run again on them; their
  sign-off DRC passed in this run,
- the compact derivative: its floorplan plan reviewed (doc/design_review.rst, C1 to C8), a new
  layout in 23,228 um2 to the ECO revision's rules, the same sign-off checks, the frozen check
  of ports and pin order against the base's final DEF, the locked area goal, both locked power
  goals after the power recovery (10.17 of 10.5 mW of logic, 0.241 of 0.42 mW of
  leakage), and equivalence of its recovered netlist to the synthesized netlist and to the RTL,
- the compact derivative's spare cells: 1,344 spares and 56 tie cells in 56 clusters (1.93% of
  the standard-cell area, 2.05% of the cells), tied, open, off the chains and the trees and out
  of the kept-free channels by our spare check (which fails on a tied spare output), and counted
  by the equivalence, scan, four-state, threshold-voltage, test-mode and power reports,
- the metal-only ECO stage on the compact: the passing case's own sign-off (`SIGNOFF PASS retry_short: 30 passed`) with its
  frozen check of the base layers, placement, ports, pins, pin order and outline against the
  shipped compact, equivalence against its resynthesized netlist, the RTL check against the
  changed RTL, timing in four modes, DRC and LVS; our route and rule-spacing checks on it; the
  case bench failing on the unchanged compact; and the stage stopping on a patch that the
  spares in reach cannot take, on a patch that names a busy spare and without its slew rounds,
- the held nets' rule spacing: no routed wire beside a held clock root net closer than its rule
  in the ECO revision and the speed grade, by our check (make eco-check-ndr, grade-check-ndr),
  which fails on a wire added on the next track,
- the test modes of all four: stuck-at capture and at-speed capture constrained and timed by
  the sign-off at SS, TT and FF beside the functional and shift modes, the scan-enable and
  gating figures and the crossings' hold with both domains pulsing by our own report, and the
  test protocol in the specification and the integration notes (doc/design_review.rst, T1 to
  T4),
- the own checks of all four: scan shift through every chain and a four-state run on the
  team's simulator, clock-pin slew in every mode at SS, TT and FF, SLVT share and cells by threshold voltage, hold-buffer
  share, the hand-off views (nine timing models each) read back against the layout and the flat
  block in each mode and corner, the change counts of the ECO revision and the speed grade, and for the
  base and the compact derivative the utilisation, the floorplan check and the integration
  notes' tables.

Open, in signoff/pending:
- the compact derivative starts at 52.8% utilisation, or 53.6% with its spare cells counted
  (they take 0.77% of the core), against the requirements' 46%, which 85% of the released
  outline cannot hold (46% would need a core of 25,891 um2, more than its whole die). Its locked
  limits carry no utilisation, so the sign-off passes; the requirement is not met.


Known weaknesses, listed in the documents: mutants 20, 23, 95 and 100 change no output and
mutant 104 only a cycle that the specification leaves free (doc/verification.rst, Mutant
check); the sign-off's rtl check rests 5 to 7 sorter compare points on random cycles; power and IR
drop rest on the specification's macro figures, and our own power estimate runs the workload in
four states, where the SRAMs' read data stay X and carry no toggles (0.6% under the sign-off at
SS, runs/power_compact.rst); the hand-off Liberty views have no test mode's view at TT, and each
revision's SS, TT and FF SPEF files are one extraction under three names, since the kit has one
RC model; the simulator's two-state build holds the kit's set-reset flop at 0 through reset, so
the netlist's workload runs only in four states (tools/README.rst, Power estimate); the test
protocol's rules (one clock domain pulses in each capture, `clk_reg` is held in at-speed test, and
`scan_en` changes no earlier than `clk_dec`'s mean arrival) are conditions on the tester and the
chip that no check of the block can see, the crossings' hold is not checked in the test modes
(58.1 ps of both-pulsing hold at FF in the ECO revision and speed grade is the margin if the first
rule were broken), the register domain has no at-speed test, no test patterns or fault coverage
are produced, and the SRAM arrays have no memory test (doc/integration.rst, Scan); the
ECO revision's route holds the wiring of every net that it does not change, but their
parasitics still move: 5,879 of its 71,819 unrouted nets changed their total capacitance by more
than 1% (at most 1.3 fF) against the base's extraction, almost all because a new or rerouted
wire now runs beside them or an old one has gone, and 52 of them are clock nets with a new wire
on the next track (the largest 13.2 um on M6 beside a macro clock relay, +21.3%). Our rule
spacing check compares a ruled net's wires but not its via pads, and does not judge a ruled net
that the route step released; the sign-off holds nets with a rule to the LEF's spacing
(runs/eco_ndr_p4.rst). In one layout session, a second read of parasitics leaves the shift and
slew scenes on the first extraction, so the ECO stage's later rounds and the pin repair's after
figures read shift and slew on the first one; the sign-off, and the metal-only ECO stage, which
times each round in a session of its own, are not affected. The metal-only ECO stage's patch
search rests on random patterns, with the case's equivalence proof as the check of it, and does
no timing, so a fix on a path with less slack than a spare gate cannot be made in metal: the
first candidate, `retry_always`, puts a gate on the retrial decision path (20 ps of setup at SS)
and the stage stops on it (-31.0 ps and 15 slow pins), and it stays as such a case. The stage's
slew buffers are chosen by distance, its inverter-pair fallback was not reached, the case
bench's gate-level retry run on the unchanged compact takes over an hour and runs on the
unchanged RTL instead, the case configuration copies the compact's port, macro, scan, power and
crossing entries, which must change with them, and its crossing entry for the new bundle flop
names the spares by pattern (`spare_*`) (runs/spares_compact.rst). The
whole-die DRC run is our diagnostic, not the sign-off's, and it runs the deck flat on windows
with a 2 um margin, so a rule that reaches further than that across a window's edge (other than
the latch-up rule, whose taps are added) is judged only within it, and the latch-up rule flags
a window only when no tap lies within 30 um of any part of it, so it finds a block of missing
taps, not one missing tap column (runs/latchup_case.rst). The compact derivative's placement
moved its first-route overflow from 5,523 to 8,207 tracks on a 1 nm change of the pins, so its
margins are those of one placement (runs/compact_p4.rst), and its power recovery spends all
but 20 ps of its setup at SS on that placement (+23.2 ps by the sign-off), so a new placement
must run the recovery again.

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
signoff`. `make drc-diagnostic` runs
every rule of the kit's DRC deck over the whole die of the shipped layouts that DRC_LAYOUTS
names (all four by default) and is not part of `make signoff`; it reads finished GDS files and
took 28 minutes for the compact derivative with DRC_JOBS=6. `make drc-diagnostic-latchup-case`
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
