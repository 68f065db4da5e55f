# Dropwort-AQP

Dropwort-AQP is the adaptive-QP map generator of an 8K HEVC/VVC encoder. It runs
the backward propagate-cost recursion of the lookahead in two lanes, returns the
propagate costs to memory through the DMA, and turns the final costs into a QP
map for rate control. It is one flat ASAP7 block, `aqp`, at 1.188 GHz (SS,
0.63 V, 100 C), with about 62,600 standard cells after synthesis and eight 256x128 SRAMs.

![routed block](runs/pass4.png)

The picture is the routed block of the fourth pass (`runs/pass4.rst`). The eight
SRAMs stand along the north edge, lane 0 (blue) in the west and lane 1 (green)
in the east, with the mapper (purple), the input stage (orange), the `prop`
output FIFOs (magenta) and the ring and configuration (cyan) between them.

**Status: not signed off.** `signoff run signoff/aqp.toml` gives SIGNOFF
PASS on the fourth pass's layout (29 checks, commit `32b3b1d`), but two items
of the requirements are missed and stand in `signoff/pending`: the lane rate
on sparse passes (90.83% against 95%, `make sparse-rate` fails) and the full
9-bit vertical vector, which the design clamps to six rows.

## Targets and results

Figures come from the fourth pass (`runs/pass4.rst`), a `make signoff` from
a clean clone whose every stage had the inputs of commit `a09ec46`. The RTL is
frozen at `cd983b7`.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS | 841.7 ps | +13.3 ps | sign-off `slack` |
| hold, every corner and mode | 0 | +1.5 ps at FF | sign-off `slack` |
| per-stage setup slack, routed SS | 0 | see `runs/pass4.rst` | `make stage-slack` |
| lane rate, workload | at least 95% | 95.98% | bench, `+test=workload` |
| lane rate, no bi-prediction | at least 95% | 95.63% | bench, `+test=unipred` |
| lane rate, sparse passes | at least 95% | **90.83%** (open) | `make sparse-rate` |
| vertical vector | 9 bits | **clamped to +-192 quarter-pel** (open) | model test, expected failure |
| latency, acceptance to bank write | fixed, at most 17 cycles | 17 cycles for every record (min = max) | every bench run |
| mutants | 85% all, 70% control | 28 of 30, 20 of 20 | sign-off `mutants` |
| coverage | 90% lines and branches | 100% and 100% after one exclusion | sign-off `coverage` |
| SLVT share | at most 35% of cells | 0.2% (157 of 81,616 cells) | `make check-cells` |
| lane flop fanout | at most 24 sinks after cloning | see `runs/pass4.rst` | `make check-cells` |
| outline | 2:1 at 53% | core 272.16 x 133.92 um, 59.5% after routing | floorplan |
| clock slew at TT | 60 ps | 28.1 ps | sign-off `clocks` |
| `clk` skew at the registers, SS | no limit | 152.1 ps (third pass: 80 ps) | `make clock-report` |
| port skew, `clk` | 42.1 ps | 37.4 ps | sign-off `clocks` |
| routing, DRC, LVS | no violation | 0 router markers, 0 DRC beyond a stock block's, LVS clean | sign-off |
| static IR drop | 2% per rail | 1.16% (VSS) at 73.5 mW | sign-off `ir`, `power` |

## Closed and open

Closed:

- The specification (`doc/specification.rst`), interface (`doc/interface.rst`),
  integration notes (`doc/integration.rst`) and the design review table
  (`doc/design_review.rst`, R1 to R19).
- The Python model (`model/`) and the bench cases that it writes
  (`tests/cases/`): twelve run by sign-off and `sparse`, run by
  `make sparse-rate`.
- RTL of every unit and the self-checking testbench.
- The flow from synthesis to GDS and the hand-off views (`make views`): scan
  stitching, clock trees, routing, a hold ECO on the routed block, fill, GDS,
  abstract, netlist, timing models at SS and FF, SPEF and the SDC of both
  modes.
- Whole `signoff run`s of the fourth pass: every check passed but the
  record, the recording run wrote `runs/signoff.csv`, and the run after it
  gave SIGNOFF PASS with the record judged.
- The project's own checks on the fourth pass: scan shift through all 16
  chains, SLVT share and lane fanout, the per-stage slack table and clone
  record, the clock report, the floorplan and scan targets and the four-state
  simulation, each with its fault case (see `runs/pass4.rst`).

Open (each stands in `signoff/pending` with its figure):

- `sparse_rate`: with 30% of the groups in intra regions and one empty row
  pair per pass, the lanes take 90.83% and 90.93% of one record per turn.
  Far-jump holds along a row and the drain after an empty pair cost the most
  (design review R18).
- `vertical_reach`: the vertical vector is clamped to +-192 quarter-pel, a
  deviation from the customer's 9-bit vector that the specification states.
  Circular bank addressing with word-by-word draining would hold the whole
  reach (design review R17), and would also serve R18.
- The `clk` register skew grows from 93 ps after the tree to 152 ps after
  routing, because clock nets may take M2 and M3 while the tree was built
  against M5 resistance (`runs/pass4.rst`). Routing clock nets on M4 to M7,
  and a second hold round in the route stage to shrink the ECO, are the next
  flow changes. Neither has been run.
- The path from `prop_ready` through 13 gate levels in `aqp_prop_out` closes
  with 13 ps to spare. A registered ready would leave more.
- Sign-off never times a change of `scan_en`, because both modes hold it by
  case analysis. The flow gives it 11 core cycles, which the tester must
  respect (integration notes, Scan).
- Two mutants survive. Inverting bit 2 of the mapper's `reserved` count is
  taken as equivalent, because that bit then alternates every cycle and
  `mapper_ok` is read only on the cycles where it is right. Holding one bank
  clock gate's test enable at 1 keeps a power-saving gate open. Neither was
  proved.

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
LANES = 1 and 2), `make congestion`, `make finish` (to GDS), `make views`
(hand-off views in `build/aqp/views`), `make sparse-rate`, and
`make signoff`, which builds the level to GDS and the views, runs the
sign-off command and then the project's own checks (`make own-checks`).
Stages write their database to `build/aqp/STAGE/aqp.odb` and run again only
when the content of their inputs changes.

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
| `tb/` | the self-checking testbench, its SRAM model and a clock gate model for runs outside sign-off |
| `model/` | the bit-exact Python model, its tests and the case generator |
| `tests/` | generated bench cases, and the project's own check benches and fault cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run records and the table of runs |
