# Asity-PDEC

Asity-PDEC is the modem's NR downlink-control polar decoder: a CRC-aided successive-cancellation
list decoder of list size 8 with flip retrials, for code lengths up to 512 and payloads up to
164 bits with CRC. It takes rate-matched 6-bit LLRs from the demapper on its west edge and
sends a status word and the payload to the DCI parser on its east edge at a latency fixed by the
candidate's parameters. It is built flat in ASAP7 at 900 MHz with 20 SRAM macros.

![placed layout](runs/place_p8.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, and the
review of the plan is doc/design_review.rst. doc/verification.rst is the test plan.

## Targets and results

Figures are from commit `17446d0` unless a row names another run. The layout has been taken
through placement only.

| target | limit | measured | run |
|---|---|---|---|
| decoder clock, SS 0.63 V 100 C, func | 1.111 ns | placed WNS +116 ps (ideal clocks, P = 8) | place_p8 |
| attempt length at N 512, K 164 | 3,000 cycles at P = 8, 3,400 at P = 4 | 3,212 at P = 4 | bench test=workload |
| cells | about 48,000 (sign-off size 96,000) | 52,023 at P = 4, 61,701 at P = 8 | synth_p |
| starting utilisation | 46% | 46% floorplan, 52.4% placed | place_p8 |
| hold, setup after the clock tree, transitions, IR drop, SLVT share | see the specification | not measured yet | |

## Closed and open

Closed:
- specification, reference model, full RTL at P = 4, and the self-checking testbench; all 12
  bench runs pass in the sign-off's bench check,
- synthesis, floorplan, power grid, scan swap and stitching, and placement, with the placed
  netlist proved equivalent to the RTL.

Open (each is listed in signoff/pending where the sign-off command judges it):
- the mutant check, which fails before any mutant is drawn because the RTL as the sign-off
  reads it for mutants does not pass the workload run (under investigation in the SC engine),
- clock trees, routing, GDS, the full sign-off run, power and IR drop, and the ECO revision.

The design is one flat level, so flat timing across levels and the split of the IR-drop limit
between levels do not apply.

## Running

The test command, which CI runs:

    make ci

It runs the model's tests, checks that generated files are current, runs the sign-off's
function checks (`signoff run signoff/asity_pdec.toml --only lock,design,bench,coverage,mutants`),
builds the flow through placement, checks the placed design against the floorplan targets,
runs the early sign-off on the placed DEF and proves the placed netlist equal to the RTL.

Other targets: `make synth`, `make place`, `make check-floorplan`, `make early`,
`make equivalence`, `make sim-four-state`, `make views`. Builds go to build/, which may be a
link to a cache folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and Verilator, Yosys,
OpenROAD and KLayout. Synthesis, placement and routing, simulation and equivalence run on the
team's tools, described with their versions in tools/README.rst. The model needs Python 3 with
the packages in model/requirements.txt.
