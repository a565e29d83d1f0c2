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
its hold buffers from the base's 9,525 to 533 (runs/hold_p4.rst, runs/compact_p4.rst). It has
not taped out, so it is where the block's power is recovered: a stage after its final route
swaps 85.8% of its standard cells to their RVT twins in place, for 10.22 mW of logic power and
0.235 mW of leakage at SS on the workload against its goals of 10.5 and 0.42 mW
(runs/power_compact.rst).

![routed layout of the base, cells coloured by unit](runs/final_p4.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, the review
of the plan is doc/design_review.rst, the test plan is doc/verification.rst and the notes for
chip integration are doc/integration.rst. The RTL is frozen at commit 6b408d6 (doc/plan.rst,
RTL freeze).

**Release 1.4.** This is release 1.4 of all four designs, and each gives SIGNOFF PASS. Its
figures come from commit d13650a: `make signoff SIGNOFF_FLAGS=--release` on a fresh clone of it,
with an empty build folder and an empty HOME, rebuilt the base to GDS and repaired it, the ECO
revision from the repaired base, the speed grade from the repaired ECO revision and the compact
derivative from the base's synthesized netlist through its power recovery, passed every own
check of all four (the hand-off views of each rebuilt and read back, 53 checks each, and the
integration tables unchanged), and judged each against the release bars: `SIGNOFF PASS
asity_pdec: 30 passed`, `SIGNOFF PASS asity_pdec_eco: 30 passed`, `SIGNOFF PASS asity_pdec_1g:
30 passed` and `SIGNOFF PASS asity_pdec_compact: 30 passed`, in 78 minutes on 8 threads. Its
recovered compact layout equals, byte for byte, the one on which the DRC diagnostic and the
latch-up case ran. `.ci/run` on a fresh clone of the same commit with an empty HOME passed in
11.4 minutes. Later commits change documents only. Release 1.4 is commit 61f896b, and `make
signoff SIGNOFF_FLAGS=--release` on a fresh clone of it gave the same four verdicts in 79
minutes, with every own check passing and the same compact layout, and `.ci/run` on a fresh
clone of it passed in 11.6 minutes.

Release 1.4 recovers the compact derivative's power, as its locked limits now ask (10.5 mW of
logic, every cell but the SRAM macros, and 0.42 mW of leakage at SS on the workload). Release
1.3's compact drew 11.32 mW of logic, 70% of it in the clock network and 4.58 mW at the
registers' clock pins alone by our split, with 0.829 mW of leakage from its all-LVT cells. The
RTL is shared and frozen, so the registers keep their clocks. A new stage after the compact's
final route (compact/power.tcl) swaps every cell but the clock trees' and the scan-enable
tree's to its RVT twin, which has the same footprint, pins and metal, and gives cells back to
LVT where setup would fall under a 20 ps guard band over the constraints' 35 ps uncertainty
and 5% OCV, where hold would fall under 5 ps, or where a data pin would pass 115 ps. No cell
moves and no wire changes. 58,026 of 67,613 cells are RVT, leakage falls by 0.59 mW and internal
power by 0.46 mW, and setup at SS goes from +99.0 to +23.2 ps while hold at FF gains from +8.9
to +16.4 ps. The clock trees keep their LVT cells, since their pins stand at 84.5 ps of the
90 ps slew limit and their balance and the SRAM branch's lead were set with LVT delays, and no
step beyond the swap was needed (doc/plan.rst, Power recovery). The whole-die DRC diagnostic
on the recovered layout, now run by `make drc-diagnostic` itself, finds each rule's count of
release 1.3 and nothing beyond the stock classes, and a copy without the taps of one corner
shows the diagnostic's latch-up rule firing (runs/latchup_case.rst). Each revision's hand-off
now also has timing models of the shift mode at SS and FF and of the functional mode at TT,
each read back against the flat block in its own mode and corner (doc/integration.rst,
Hand-off views). The base, the ECO revision and the speed grade keep their layouts, and no pin
moved.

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
the clean checkout of commit d13650a, which rebuilt all four designs. The base's, the ECO
revision's and the speed grade's equal release 1.3's. The compact derivative's are those of its
recovered layout, with release 1.3's in the record of the recovery (runs/power_compact.rst).
The earlier records are in runs/closing_p4.rst, runs/eco_p4.rst, runs/grade_p4.rst,
runs/compact_p4.rst and runs/pin_repair_p4.rst. Figures that rest on the SRAMs' typical-only
views are estimates.

| target | limit, base | limit, ECO | limit, 1g | asity_pdec | asity_pdec_eco | asity_pdec_1g | limit, compact | asity_pdec_compact |
|---|---|---|---|---|---|---|---|---|
| clk_dec period | 1.111 ns | 1.111 ns | 1.000 ns | 1.111 ns | 1.111 ns | 1.000 ns | 1.111 ns | 1.111 ns |
| setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 0 ps | 0 ps | 0 ps | +101.9 ps | +102.4 ps | +31.8 ps | 0 ps | +23.2 ps |
| hold at SS / FF, both modes | 0 ps with 5 ps uncertainty | 0 ps with 10 ps | 0 ps with 10 ps | +27.2 / +14.8 ps | +22.3 / +9.8 ps | +22.3 / +9.8 ps | 0 ps with 10 ps | +45.2 / +16.4 ps |
| data transition, every pin, SS / TT / FF | 180 ps | 120 ps | 120 ps | 160.2 / 104.2 / 75.3 ps | 110.7 / 76.3 / 65.6 ps | 110.7 / 76.3 / 65.6 ps | 120 ps | 112.9 / 73.1 / 65.7 ps |
| clock transition, every clock-tree pin, SS / FF (own check) | 90 ps | 90 ps | 90 ps | 85.8 / 58.3 ps | 85.8 / 58.3 ps | 85.8 / 58.3 ps | 90 ps | 84.5 / 63.1 ps |
| hold buffers, share of cell area (own check) | none | 10% | 10% | 7.21% | 7.17% | 7.17% | 10% | 0.42% (533 cells, base 9,525) |
| cells changed against the start (own check) | none | under 4% added, removed or moved | reported | | 627 added, 1 moved, 6 resized (5 in place), 0.89% | 218 swapped to SLVT in place, none added, removed, moved or resized, 0.00% | none | new layout |
| nets rerouted against the start (sign-off's frozen check) | not limited | not limited | not limited | 65, by the pin repair | 18,220 | 0 | not limited | new layout |
| DRC markers beyond the stock classes, whole die (diagnostic, runs/pin_repair_p4.rst, runs/power_compact.rst) | 0 | 0 | 0 | 0 (3 in release 1.2) | 0 (3 in release 1.2) | 0 (3 in release 1.2) | 0 | 0, after the power recovery |
| static IR drop per rail at SS, estimate | 3% | 3% | 3% | 1.24% VSS, 1.13% VDD | 1.24% VSS, 1.13% VDD | 1.37% VSS, 1.25% VDD | 3% | 1.47% VSS, 1.32% VDD |
| power on the workload at SS, estimate | none | none | none | 35.0 mW | 35.0 mW | 38.9 mW | none | 34.0 mW |
| logic power (all but the SRAM macros) at SS, estimate | none | none | none | 11.16 mW | 11.18 mW | 12.35 mW | at most 10.5 mW | 10.22 mW (11.32 in release 1.3) |
| leakage of the cells at SS | none | none | none | 0.779 mW | 0.784 mW | 0.799 mW | at most 0.42 mW | 0.235 mW (0.829 in release 1.3) |
| SLVT share (own check) | 28% of cells | 28% | 28% | 0% | 0% | 0.31% (218 of 71,207) | 28% | 0% |
| cells by threshold voltage (own check) | LVT unrestricted | same | same | 100% LVT | 100% LVT | 99.7% LVT, 0.3% SLVT | same | 85.8% RVT (58,026), 14.2% LVT |
| starting utilisation | 46% | 46% | 46% | 46.0% at the floorplan, 54.3% routed | same outline | same outline | 46% (requirements) | 52.8% at the floorplan, 61.8% routed (open, see below) |
| die | 27,250 to 27,400 um2 | same | same | 207.8 x 131.5 um, 27,330 um2 | same | same | at most 23,250 um2 (85% of 27,330 is 23,230.5) | 192.9 x 120.4 um, 23,228 um2 |
| attempt length at N 512, K 164 | 3,400 cycles at P = 4 | same | same | 3,212 cycles (bench test=workload) | same RTL | same RTL | same | same RTL |
| cells | about 48,000 | | | 51,325 after synthesis, 70,580 routed | 71,207 routed | 71,207 routed | | 67,613 routed |
| mutants caught, all / control | 26 of 30 / 14 of 20 | same | same | 28 / 17 | 28 / 17 | 28 / 17 | same | 28 / 17 |

The speed grade's SRAM power is the specification's scaled by 1000/900 (1.34 and 1.12 mW), as
its limits state. Its port budgets keep their picoseconds.

## Closed and open

Closed, in the clean-checkout run of d13650a (Release 1.4, above):
- specification, reference model (checked against an independent NR encoder chain), full RTL
  and the self-checking testbench: 12 runs pass, coverage passes, mutants 28 of 30 and 17 of
  20 caught,
- the base revision: synthesis, scan (16 chains), clock trees, a scan-enable tree built after
  the last hold repair, routing on M1 to M7, the pin repair, GDS, and every sign-off check
  (equivalence, the RTL match, gate-level simulation, crossings, timing in both modes at every
  corner, electrical, clocks, DRC, LVS, grid, IR drop, power, placement, routing, macros, and the
  frozen check of the repair against the final stage's DEF: netlist, cells and fill, clock
  tree, ports, pins, pin order, outline and the layers V7 to M9 unchanged, 65 nets rerouted),
- the ECO revision: the same checks, the frozen check against the repaired base's DEF, and
  equivalence of its netlist to the base's netlist and to the RTL,
- the speed grade: the same checks at 1 GHz, the frozen check against the repaired ECO
  revision's DEF, and equivalence of its netlist to the ECO revision's netlist and to the RTL,
- every rule of the kit's DRC deck over the whole die of the four shipped layouts, the
  compact derivative's after its power recovery, each run on a build whose layout equals this
  run's: no marker beyond the classes that stock blocks break, and the sign-off's DRC passing on
  two further draws of each layout besides its own (runs/pin_repair_p4.rst,
  runs/power_compact.rst), with the diagnostic's latch-up rule shown firing on a copy without
  the taps of one corner (runs/latchup_case.rst),
- the compact derivative: its floorplan plan reviewed (doc/design_review.rst, C1 to C8), a new
  layout in 23,228 um2 to the ECO revision's rules, the same sign-off checks, the frozen check
  of ports and pin order against the base's final DEF, the locked area goal, both locked power
  goals after the power recovery (10.22 of 10.5 mW of logic, 0.235 of 0.42 mW of leakage), and
  equivalence of its recovered netlist to the synthesized netlist and to the RTL,
- the own checks of all four: scan shift through every chain and a four-state run on the
  team's simulator, clock-pin slew, SLVT share and cells by threshold voltage, hold-buffer
  share, the hand-off views (five timing models each) read back against the layout and the flat
  block in each mode and corner, the change counts of the ECO revision and the speed grade, and for the
  base and the compact derivative the utilisation, the floorplan check and the integration
  notes' tables.

Open, in signoff/pending:
- the compact derivative starts at 52.8% utilisation against the requirements' 46%, which 85%
  of the released outline cannot hold (46% would need a core of 25,891 um2, more than its whole
  die). Its locked limits carry no utilisation, so the sign-off passes; the requirement is not
  met.


Known weaknesses, listed in the documents: mutants 20, 23, 95 and 100 change no output and
mutant 104 only a cycle that the specification leaves free (doc/verification.rst, Mutant
check); the sign-off's rtl check rests 5 to 7 sorter compare points on random cycles; power and IR
drop rest on the specification's macro figures, and our own power estimate runs the workload in
four states, where the SRAMs' read data stay X and carry no toggles (0.6% under the sign-off at
SS, runs/power_compact.rst); the hand-off Liberty views have no shift view at TT, and each
revision's SS, TT and FF SPEF files are one extraction under three names, since the kit has one
RC model; the simulator's two-state build holds the kit's set-reset flop at 0 through reset, so
the netlist's workload runs only in four states (tools/README.rst, Power estimate); no capture or at-speed test mode is constrained; the
ECO revision's route changes the wiring of thousands of nets that it did not touch, almost all
by tidying pin stubs (16,929 of them, 118 moved, in runs/grade_p4.rst, Rerouting in the ECO;
the frozen check counts 18,220 rerouted nets in release 1.3). A route
step that holds them is kept for the next ECO, and the shipped revision keeps its own. The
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
`make check-fails` shows each own check failing on its bad input. `make drc-diagnostic` runs
every rule of the kit's DRC deck over the whole die of the shipped layouts that DRC_LAYOUTS
names (all four by default) and is not part of `make signoff`; it reads finished GDS files and
took 28 minutes for the compact derivative with DRC_JOBS=6. `make drc-diagnostic-latchup-case`
runs the latch-up case. `make compact-power-breakdown` sorts the compact's sign-off power table
by group, unit, cell type and threshold voltage, and `make compact-power-estimate CORNER=tt`
gives our own estimate of it at a corner. `make handoff` (with `REVISION=eco`, `REVISION=1g` or
`REVISION=compact` for the others) writes GDS, LEF, Liberty views of the functional mode at SS,
TT and FF and of the shift mode at SS and FF, netlist, SPEF and the SDC of both modes under
build/handoff/. The kit has one RC model, so the SS, TT and FF SPEF files are one extraction of
the layout under three names.
Builds go to build/, which may be a link to a cache folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and Verilator,
Yosys, OpenROAD, KLayout and ImageMagick (pictures only). Synthesis, placement and routing,
simulation and equivalence run on the team's tools, described with their versions and steps in
tools/README.rst. The model needs Python 3 with the packages in model/requirements.txt.
