# Dropwort-AQP

Dropwort-AQP is the adaptive-QP map generator of an 8K HEVC/VVC encoder. It runs
the backward propagate-cost recursion of the lookahead in two lanes, returns the
propagate costs to memory through the DMA, and turns the final costs into a QP
map for rate control. It is one flat ASAP7 block, `aqp`, at 1.188 GHz (SS,
0.63 V, 100 C), with about 62,600 standard cells after synthesis and eight 256x128 SRAMs.

![placed block](runs/place.png)

The picture is the placed design (run record `runs/place.rst`): the eight SRAMs
stand along the north edge as facing pairs, lane 0 (blue) in the west and lane 1
(green) in the east.

**Status: not signed off.** No whole sign-off run has given SIGNOFF PASS yet.
What is closed and what is open is listed below.

## Targets and results

The RTL, bench and placement figures come from commit `e7fce80` (RTL frozen at
`cd983b7`). The routed figures come from the third pass to GDS (`runs/pass3.rst`), from
the committed flow's placement; the first pass (`runs/first_pass.rst`) used
an earlier placement.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 841.7 ps | placed: +1.6 ps; routed: +24.8 ps | `runs/place.rst`, `runs/pass3.rst` |
| hold, every corner | 0 | routed: -4.6 ps at FF on 1 endpoint | `runs/pass3.rst` |
| per-stage setup slack, routed SS | 0 | every lane stage positive, worst E16 +11.9 ps | `runs/first_pass.rst` |
| lane rate, workload | at least 95% | 95.98% | bench, `+test=workload` |
| lane rate, no bi-prediction | at least 95% | 95.63% | bench, `+test=unipred` |
| latency, acceptance to bank write | fixed, at most 17 cycles | 17 cycles for every record (min = max) | every bench run |
| mutants | 85% all, 70% control | 28 of 30, 20 of 20 | `signoff --only mutants` |
| coverage | 90% lines and branches | 100% lines, 100% branches after one exclusion | `signoff --only coverage` |
| SLVT share | at most 35% of cells | 0.2% routed (151 cells) | `runs/first_pass.rst` |
| lane flop fanout | at most 24 sinks after cloning | placed: met, 131 registers cloned; routed: 4 flops at 25 after stitching | `runs/place.rst`, `runs/first_pass.rst` |
| outline | 2:1 at 53% | core 272.16 x 133.92 um, 52.6% | floorplan |
| clock slew at TT | 60 ps | 30.5 ps | `runs/pass3.rst` |
| routing, DRC, LVS | no violation | none (0 router markers, 0 DRC beyond a stock block's) | `runs/first_pass.rst` |
| static IR drop | 2% per rail | 1.03% at 73.4 mW | `runs/pass3.rst` |

## Closed and open

Closed:

- The specification (`doc/specification.rst`), interface (`doc/interface.rst`),
  integration notes (`doc/integration.rst`) and the design review table
  (`doc/design_review.rst`).
- The Python model (`model/`, 102 tests) and the twelve bench cases it writes
  (`tests/cases/`).
- RTL of every unit and the self-checking testbench: `signoff run
  signoff/aqp.toml --only lock,design,bench,coverage,mutants` passes.
- The flow from synthesis to detailed placement, with timing met at the slow
  corner after placement, and the floorplan and scan targets held by
  `flow/check_targets.py`.
- Back-end scripts for scan stitching, clock trees, routing, fill and GDS,
  which routed a first layout with no router or DRC marker and a clean LVS.

Open (each failing sign-off item stands in `signoff/pending` with its figure):

- The third pass (`runs/pass3.rst`), from the committed flow, fails sign-off
  on one hold endpoint (-4.6 ps at FF), 16 constant `qp_data` bits not yet
  allowed, 107 crossings not yet listed in `signoff/aqp.toml`, and its figures
  not yet recorded. Everything else passes, DRC and LVS included.
- The path from `prop_ready` through 13 gate levels in `aqp_prop_out` closes
  only after a final repair by threshold voltage and size; a registered ready
  would leave margin.
- Sign-off never times a change of `scan_en`, because both modes hold it by
  case analysis. The flow's own SDC gives it 11 core cycles, which the tester
  must respect.
- The vertical vector is clamped to plus or minus 192 quarter-pel, a
  deviation from the customer's requirement that the specification states.
- Hand-off views (LEF, Liberty, SPEF) are not yet built by `make`.

## RTL freeze

The RTL is frozen from commit `cd983b7`. From then on an RTL change needs a
reason from a report, a review or a failing test, written in its commit. The
outline was fixed at the freeze from the synthesized area: 7,944.1 um2 of
cells and 11,235.8 um2 of SRAMs at 53% give 36,188 um2 of core in a 2:1
outline, rounded to a core of 272.16 x 133.92 um (the height on the 2.16 um
grid of eight rows), inside a die of 276.48 x 138.24 um, that is 38,220.6 um2.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, the sign-off command's lock, design, bench,
coverage and mutant checks, the flow through detailed placement,
`signoff run --early` on the placed database, the floorplan and scan target
check and its fault case, and the four-state simulation and its fault case.

Other targets: `make synth`, `make place`, `make cells` (cell counts at
LANES = 1 and 2), `make congestion`, `make finish` (to GDS), and
`make signoff`, which builds the level to GDS, runs the sign-off command and
then the project's own checks (`make own-checks`).

The design is flat, so flat timing across a hierarchy does not apply.

## Tools

The project needs the `signoff` command (the sign-off of record: only SIGNOFF
PASS is signed off), Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench and its SRAM model |
| `model/` | the bit-exact Python model, its tests and the case generator |
| `tests/` | generated bench cases, and the project's own check benches and fault cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run records and the table of runs |
