# Dropwort-AQP

Dropwort-AQP is the adaptive-QP map generator of an 8K HEVC/VVC encoder. It runs
the backward propagate-cost recursion of the lookahead in two lanes, returns the
propagate costs to memory through the DMA, and turns the final costs into a QP
map for rate control. It is one flat ASAP7 block, `aqp`, at 1.188 GHz (SS,
0.63 V, 100 C), with about 71,800 standard cells after synthesis and eight
256x128 SRAMs. Each lane's window is four SRAM banks used as 256-word circular
buffers, so the whole 9-bit vertical vector is handled, and finished words are
drained one at a time in two streams, one for each row parity.

![routed block](runs/pass5.png)

The picture is the fifth pass's routed block before its hold ECO (`runs/pass5.rst`). The eight
SRAMs stand along the north edge, lane 0 (blue) in the west and lane 1 (green)
in the east, with the `prop` output entries (magenta) in the middle and the
mapper (purple), the input stage (orange) and the ring and configuration
(cyan) along the south edge.

**Status: not signed off.** The RTL of the circular banks meets the
function targets that sign-off judges before layout (bench, coverage and
mutants pass, and `make sparse-rate` gives at least 95% in both lanes), but
its layout, the fifth pass, has not yet reached a whole `signoff run`. The
last SIGNOFF PASS is the fourth pass's, on the RTL before the change
(`runs/pass4.rst`), and it no longer stands for this RTL. Release 1.0 has not
been declared.

## Targets and results

Function figures come from `signoff run signoff/aqp.toml --only
design,bench,coverage,mutants` and the bench on the RTL of commit `7f51788`
with the bench of commit `e7588b2`. Layout figures come from the fifth pass
(`runs/pass5.rst`), whose stages have the inputs of commit `858c5eb`, as far
as it went. The fourth pass's sign-off figures, on the earlier RTL, are given
for comparison only.

| target | limit | fifth pass | fourth pass (RTL `cd983b7`) | source |
|---|---|---|---|---|
| core clock, setup at SS | 841.7 ps | +12.0 ps after the hold ECO, extracted by the flow (+19.1 ps before it) | +13.3 ps | ECO stage, `runs/pass5.rst` |
| hold, every corner and mode | 0 | +1.7 ps at FF after the hold ECO, extracted by the flow, under the flow's constraints (-6.7 ps before it) | +1.5 ps at FF | ECO stage, `runs/pass5.rst` |
| per-stage setup slack, routed SS | 0 | every stage positive before the ECO, worst E16 +38.8 ps | every stage positive, worst E0 +30.8 ps | `flow/stage_slack.tcl` |
| lane rate, workload | at least 95% | 96.19% (lane 0) and 95.47% (lane 1) | 95.98% | bench, `+test=workload` |
| lane rate, no bi-prediction | at least 95% | 96.07% and 96.06% | 95.63% | bench, `+test=unipred` |
| lane rate, sparse passes | at least 95% | 95.41% and 95.52% | 90.83% | `make sparse-rate` |
| vertical vector | 9 bits | full 9 bits | clamped to +-192 quarter-pel | model test, `+test=edges` |
| latency, acceptance to bank write | fixed, at most 17 cycles | 17 cycles for every record (min = max) | the same | every bench run |
| mutants | 85% all, 70% control | 30 of 30 (one more proved equivalent), 20 of 20 | 28 of 30, 20 of 20 | sign-off `mutants` |
| coverage | 90% lines and branches | 100% and 100% | 100% and 100% | sign-off `coverage` |
| SLVT share | at most 35% of cells | 0.2% routed (181 of 87,267 cells) | 0.2% | `make check-cells` |
| lane flop fanout | at most 24 sinks after cloning | **25** on three flops after scan stitching (fixed in the flow, not yet rerun) | 24 | `make check-cells` |
| scan shift | every chain | 16 chains, 1,670 cycles, routed | 16 chains | `make scan-shift` |
| outline | 2:1 at 53% | core 272.16 x 133.92 um, 59.7% after placement | 59.5% after routing | floorplan |
| global route overflow | none | 0 (M2 36.4%, M3 37.3%) | 0 | `make groute` |
| `clk` skew at the registers, SS | no limit | 119.6 ps after the tree, 101.5 ps routed | 93 ps after the tree, 150.7 ps routed | `flow/clock_report.tcl` |
| hold buffers | no limit | 12,939 in the tree stage, 584 on global routes, 164 in the ECO | 4,758 on global routes, 123 in the ECO | stage logs |
| router markers | 0 | 0 after detailed routing and after the ECO's reroute | 0 | route and ECO stages |
| DRC, LVS, IR drop, power, clock slew, port skew | see sign-off | not yet run | all met | sign-off |

## Closed and open

Closed:

- The specification (`doc/specification.rst`), interface (`doc/interface.rst`),
  integration notes (`doc/integration.rst`, with the hand-off section) and the
  design review table (`doc/design_review.rst`, R1 to R19 and the later
  changes P1 to P5).
- R17 and R18: circular banks of 256 words with a stride of `ceil(W/16)`,
  word finishing, two drain streams tagged by `prop_row_odd`, draining in jump
  slots, eight word entries a lane in `prop`, word-level admission and a sweep
  of all 256 words. The full vertical vector is handled, and the sparse lane
  rate is 95.41% and 95.52%. `signoff/pending` is empty.
- The Python model (`model/`), the turn-level schedule model and the bench
  cases that the generator writes (`tests/cases/`).
- The bench's checks of every SRAM access, of the sweep before `stat_ready`
  and of the window hold under a stalled `prop` port, each seen to fail on a
  faulty copy of the RTL (`make bench-fault`). The last three mutant survivors
  are killed: an extra bank read, and two entries of the window start table
  (one looser, one tighter). The mapper's `reserved[2]` mutant is proved
  equivalent where admission reads `mapper_ok` (`make mutant-proof`).
- `prop_ready` reaches only a two-beat output slice, and no path from it is
  among the worst. On the routed fifth pass the worst setup path runs inside
  `aqp_prop_out`, from an entry select register to the port register
  (+19.1 ps), followed by `qp_ready` to `mapper_ok` (+27.8 ps).
- The flow: global routing as a stage of its own, with clock nets between tree
  buffers on M4 to M7 and a second hold round, and the scripts of the
  hand-off views and their read-back (`make views`, `make readback`), which
  have not yet run on a layout of this RTL. Routed `clk` register skew at SS is
  101.5 ps against the tree's estimate of 119.6 ps (fourth pass: 150.7 ps
  against 93 ps), and global routing added 584 hold buffers (fourth pass:
  4,758).
- The fourth pass's sign-off and own checks, on the RTL before the change
  (`runs/pass4.rst`).

Open:

- The fifth pass has reached the end of the hold ECO (no router marker,
  setup +12.0 ps at SS, hold +1.7 ps at FF, both from the flow's own
  extraction), but not fill, GDS, a whole `signoff run`, the own checks or a
  clean `make signoff`, so the block is not signed off on this RTL. The exit tables (`runs/pass4.rst` for the
  earlier RTL) and the hand-off views have not been built from this RTL's
  layout, and the integration notes still give the fourth pass's timing,
  power and clock figures.
- Hold buffers: the clock tree stage inserts 12,939 hold buffers. Of the 40
  worst endpoints left after that repair, 39 are scan inputs, because the
  chains are stitched by location before the tree and neighbours on a chain
  can sit on branches clocked 87 ps apart (`runs/pass5.rst`). Stitching the
  chains by clock branch after the tree should avoid most of them. Not yet
  tried.
- Lane flop fanout: on the fifth pass three lane flops drive 25 load pins,
  because they drove 24 after cloning and scan stitching added the next chain
  flop's `SI` (`make check-cells` fails). Cloning now keeps one load for the
  scan link, which moves the placement stage's inputs, so the fifth pass's
  layout is no longer what the committed flow builds; the next pass starts
  from placement.
- Release 1.0 is not declared.
- Sign-off never times a change of `scan_en`, because both modes hold it by
  case analysis. The flow gives it 11 core cycles, which the tester must
  respect (integration notes, Scan).
- The netlist holds 17 `INVx1` cells left by synthesis that drive the names of
  `bank_weight_e13` bits and no pin. They serve no function.
- The schedule model gives each lane eight words of room in `prop`, one fewer
  than the RTL, whose output slice holds a ninth.

## RTL freeze

The RTL was frozen at commit `cd983b7`, and the outline was fixed then from
the synthesized area: 7,944.1 um2 of cells and 11,235.8 um2 of SRAMs at 53%
give 36,188 um2 of core in a 2:1 outline, rounded to a core of 272.16 x
133.92 um (the height on the 2.16 um grid of eight rows), inside a die of
276.48 x 138.24 um, that is 38,220.6 um2. Two RTL changes came after the
freeze, each with its reason in its commit: the circular banks for design
review rows R17 and R18 (`2a2900e`) and the sweep gating of admission
(`7f51788`). The outline did not change.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, the sign-off command's lock, design, bench,
coverage and mutant checks, the bench's own checks on faulty copies of the RTL
(`make bench-fault`), the equivalence proof of one mutant and its two refuted
cases (`make mutant-proof mutant-proof-fault`), the flow through detailed
placement, `signoff run --early` on the placed database, the floorplan and
scan target check and its fault case, and the four-state simulation and its
fault case.

`make signoff` builds the level from synthesis to GDS and the hand-off views,
runs `signoff run signoff/aqp.toml` and then the project's own checks
(`make own-checks`): scan shift, SLVT share and lane fanout, the per-stage
slack table and clone record, the clock report, the sparse lane rate, idle
bank clocks, the bench fault cases, and the read-back of every hand-off view,
each with its fault case. `make signoff SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`.

Stage targets are `make synth`, `floorplan`, `place`, `stitch`, `cts`,
`groute`, `route`, `eco`, `finish` and `views`. Each stage writes its database
to `build/aqp/STAGE/aqp.odb` and runs again only when the content of its
inputs changes. Other targets: `make cells` (cell counts at LANES = 1 and 2),
`make congestion`, `make sparse-rate`, `make readback`, `make clock-report`
and `make stage-slack`.

The hand-off views (`build/aqp/views`) are listed in the integration notes,
section Hand-off views. `make readback` reads each of them back in a fresh
session and fails on any view that does not read.

## Tools

The project needs the `signoff` command (the sign-off of record: only SIGNOFF
PASS is signed off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, SymbiYosys with Yices, KLayout, Python 3 with pytest, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench, its SRAM model and a clock gate model for runs outside sign-off |
| `model/` | the bit-exact Python model, the turn-level schedule model, their tests and the case generator |
| `tests/` | generated bench cases, and the project's own check benches, proofs and fault cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run records, the table of runs, the exit tables and the recorded sign-off figures |
