# Asity-PDEC

Asity-PDEC is the modem's NR downlink-control polar decoder: a CRC-aided successive-cancellation
list decoder of list size 8 with flip retrials, for code lengths up to 512 and payloads up to
164 bits with CRC. It takes rate-matched 6-bit LLRs from the demapper on its west edge and
sends a status word and the payload to the DCI parser on its east edge at a latency fixed by the
candidate's parameters. It is built flat in ASAP7 at 900 MHz with 20 SRAM macros, at P = 4
f/g units per path.

![routed layout](runs/final_p4.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, the review
of the plan is doc/design_review.rst and the test plan is doc/verification.rst. The RTL is
frozen at commit 6b408d6 (doc/plan.rst, RTL freeze).

**The base revision is not signed off.** Its last sign-off ends SIGNOFF OPEN with two items
open, listed in signoff/pending. The ECO revision has not been started.

## Targets and results

Figures are from `make signoff` on a clean checkout of commit 00f45e4 (runs/signoff_p4.rst),
except where a row names another run. Figures that rest on the SRAMs' typical-only views are
estimates.

| target | limit | measured |
|---|---|---|
| decoder clock, setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1.111 ns | +58.4 ps worst slack, both modes |
| hold at SS and FF, 5 ps uncertainty | 0 ps | +15.9 ps worst slack |
| attempt length at N 512, K 164 | 3,400 cycles at P = 4 (3,000 at P = 8) | 3,212 cycles (bench test=workload) |
| data transition | 180 ps | 193 ps on 7 scan-enable pins at SS (open) |
| clock transition, every clock-tree pin, all corners and modes | 90 ps | 79.6 ps at SS, 34.2 ps at FF |
| SLVT share | 28% of cells | 0% |
| starting utilisation | 46% | 46.0% at the floorplan, 56.1% routed |
| static IR drop per rail, estimate | 3% | VDD passes, VSS 3.11% (open) |
| cells | about 48,000 | 51,325 after synthesis at P = 4 |
| die | about 1.6 to 1 | 207.8 x 131.5 um, 27,330 um2 |
| power on the workload, estimate | | 131.5 mW |
| hold buffers (ECO) | 10% of cell area | not measured yet |

## Closed and open

Closed:
- specification, reference model (checked against an independent NR encoder chain), full RTL
  and the self-checking testbench: 12 runs pass, coverage passes, mutants 28 of 30 and 17 of
  20 caught,
- synthesis, scan (16 chains), clock trees, routing on M1 to M7, GDS; equivalence, the RTL
  match, gate-level simulation, crossings, setup and hold in both modes at every corner,
  clocks, DRC, LVS, grid, placement, routing and macros in the sign-off,
- the project's own checks: scan shift through every chain, a four-state run in which no
  control output is unknown after reset, clock-pin slew, SLVT share and utilisation.

Open:
- `asity_pdec:electrical:slew/*/SS`: 7 scan-enable pins at 193 ps against 180 ps,
- `asity_pdec:ir:drop/VSS`: 3.11% against 3%. The macro power counts the SRAM views' own
  internal power on top of the specification's 1.2 and 1.0 mW per macro, so the figure is an
  overestimate, and the bump pitch behind the feed points (50 um) is an assumption of ours,
- the ECO revision (`asity_pdec_eco`) with the new hold and transition rules,
- the hand-off views are built by `make handoff` but nothing checks them yet.

The design is one flat level, so flat timing across levels and the split of the IR-drop
limit between levels do not apply.

## Running

The test command, which CI runs:

    make ci

It runs the model's tests, checks that generated files are current, runs the sign-off's
function checks (lock, design, bench, coverage, mutants), builds the flow through placement,
checks the placed design against the floorplan and scan targets (and that the check fails on
a macro turned the wrong way), runs the early sign-off on the placed DEF and proves the
placed netlist equal to the RTL. It takes about 9 minutes.

`make signoff` rebuilds from a clean checkout to GDS and runs the whole sign-off and the own
checks (about 35 minutes). `make check-fails` shows each own check failing on its bad input.
`make handoff` writes GDS, LEF, Liberty, netlist, SPEF and SDC under build/. Builds go to
build/, which may be a link to a cache folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and Verilator,
Yosys, OpenROAD and KLayout. Synthesis, placement and routing, simulation and equivalence run
on the team's tools, described with their versions and steps in tools/README.rst. The model
needs Python 3 with the packages in model/requirements.txt.
