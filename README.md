# Dropwort-AQP

Dropwort-AQP is the adaptive-QP map generator of an 8K HEVC/VVC encoder. It runs
the backward propagate-cost recursion of the lookahead in two lanes, returns the
propagate costs to memory through the DMA, and turns the final costs into a QP
map for rate control. It is one flat ASAP7 block, `aqp`, at 1.188 GHz (SS,
0.63 V, 100 C), with about 71,800 standard cells after synthesis and eight
256x128 SRAMs. Each lane's window is four SRAM banks used as 256-word circular
buffers, so the whole 9-bit vertical vector is handled, and finished words are
drained one at a time in two streams, one for each row parity.

![routed block](runs/pass6.png)

The picture is the finished block of release 1.0.1 (`runs/release_1_0_1.rst`),
which is release 1.0's (`runs/release.rst`) and the sixth pass's
(`runs/pass6.rst`) file byte for byte. The eight SRAMs stand along the north
edge, lane 0 (blue) in the west and lane 1 (green) in the east, with the
`prop` output entries (magenta) in the middle and the mapper (purple), the
input stage (orange) and the ring and configuration (cyan) along the south
edge.

**Status: release 1.0.1 (commit `7c09fe6`) is signed off.** `make signoff
THREADS=8` in a fresh clone of `7c09fe6` with an empty build folder ended
with SIGNOFF PASS (29 checks, record judged), every own check passing with
its fault case, the trial top level on that build's views included (TOP
TRIAL PASS), and make exited with status 0. `signoff run signoff/aqp.toml
--release` on the same build ended with SIGNOFF PASS. The layout came out as
release 1.0's: every sign-off figure that release 1.0's record gives is
equal, and so are the picture and the exit tables. Release 1.0 (commit
`77ea35a`, `runs/release.rst`) stays recorded as it was.

What changed since release 1.0, and why: release 1.0's timing models,
written by OpenSTA's `write_timing_model`, had one clock-to-output arc per
output, from its longest path, and check arcs without the block's derates,
so a trial top level read hold at the block's outputs up to 256 ps better
than flat timing (`runs/top_trial.rst`). Release 1.0.1 hands off an early
and a late model per corner, generated from the finished block's own timing
with its derates (`flow/model.tcl`, `flow/model_lib.py`,
`runs/timing_models.rst`); `make readback` holds every arc to the timing it
came from. The trial top level now reads the models with `-min`/`-max`,
judges both passes (without the top's derates and with them), takes its
flat reference from one stitched SPEF a corner (`flow/top_spef.py`), and is
part of `make signoff`. On the release build's views the models read at
most 4.2 ps more slack than flat timing at any boundary pin with the
top's derates, at both corners. No stage before `views` changed, so the
RTL, the constraints and the layout flow are release 1.0's.

## Targets and results

Figures come from the release 1.0.1 run of commit `7c09fe6`
(`runs/release_1_0_1.rst`): the sign-off run of `make signoff`, judged
against `runs/signoff.csv`, and the project's own checks that followed it.
They equal those of the release 1.0 run of commit `77ea35a`
(`runs/release.rst`) and of the sixth pass (`runs/pass6.rst`, stage inputs
of commit `4f8b4fe`), which wrote the record. The RTL is that of commit
`7f51788` and the bench that of commit `e7588b2`. The fourth pass's sign-off
figures, on the RTL before the circular banks, are given for comparison.

| target | limit | release 1.0.1 run (`7c09fe6`) | fourth pass (RTL `cd983b7`) | source |
|---|---|---|---|---|
| core clock, setup at SS | 841.7 ps | +9.6 ps (`qp_ready` to `mapper_ok`) | +13.3 ps | sign-off `slack` |
| hold, every corner and mode | 0 | +4.0 ps at FF, +4.5 ps at SS, `func` and `shift` | +1.5 ps at FF | sign-off `slack` |
| per-stage setup slack, routed SS | 0 | every stage positive, worst E16 +15.4 ps, E2 to E13 at least +63.4 ps | every stage positive, worst E0 +30.8 ps | `make stage-slack`, `runs/exit_stage_slack.rst` |
| lane rate, sign-off's runs | at least 95% | 95.47% (lowest lane of every run) | 95.98% | sign-off `goals` |
| lane rate, sparse passes | at least 95% | 95.41% (lane 0) and 95.52% (lane 1) | 90.83% | `make sparse-rate` |
| vertical vector | 9 bits | full 9 bits | clamped to +-192 quarter-pel | model test, `+test=edges` |
| latency, acceptance to bank write | fixed, at most 17 cycles | 17 cycles for every record (min = max) | the same | sign-off `goals` |
| mutants | 85% all, 70% control | 100% and 100% (30 of 30, 20 of 20) | 28 of 30, 20 of 20 | sign-off `mutants` |
| coverage | 90% lines and branches | 100% and 100% | 100% and 100% | sign-off `coverage` |
| die area | at most 38,220.6 um2 | 38,220.6 um2 (core 272.16 x 133.92 um, 63.3% used) | the same, 59.5% used | sign-off `goals`, `size` |
| power, workload at TT | reported | 74.8 mW (58.9 mW of it the SRAMs' estimate) | 73.5 mW | sign-off `power` |
| static IR drop | at most 2% | 1.29% on VSS, 0.95% on VDD | 1.16% and 0.91% | sign-off `ir` |
| clock slew | at most 60 ps | 41.0 ps at TT | 28.1 ps | sign-off `clocks` |
| `clk` port skew | at most 42.1 ps | 38.3 ps at SS | 37.4 ps | sign-off `clocks` |
| DRC, LVS, router markers | clean, 0 | clean, 0 | clean, 0 | sign-off `drc`, `lvs`, `routing` |
| SLVT share | at most 35% of cells | 0.2% | 0.2% | `make check-cells` |
| lane flop fanout | at most 24 sinks after cloning | 24, none over (132 registers cloned) | 24 | `make check-cells`, `runs/exit_clone_record.rst` |
| scan shift | every chain | 16 chains, 1,674 cycles | 16 chains | `make scan-shift` |
| global route overflow | none | 0 (M2 36.6%, M3 37.3%) | 0 | `make groute` |
| `clk` register skew at SS | no limit | 115.7 ps after the tree, 104.9 ps routed | 93 ps, 150.7 ps | `flow/clock_report.tcl` |
| hold buffers | no limit | 13,301 in the tree stage, 132 on global routes, 70 in the ECO | 4,758 on global routes, 123 in the ECO | stage logs |

### What a rebuild may move

A rebuild from a clean clone is not exact from global routing on: at 8
threads the clock-tree stage does not decide the mirror orientation of every
hold buffer the same way in every run, on any host (`runs/host_rebuild.rst`).
At one thread the stage repeated in four runs of four. Four clean runs of
release 1.0's stage inputs are known, three on this project's current
machine; synthesis, placement, scan stitching and the clock tree's figures
were the same in all four. From global routing on they gave three layouts:

| figure | release 1.0 and 1.0.1 runs | run of `b7a4f82` | rebuild of `d8f15bd` (two hosts) | moved by |
|---|---|---|---|---|
| global-route repair | 91 + 41 hold buffers | 91 + 36 | 32 buffers by `repair_design`, 210 + 76 | up to about 200 buffers |
| hold ECO | 70 cells | 78 | 83 | 13 cells |
| placed cells | 87,293 | 87,296 | 87,457 | 0.2% |
| setup, func SS | +9.6 ps | +11.2 ps | +12.4 ps | 2.8 ps |
| hold, FF / SS | +4.0 / +4.5 ps | +3.8 / +12.6 ps | +3.2 / +5.3 ps | 0.8 ps at FF, 8.1 ps at SS |
| static IR drop, VSS | 1.29% | 1.30% | 1.26% | 0.04 points |
| clock slew / `clk` port skew | 41.0 / 38.3 ps | 41.0 / 38.4 ps | 41.7 / 37.5 ps | 0.7 / 0.9 ps |
| wire | 486,393 um | 486,401 um | 486,981 um | 0.1% |
| worst lane stage, routed SS | E16 +15.4 ps | E16 +21.6 ps | E16 +44.9 ps | 29.5 ps |
| `clk` register skew routed, SS | 104.9 ps | 105.5 ps | 101.9 ps | 3.6 ps |

Every limit was met in every layout. The targets table above holds
only for the layout of the release runs; a rebuild may move its figures by
about the amounts above. The rebuild of `d8f15bd` gave the same flow
figures on another 15-core AMD EPYC host and on this machine; its sign-off
figures are the other host's. Running the clock-tree stage at one thread is
the likely cure, and changes the layout; it is left to a later release.

## Closed and open

Closed:

- The specification (`doc/specification.rst`), interface (`doc/interface.rst`),
  integration notes (`doc/integration.rst`, with the hand-off section and the
  sixth pass's figures) and the design review table (`doc/design_review.rst`,
  R1 to R19 and the later changes P1 to P5).
- R17 and R18: circular banks of 256 words with a stride of `ceil(W/16)`,
  word finishing, two drain streams tagged by `prop_row_odd`, draining in jump
  slots, eight word entries a lane in `prop`, word-level admission and a sweep
  of all 256 words. The full vertical vector is handled, and the sparse lane
  rate meets 95%.
- The Python model (`model/`), the turn-level schedule model and the bench
  cases that the generator writes (`tests/cases/`).
- The bench's checks of every SRAM access, of the sweep before `stat_ready`
  and of the window hold under a stalled `prop` port, each seen to fail on a
  faulty copy of the RTL (`make bench-fault`). The mapper's `reserved[2]`
  mutant is proved equivalent where admission reads `mapper_ok`
  (`make mutant-proof`).
- `prop_ready` reaches only a two-beat output slice. On the sixth pass no
  `aqp_prop_out` path is among the 20 worst `clk` paths.
- The clock nets between tree buffers route on M4 to M7, the layers the tree
  is built against, and routing no longer adds skew: 104.9 ps routed against
  115.7 ps after the tree (fourth pass: 150.7 ps against 93 ps). Global
  routing repairs hold in two rounds (132 buffers, fourth pass 4,758).
- The sixth pass: `make signoff` from a clean clone, SIGNOFF PASS, the own
  checks, the hand-off views and their read-back (`runs/handoff.rst`), and the
  exit tables from its database (`runs/exit_stage_slack.rst`,
  `runs/exit_clone_record.rst`).
- Release 1.0: the release run of commit `77ea35a` from a clean clone with
  an empty build folder, SIGNOFF PASS with the record judged, every own
  check, and SIGNOFF PASS with `--release` (`runs/release.rst`). Its
  exit tables come from its database.
- Early and late timing models for each corner, with the block's derates in
  their arcs, read back arc by arc by `make readback`, whose fault case gives
  a late model as an early one (`runs/timing_models.rst`). The integration
  notes say how to read them and how the top keeps its own derate off them.
- The trial top level on the release build's views (`make top-trial`, part
  of `make signoff`): with the top's derates the models read at most
  4.2 ps more slack than flat timing at any boundary pin, for setup
  and hold at both corners; without them they never read more, and flat
  timing of the top, after its own hold repair on the models, has no
  violation at either corner (`runs/release_1_0_1.rst`). Its flat reference
  reads one SPEF file per corner in which each boundary net is one network
  (`flow/top_spef.py`, with `make top-spef` and its fault case).
- Release 1.0.1: the release run of commit `7c09fe6` from a clean clone with
  an empty build folder, SIGNOFF PASS with the record judged, every own
  check, the trial top included, and SIGNOFF PASS with `--release`
  (`runs/release_1_0_1.rst`). The layout equals release 1.0's by every
  recorded figure, the picture and the exit tables.

Open:

- The models are pessimistic without the top's derates by about 5% of each
  path, since they carry the block's derates: up to 34.3 ps at
  `qp_data` setup at SS, beyond the aim of 30 ps at 46 pins
  (`qp_data` outputs and `qp_ready`). With the top's 5% the pessimism is gone.
- A rebuild is not exact from global routing on, on any host
  (`runs/host_rebuild.rst`, and "What a rebuild may move" above). At 8
  threads the clock-tree stage does not decide the mirror orientation of two
  hold buffers the same way in every run; at one thread it repeated. The
  flow does not remove this yet, because doing so changes the layout.
- Hold buffers: the clock-tree stage inserts 13,301 hold buffers (4.4% of
  the cell area). Most drive scan inputs, because chains are stitched by
  location before the tree and a hop between two leaf clock nets keeps a
  median 0.8 ps of hold slack at FF. A trial that regroups the chains by leaf
  net after the tree (`flow/scan_reorder.tcl`, `runs/scan_reorder.rst`) cut
  them to 6,940 at the clock-tree stage. It has not been routed and is not in
  the flow.
- Sign-off never times a change of `scan_en`, because both modes hold it by
  case analysis. The flow gives it 11 core cycles, which the tester must
  respect (integration notes, Scan).
- The timing models hold the functional mode only. Scan shift is timed at
  the top flat, with `aqp.v`, the SPEF files and `aqp_shift.sdc`.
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
bank clocks, the bench fault cases, the read-back of every hand-off view, the
timing models arc by arc included, the SPEF stitch of the trial top's flat
reference (`make top-spef`), and the trial top level on the views
(`make top-trial`), each with its fault case. Run it without `-j`: the trial's
fault case reads the trial's own results. `make signoff SIGNOFF_ARGS=--record`
renews `runs/signoff.csv`.

Stage targets are `make synth`, `floorplan`, `place`, `stitch`, `cts`,
`groute`, `route`, `eco`, `finish` and `views`. Each stage writes its database
to `build/aqp/STAGE/aqp.odb` and runs again only when the content of its
inputs changes. Other targets: `make cells` (cell counts at LANES = 1 and 2),
`make congestion`, `make sparse-rate`, `make readback`, `make clock-report`
and `make stage-slack`. `make top-trial VIEWS=DIR` builds the trial top level
on the views in `DIR`, times it through the early and late models and flat
(with one stitched SPEF a corner), and fails where the models read more than
10 ps more slack than flat timing at a boundary pin, without the top's
derates or with them, or where flat timing of the repaired top has a
violation with derates; `make top-trial-fault` is its fault case. It takes
about 12 minutes on 4 threads.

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
| `tests/` | generated bench cases, the hand-written SPEF case of `make top-spef` (`tests/cases/top_spef`), and the project's own check benches, proofs and fault cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run records, the table of runs, the exit tables and the recorded sign-off figures |
