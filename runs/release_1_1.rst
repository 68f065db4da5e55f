Release 1.1 run: two clean builds of commit 1a5c78c
===================================================

This is the run that release 1.1 rests on. Release 1.1 takes back power and
area that closure spent in release 1.0.1. The RTL, the bench and the outline
are release 1.0.1's, and the flow changes in the places listed below.

``make signoff THREADS=8`` ran in a fresh clone of commit ``1a5c78c`` with an
empty build folder (build A, from 00:28). A second fresh clone of the same
commit built the block into another empty folder at the same thread counts
(build B, ``make build/aqp/views/aqp.lef THREADS=8``). The two ran side by
side up to global routing. B then waited until A's ECO stage had written its
database before it began detailed routing, because each detailed route holds
about 25 GB and the machine has 47 GB. ``signoff run signoff/aqp.toml
--release --out build/signoff/release`` ran on build A from 03:56.

.. image:: release_1_1.png
   :width: 600

Against release 1.0.1 the flow changes in six places:

* Synthesis drops the ``keep`` attribute after ``abc``, so the 17 ``INVx1``
  cells that drove only kept ``bank_weight_e13`` names are gone
  (``synth_cleanup.rst``). ``make check-cells`` fails on any cell that
  drives no pin.
* The clock tree has no dummy loads, every register on a branch net gets a
  leaf buffer, and each clock gate group whose arrivals lie more than 12 ps
  ahead of the latest group gets a ``BUFx12`` ahead of its gate
  (``clock_skew.rst``).
* The scan chains are regrouped by leaf clock net after the tree
  (``scan_reorder.rst``), with the same 16 chains, ports, lengths and parity.
* The tree stage repairs hold with ``HB4xp67`` in RVT first and ``BUFx2``
  after. At FF ``HB4xp67_ASAP7_75t_R`` gives 41.0 ps for 0.102 um2, 402 ps
  per um2, against 170 ps per um2 for ``BUFx2_ASAP7_75t_L`` (12.4 ps for
  0.073 um2, 1 fF load, 15 ps input slew). It is a delay cell of about 80 to
  100 ps at SS, so it goes only where setup allows, and ``BUFx2`` mends the
  rest. The other repairs keep ``BUFx2``, and the kit's other hold cells
  stay in the dont-use list.
* A new stage between the ECO and the finish stage swaps every LVT data
  cell, flop and hold buffer outside the clock network to RVT in place, and
  puts back to LVT every cell under 15 ps of setup slack at SS and every
  driver of a load with more than 288 ps of slew (``vt_recovery.rst``).
* The clock-tree stage runs on one thread (``host_rebuild.rst``), and the
  GDS is written without timestamps.

Verdicts
--------

::

    SIGNOFF PASS aqp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff``'s sign-off run passed every check, ``record`` included: its
figures equal those of ``runs/signoff.csv``, which ``--record`` wrote from a
candidate build of the same flow (see "Against the candidate" below).
Nothing is pending in ``signoff/pending``. The run with ``--release``
(03:56 to 04:16, while build B was in its recovery stage) ended with the same line, marks
its report as a release, and gives the same figures but the RTL
simulation's run time.

``make signoff`` itself ended with status 2, because three own checks
failed on this build. Their causes were in the checks, not in the block, and
each was fixed and run again on build A (see "Own checks"). A CI dry run of
``6800a9d`` (``.ci/run`` in a fresh clone, empty HOME, 4 threads) ended
with ``ci: 11 passed, 0 failed``.

The two builds
--------------

``make compare-builds`` (``flow/compare_builds.py``) compared the two build
folders stage by stage, every file but the logs byte for byte. A stage
report that differs only in its run-time lines counts as equal and is
listed, and so does a SPEF file that differs only in the ``*DATE`` line of
its header::

    synth      same 6 files equal; logs equal 0, differ 1
    floorplan  same 3 files equal; logs equal 1, differ 0
    macros     same 3 files equal; logs equal 1, differ 0
    pins       same 2 files equal; logs equal 1, differ 0
    taps       same 2 files equal; logs equal 1, differ 0
    pdn        same 2 files equal; logs equal 1, differ 0
    scan       same 3 files equal; logs equal 1, differ 0
    place      same 9 files equal; equal but for run times: area.rpt; logs equal 2, differ 0
    stitch     same 4 files equal; logs equal 1, differ 0
    cts        same 10 files equal; equal but for run times: area.rpt; logs equal 1, differ 0
    groute     same 9 files equal; equal but for run times: groute.rpt; logs equal 0, differ 1
    route      same 4 files equal; equal but for run times: route.rpt; logs equal 0, differ 1
    eco        same 8 files equal; equal but for run times: eco.rpt; equal but for the SPEF date: aqp.spef routed.spef; logs equal 0, differ 1
    recover    same 4 files equal; equal but for run times: vt.rpt; logs equal 1, differ 0
    final      same 8 files equal; equal but for run times: area.rpt; equal but for the SPEF date: aqp.spef; logs equal 3, differ 0
    views      same 13 files equal; equal but for the SPEF date: aqp_fast.spef aqp_slow.spef; logs equal 3, differ 2
    COMPARE PASS: every stage's files equal, logs not judged, run-time lines and SPEF dates as listed

Every stage's database, the netlists, the GDS, the abstract, the timing
models and the constraints are the same files in both builds. The SPEF
files that the extractor writes in the ECO and finish stages, and their
copies among the views, carry the time of extraction in their header and
differ in that line only. The first run of the comparison, before the SPEF
date rule was added (``ef3a9b4``), failed on exactly these five files and
on nothing else.

Targets
-------

The recovery targets, against release 1.0.1's release run. Power less the
SRAMs is ``power_mw`` (73.63 mW) less ``macro_power_mw`` (58.86 mW).
Leakage and the routed skew come from ``make power-report`` and ``make
clock-report`` on build A.

================================== ================= =================== ===========
figure                             release 1.0.1     release 1.1         target
================================== ================= =================== ===========
power less the SRAMs, TT           15.90 mW          14.77 mW            14.3 mW
standard-cell leakage, SS 100 C    1,073.9 uW        266.0 uW (-75.2%)   537 uW
``cell_area_um2``                  11,636.5 um2      10,933.4 um2        11,050 um2
hold buffers, every stage          13,503            3,509               6,000
``clk`` register skew, SS, routed  104.9 ps          69.1 ps             60 ps
cells that drive no pin            17 ``INVx1``      0                   0
rebuild                            varies            same databases      exact
================================== ================= =================== ===========

Power and the routed skew miss their targets. The figures that must not get
worse:

================================== ================= ===================
figure                             release 1.0.1     release 1.1
================================== ================= ===================
setup, ``func`` SS                 +9.6 ps           +15.1 ps
hold, FF / SS                      +4.0 / +4.5 ps    +5.9 / +24.0 ps
SLVT share                         0.2%              0.0% (11 cells)
lane flop fanout                   24                24
static IR drop                     1.29%             1.10%
clock slew, TT                     41.0 ps           49.0 ps
``clk`` port skew, SS              38.3 ps           21.6 ps
lane rate, latency                 95.47%, 17        95.47%, 17
mutants, coverage                  100%, 100%        100%, 100%
die                                38,220.6 um2      38,220.6 um2
================================== ================= ===================

Power by group
--------------

``make power-report`` on each release's finished database, TT, sign-off
workload activity, in mW (release 1.0.1 from ``power_baseline.rst``):

===================== ========= ========= ========= ========= ========= =========
group                 1.0.1     1.1       internal  switching leakage   cells
                      total     total     (1.1)     (1.1)     (1.1)     (1.1)
===================== ========= ========= ========= ========= ========= =========
clock network         3.989     3.846     1.888     1.952     0.006     1,184
registers             6.663     6.458     5.620     0.830     0.008     12,451
hold buffers          0.566     0.110     0.057     0.052     0.000     3,509
other logic           4.680     4.358     1.643     2.704     0.010     59,603
all but the SRAMs     15.898    14.771    9.209     5.539     0.024     76,747
===================== ========= ========= ========= ========= ========= =========

The hold buffers gave 0.456 mW and the clock network 0.143 mW (516 fewer
cells, no dummy loads). The registers saved 0.205 mW, 0.211 mW of internal
power with the flops in RVT, and the other logic 0.322 mW. Leakage at
SS by group: clock network 64.4 uW (LVT), registers 76.5 uW, hold buffers
1.1 uW, other logic 124.0 uW. By threshold: LVT 7,671 cells and 149.9 uW,
RVT 69,065 cells and 115.4 uW, SLVT 11 cells and 0.7 uW.

The largest part of the 14.77 mW is the registers' internal power
(5.62 mW). The report finds 1,410 registers whose outputs never toggle on
the workload (0.355 mW at TT). Three changes each took a
share and together left 0.47 mW to go: the clock tree's rework, the hold
repair's new cell with the regrouped chains, and the Vt recovery. A fourth,
downsizing after the recovery (``downsize_trial.rst``), saved 0.053 mW and
cost 7.5 ps of setup, so it is not in the flow. The lever left is
gating the clocks of the free-running registers that seldom toggle, worth
up to about 0.9 mW by the upper bound in ``power_baseline.rst``. It needs a
change of the RTL or of synthesis, and this release keeps both as they
were.

Skew
----

``make clock-report`` on build A (late arrival with the 5% derate):

::

    clock     corner  sinks        pins       min      mean       max      skew
    clk       slow    registers   12309     318.9     350.2     388.0      69.1
    clk       fast    registers   12309     188.9     211.8     237.0      48.1
    ring_clk  slow    registers     142     124.4     127.9     143.2      18.7

On build A's clock-tree database, with placement estimates of the wires, the
same script gave 59.7 ps at SS and 49.2 ps at FF (``make clock-report
CLOCK_ODB=build/aqp/cts/aqp.odb CHECK_SPEF= CHECK_SPEF_FAST=``), so routing
added about 9 ps at SS. ``clock_skew.rst`` lists the tree settings and trials
that were run (insertion delay off, macro clustering, dummy loads, BUFx4
sink clustering and leaf buffers, leaf resizing, the group step). What is
left lies inside the large gated groups, whose leaf stages differ by up to
50 ps. The target needs that leaf level balanced, which no trial so far has
done without costing skew elsewhere.

Stages
------

==================================== ===================== =====================
stage figure                         release 1.0.1         release 1.1
==================================== ===================== =====================
synthesized cells                    71,770                71,753
placed cells after placement         79,405                79,375
``clk`` skew SS / FF after the tree  115.7 / 69.8 ps       59.7 / 49.2 ps
hops between leaf clock nets         8,171                 3,245
hold buffers, tree stage             13,301                3,453
hold buffers, global routes          132                   54
hold buffers, ECO                    70                    2
global route overflow                0                     0
setup WNS SS, global routes repaired +3.5 ps               +0.7 ps
setup WNS SS, routed, before ECO     +12.4 ps              +18.7 ps
setup WNS SS after ECO               +10.7 ps              +20.0 ps
setup WNS SS after recovery          none                  +15.1 ps
cells in RVT                         0                     69,065 of 76,747
wire                                 486,393 um            495,935 um
placed cells, final                  87,293                76,747
==================================== ===================== =====================

The regrouped chains are 65% longer from pin to pin, so the wire grew by 2%.

The recovery stage's report::

    all RVT      setup WNS slow  -233.8 ps  TNS -197544.8 ps  hold WNS fast   11.9 ps  slow   24.7 ps
    after inf    setup WNS slow    15.1 ps  TNS      0.0 ps  hold WNS fast    4.4 ps  slow   23.0 ps
    after 80     setup WNS slow    15.1 ps  TNS      0.0 ps  hold WNS fast    5.9 ps  slow   24.0 ps
    after 50     setup WNS slow -1105.5 ps  TNS -734135.6 ps  hold WNS fast    5.9 ps  slow   24.0 ps
    after 35     setup WNS slow -1105.4 ps  TNS -244458.1 ps  hold WNS fast    5.9 ps  slow   24.0 ps
    slew pass 1: 21 RVT drivers back to LVT
      guard pass 1: 6 cells back to LVT
    final        setup WNS slow    15.1 ps  TNS      0.0 ps  hold WNS fast    5.9 ps  slow   24.0 ps
    final        leakage SS   233.20 uW  RVT  69065  LVT   7671  SLVT   11 (0.01 %)

After the 50 ps retry the timing read -1,105.5 ps at SS. The slew step and
the guard then put 27 cells back to LVT, and the stage ended at +15.1 ps.
To trace it, the stage was run again on build A's ECO database (8 threads,
``STAGE_DIR`` of its own) from a copy of ``flow/vt_recover.tcl`` that stops
after the 50 ps round with these lines::

    puts $report "worst_slack before report_checks: [sta::worst_slack -scene slow -max]"
    set path [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack] 0]
    puts $report "find_timing_paths worst: [get_property $path slack] at [get_full_name [get_property $path endpoint]]"
    report_checks -path_delay max -scenes slow -fields {slew capacitance fanout input_pin} -digits 1
    puts $report "worst_slack after report_checks: [sta::worst_slack -scene slow -max]"
    report_checks -path_delay max -scenes slow -group_path_count 3 -digits 1

It repeated the stage's report up to that point and then gave::

    after 50     setup WNS slow -1105.5 ps  TNS -734135.6 ps  hold WNS fast    5.9 ps  slow   24.0 ps
    worst_slack before report_checks: -1105.481044459662
    find_timing_paths worst: 15.115686 at lane1.u_lane1.amount_rows_e8[16]$_DFF_P_/D
    worst_slack after report_checks: -1105.481044459662

No path that the timer reports is below +15.1 ps in that state (worst three
of each group: ``path delay`` +591.8 ps, ``clk`` +15.1, +15.6 and +15.8 ps,
``ring_clk`` +1,777.1 ps), while its worst-slack figure reads -1,105.5 ps.
The figure therefore belongs to no reported path, and which endpoint or
check it comes from was not found. The guard acts on it, and put 6 cells
back to LVT that no reported path needed (the slew step's 21 drivers went
back for their loads' slew). Sign-off timed the result at +15.1 ps. The stage's own leakage figure (233.2 uW) leaves out the
clock network's 1,184 cells, which ``make power-report`` counts (266.0 uW).

Own checks
----------

``make signoff`` then ran ``make -k own-checks targets four-state``. Lines
from its log::

    SCAN SHIFT PASS: 16 chains, 1674 cycles
    pass  SLVT share 0.0% is at most 35%
    pass  6614 lane flops drive at most 24 load pins (largest 24, u_lane0.scaled_amount_e13[7]$_DFF_P_; 0 over)
    pass  0 standard cells drive no load pin or port
    lane rate over cycles 9672 to 17348: lane 0 3662 records (95.41%), lane 1 3666 records (95.52%), 3683 beats (95.96%), mapper records in 1.03% of beats
    READBACK PASS: every view read in its own session
    top-spef: pass
    top-spef-fault: pass
    FOUR-STATE PASS

Every other check and fault case passed, ``compare-builds-fault``,
``power-report-fault``, ``stage-slack-fault`` and ``clock-report-fault``
among them, except three:

* ``check-cells-fault``: the broken copy moved 40% of the LVT logic cells to
  SLVT. With most cells in RVT that was 3,069 cells, 4.0%, so the SLVT part
  of the case passed where it should fail (the fanout and idle-cell parts
  failed as they should). The copy now moves 40% of the LVT and RVT logic
  cells (``169eac3``), and the case, run again on build A, reached 40.0%
  and failed as it should.
* ``top-trial`` and ``top-trial-fault``: the trial top reads the RVT LEF,
  and its filler step stopped with DPL-0050 (no fillers for RVTN) because
  the RVT fillers were not in its list. With them (``8c790fb``) both were
  run again on build A's views (commit ``8c790fb``, 4 threads). The trial
  top built in 388 s (0 router markers, 25 of 25 M9 strap pins joined, 664
  hold buffers from the top's repair on the early models, against 938 on
  release 1.0.1's views), and ended with ``TOP TRIAL PASS``. With the top's
  derates the models read at most 6.2 ps more slack than flat timing at any
  boundary pin (SS hold, ``ring_in_data[1]``), and flat timing of the
  repaired top had no violation (setup +15.1 ps and hold +13.3 ps at SS,
  setup +306.8 ps and hold +5.9 ps at FF). Without derates the models never
  read more slack than flat timing, and their pessimism passes 30 ps only at
  SS setup, on 53 ``qp_data`` pins (largest 37.3 ps, ``qp_data[53]``). The
  fault case failed as it should::

      FAIL  model fast: aqp_slow_early.lib is characterised at 0.63 V 100 C, the kit's fast cells at 0.77 V 0 C
      TOP TRIAL FAIL

The stage table from build A's database has every lane stage positive at
SS, the worst E8 at +15.1 ps (release 1.0.1: E16 at +15.4 ps).

The whole of ``make signoff`` again
-----------------------------------

With the three fixes in, ``make signoff THREADS=8`` of commit ``f927491``
ran on build A's folder from 03:58 to 05:05. Make found every stage up to
date, because no stage's input changed after ``1a5c78c``, and ran the
sign-off command and the own checks only. The sign-off run ended with
SIGNOFF PASS (29 checks, record judged), every own check passed with its
fault case, ``TOP TRIAL PASS`` and ``FOUR-STATE PASS`` among them, and make
exited with status 0. The build comparison's fault case was changed once
more after that run (``ef3a9b4``, the SPEF date rule) and passed on build A
with that version, as did ``make compare-builds`` against build B. A CI
dry run of ``ef3a9b4`` (fresh clone, empty HOME, 4 threads) ended with
``ci: 11 passed, 0 failed``.

Against the candidate
---------------------

``runs/signoff.csv`` was written by ``make signoff SIGNOFF_ARGS=--record`` on
a candidate build of stage inputs ``ac918f5``, built stage by stage in one
folder, with synthesis to scan stitching on 4 threads and the rest on 8.
Commit ``1a5c78c`` differs from it only in the GDS writer (no timestamps)
and in own checks. Build A's sign-off figures equal the candidate's to the
last digit that the report gives (setup +15.1 ps, hold +5.909 ps, power
73.6323 mW, 495,934.9 um of wire, 76,747 cells), the recovery stage's report
is the same, and the finished block's picture is the same file.

Stage times
-----------

Build A, from the write times of each stage's database, 8 threads (the
clock-tree stage 1). B and a CI dry run shared the machine.

==================================== =====================
stage                                time
==================================== =====================
synthesis to scan insertion          3.4 min
placement                            10.7 min
scan stitching, clock tree           1.0 and 4.5 min
global route and its repair          11.6 min
detailed route                       44.8 min
hold ECO                             41.7 min (77,976 nets routed again)
Vt recovery                          18.8 min
finish and views                     4.6 min
sign-off run                         about 16 min
own checks                           36 min (top trial failed early)
==================================== =====================

Build B ran synthesis to global routing beside A and finished each of
those stages within 25 s of it. It waited from 00:59 to 02:26 for A's ECO
stage, then took 43.8 min for detailed routing, 42.2 min for the ECO,
29.7 min for the recovery (with the ``--release`` run and the second ``make
signoff`` beside it) and 4.3 min for finish and views, ending at 04:26.

Not run or not judged
---------------------

The downsized block of ``downsize_trial.rst`` was not routed. The endpoint
behind the recovery stage's -1,105.5 ps worst-slack figure was not found. The ECO stage still
routes every net again for two hold buffers.
