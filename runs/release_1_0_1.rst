Release 1.0.1 run: make signoff from a clean clone of commit 7c09fe6
====================================================================

This is the run that release 1.0.1 rests on. ``make signoff THREADS=8`` ran
in a fresh clone of commit ``7c09fe6`` with an empty build folder, in one
session from 15:34 to 18:36 (make exited with status 0), on the 15-core AMD EPYC machine of the run
record "Rebuilds that differ from global routing on" (the rebuild of
``d8f15bd`` and the run of ``b7a4f82`` ran there too). The sign-off run inside
``make signoff`` had no ``--record``, so it judged ``runs/signoff.csv``.
``make own-checks`` now ends with the trial top level on this build's views
(``make top-trial``) and its fault case. ``signoff run signoff/aqp.toml
--release --out build/signoff/release`` ran on the same build from 18:03,
while the own checks were running.

Commit ``7c09fe6`` changes, against release 1.0's ``77ea35a``, the hand-off
timing models and their generator (``flow/model.tcl``, ``flow/model_lib.py``,
the ``views`` recipe), their read-back, the trial top level's scripts and
checks, the case test of the model, and records and documents. No stage
before ``views`` reads other inputs than in release 1.0. The stamps of the
stages that take every constraints file also list the trial top's
``constraints/aqp_top_trial.sdc``, added since, which no stage reads (the
stages read ``aqp_func.sdc`` only).

.. image:: pass6.png
   :width: 600

The finished block's picture (``build/aqp/final/aqp.png``) is release 1.0's
file byte for byte, so it is not committed twice.

Verdicts
--------

::

    SIGNOFF PASS aqp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff``'s sign-off run passed every check, ``record`` included.
The run with ``--release`` (18:03 to 18:17) ended with the same line and
marks its report as a release. Nothing is pending in ``signoff/pending``.

A CI dry run of ``7c09fe6`` (``.ci/run`` in a fresh clone, empty HOME, 4
threads) ended with ``ci: 11 passed, 0 failed``. The commit before it,
``001ce3f``, was the first candidate: its CI dry run failed in the model's
case test, which took the new hand-written SPEF case in ``tests/cases`` for
a stale generator case, and its release run was stopped during global
routing. ``7c09fe6`` names that case in the test and changes nothing else.

Against release 1.0
-------------------

The layout came out as release 1.0's. Release 1.0's build folder is not on
this machine, so its files could not be compared byte for byte; what was
compared is every figure that release 1.0's record and ``runs/signoff.csv``
give, the finished block's picture, and the flow's own figures. All are
equal:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 run (``77ea35a``)
     - release 1.0.1 run (``7c09fe6``)
   * - global route: hold WNS at FF before repair, repair
     - -17.2 ps, 91 + 41 hold buffers
     - -17.2 ps, 91 + 41 hold buffers
   * - hold ECO
     - 70 cells
     - 70 cells, 0 router markers
   * - setup slack, ``func`` at SS
     - +9.618 ps (``qp_ready`` to ``mapper_ok``)
     - +9.618 ps
   * - hold slack, ``func`` and ``shift``
     - +3.954 ps at FF, +4.498 ps at SS
     - +3.954 ps at FF, +4.498 ps at SS
   * - power, workload at TT
     - 74.76 mW, SRAMs 58.86 mW, clock 3.99 mW
     - 74.76 mW, SRAMs 58.86 mW, clock 3.99 mW
   * - static IR drop
     - 1.290% (9.031 mV)
     - 1.290% (9.031 mV)
   * - clock slew at TT, ``clk`` port skew at SS
     - 41.003 ps, 38.35 ps
     - 41.003 ps, 38.35 ps
   * - mean ``clk`` arrival, SS and FF
     - 318.09 ps and 194.22 ps
     - 318.09 ps and 194.22 ps
   * - cells placed, utilisation
     - 87,293 at 63.31%
     - 87,293 at 63.31%
   * - wire, vias
     - 486,392.6 um, 772,314 vias
     - 486,392.6 um, 772,314 vias
   * - DRC, router markers
     - 0 and 0 (36,318 stock markers, not judged)
     - 0 and 0 (36,318 stock markers, not judged)
   * - lane rate, latency, synthesized cells
     - 95.47%, 17 cycles, 71,762
     - 95.47%, 17 cycles, 71,762
   * - timed and excepted endpoints, exceptions
     - 52,460, 364, 10
     - 52,460, 364, 10

The run of record "Rebuilds that differ from global routing on" explains
why this was not certain: at 8 threads the clock-tree stage does not decide
every mirror choice the same way in every run, and of the four clean runs
of release 1.0's stage inputs on this machine, two (the run of ``b7a4f82``
and the rebuild of ``d8f15bd``) came out with other layouts. This run's
clock-tree database has the orientations (``hold14511`` MX, ``hold7721`` R0)
that also came out of two repeats of the stage alone, and the layout that
followed is release 1.0's by every figure above.

Built files
-----------

Against the run of ``b7a4f82`` (the same stage inputs, built on this
machine the same day), the synthesized netlist and the placed, stitched
databases are the same files, and the clock-tree database differs in the
orientation of ``hold7721``. From there on every built file differs except
the abstract (``aqp.lef``), which is the same file. Of the hand-off views:

.. list-table::
   :header-rows: 1

   * - view
     - against release 1.0
     - against the run of ``b7a4f82``
   * - ``aqp.lef``
     - not compared (no file), same layout by every figure
     - same file
   * - ``aqp.v``, ``aqp_pg.v``, ``aqp_func.sdc``, ``aqp_shift.sdc``, GDS, SPEF
     - not compared (no file), same layout by every figure
     - differ (other layout from global routing on)
   * - ``aqp_slow_early.lib``, ``aqp_slow_late.lib``, ``aqp_fast_early.lib``, ``aqp_fast_late.lib``
     - new in 1.0.1 (1.0 had ``aqp_slow.lib`` and ``aqp_fast.lib`` from ``write_timing_model``)
     - differ (other layout)

Stage times
-----------

From the write times of each stage's database, 8 threads. Other runs shared
the machine at times (a CI dry run of ``7c09fe6`` at 4 threads until about
15:55, and four one-thread repeats of the clock-tree stage from 15:59 to
16:06).

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis to scan insertion
     - 3 min
   * - placement
     - 10.7 min
   * - scan stitching, clock tree and repair
     - 1 and 3.2 min
   * - global route and its repair
     - 11.8 min (252 s routing, 411 s repair)
   * - detailed route
     - 43.6 min (2,598 s)
   * - hold ECO
     - 45.2 min (2,777 s)
   * - finish, views (models included)
     - 1.7 and 4.2 min
   * - sign-off run
     - 15.5 min
   * - own checks, the trial top included
     - 42 min (17:54 to 18:36), 12.5 min of it the trial top

Own checks
----------

``make signoff`` then ran the project's own checks (``make -k own-checks
targets four-state``), and every one passed, each fault case failing as it
should. The make target ended with status 0. Lines from its log::

    SCAN SHIFT PASS: 16 chains, 1674 cycles
    pass  SLVT share 0.2% is at most 35%
    pass  6614 lane flops drive at most 24 load pins (largest 24, u_lane0.scaled_amount_e13[7]$_DFF_P__clone0; 0 over)
    lane rate over cycles 9672 to 17348: lane 0 3662 records (95.41%), lane 1 3666 records (95.52%), 3683 beats (95.96%), mapper records in 1.03% of beats
    READBACK PASS: every view read in its own session
    top-spef: pass
    top-spef-fault: pass
    TOP TRIAL PASS
    pass  every flop but the synchronisers is a scan flop (0 plain)
    FOUR-STATE PASS

The stage table and the clone record that ``make stage-slack`` wrote from this
run's database equal the committed exit tables (``runs/exit_stage_slack.rst``,
``runs/exit_clone_record.rst``, from release 1.0) line for line (worst lane
stage E16 at +15.4 ps), and the clock report gives 104.9 ps of routed
``clk`` register skew at SS, as in release 1.0.

Trial top level on this build's views
-------------------------------------

.. image:: release_1_0_1_top.png
   :width: 600

``make top-trial`` built the trial top level of ``runs/top_trial.rst`` on this
build's views (4 threads): 375 s for the build (0 router markers, 25 of 25
M9 strap pins joined, both grid nets connected, 938 hold buffers from the
top's repair on the early models), then one model and one flat session per
corner, the flat ones on the stitched SPEF. Model less flat, in ps, over 414
pins for setup and 412 for hold; positive is optimism of the models, which
may be at most 10 ps:

.. list-table::
   :header-rows: 1

   * - corner and pass
     - setup, largest optimism
     - setup, largest pessimism
     - hold, largest optimism
     - hold, largest pessimism
   * - SS, no derates
     - -5.6 (none optimistic)
     - 34.3 (``qp_data[41]``)
     - -7.1 (none optimistic)
     - 25.1 (``scan_in[0]``)
   * - SS, derates
     - 4.2 (``ring_out_data[4]``)
     - 1.8 (``ring_in_data[1]``)
     - 3.3 (``ring_in_data[1]``)
     - 2.3 (``scan_in[15]``)
   * - FF, no derates
     - -3.9 (none optimistic)
     - 21.0 (``qp_data[41]``)
     - -3.0 (none optimistic)
     - 15.2 (``stat_data[6]``)
   * - FF, derates
     - 3.3 (``ring_out_data[4]``)
     - 3.8 (``ring_in_data[1]``)
     - 3.5 (``ring_in_data[1]``)
     - 1.7 (``ring_out_data[4]``)

The pessimism exceeds the aim of 30 ps only without the top's derates, at SS
setup, on 46 pins (``qp_data`` outputs and ``qp_ready``), because the models
carry the block's 5% derate on paths of about 700 ps. Flat timing of the
repaired top with derates, every endpoint inside the block included: setup
+15.4 ps and hold +7.2 ps at SS, setup +323.7 ps and hold +4.0 ps at FF (no
violation). ``make top-trial-fault`` (the fast session given the slow
models) failed as it should::

    FAIL  model fast: aqp_slow_early.lib is characterised at 0.63 V 100 C, the kit's fast cells at 0.77 V 0 C
    TOP TRIAL FAIL

Not run or not judged
---------------------

The klayout DRC deck, LVS, antenna and IR-drop analysis were not run on the
trial top. Scan shift was not timed at the top: the models hold the
functional mode only. The scan chain regrouping of ``runs/scan_reorder.rst``
is not in the flow and was not run. Release 1.0's built files were not
available to compare byte for byte.
