Release run: make signoff from a clean clone of commit 77ea35a
==============================================================

This is the run that release 1.0 rests on. ``make signoff THREADS=8`` ran in
a fresh clone of commit ``77ea35a`` with an empty build folder. Synthesis to
the clock-tree stage ran in one session, and that session ended during global
routing. The next session ran the same command again in the same clone and
build folder, so every stage from global routing on ran there, and the stages
before it were kept because the content of their inputs had not changed. The
sign-off run inside ``make signoff`` had no ``--record``, so it judged
``runs/signoff.csv``. ``signoff run signoff/aqp.toml --release --out
build/signoff/release`` then ran on the same build.

.. image:: pass6.png
   :width: 600

The release database draws exactly the picture of the sixth pass, so the
picture is not committed twice (the finish stage's ``aqp.png`` is the same
file byte for byte).

Verdicts
--------

::

    SIGNOFF PASS aqp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff``'s sign-off run passed every check, ``record`` included, which
compares its figures with ``runs/signoff.csv``. The run with ``--release``
ended with the same line and marks its report as a release. Nothing is
pending in ``signoff/pending``.

Against the sixth pass
----------------------

Commit ``77ea35a`` differs from the sixth pass's ``4f8b4fe`` only in records,
documents, the own checks' SPEF names and a trial script that no stage runs,
so the release run should rebuild the sixth pass exactly. It did. Every
report of every stage from synthesis to the finish stage is the same byte for
byte, except the lines that give run times. The clock-tree database is the
same file. The global-route database differs in some bytes, but a dump of
every instance (name, master, location, orientation, status) and of every
net's route guides is the same for both. The finished block's DEF and the
hand-off views' abstract, netlists, timing models and SDC files are the same
files. The GDS and SPEF files differ only in their date stamps.

All 98 figures of the sign-off report equal the sixth pass's, apart from the
time that the RTL simulation took (3.5 s against 4.6 s). The README's table
therefore stands as it is, and its sixth pass column is this run's.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - README (sixth pass)
     - release run
   * - setup slack, ``func`` at SS
     - +9.6 ps
     - +9.618 ps (``qp_ready`` to ``u_mapper.u_output.mapper_ok``)
   * - hold slack, ``func`` and ``shift``
     - +4.0 ps at FF, +4.5 ps at SS
     - +3.954 ps at FF, +4.498 ps at SS
   * - power, workload at TT
     - 74.8 mW, 58.9 mW of it the SRAMs
     - 74.76 mW, SRAMs 58.86 mW, clock 3.99 mW
   * - static IR drop
     - 1.29% on VSS
     - 1.290% (9.031 mV)
   * - clock slew at TT
     - 41.0 ps
     - 41.003 ps
   * - ``clk`` port skew at SS
     - 38.3 ps
     - 38.35 ps
   * - mean ``clk`` arrival, SS and FF
     - 318.1 ps and 194.2 ps
     - 318.09 ps and 194.22 ps
   * - cells placed, utilisation
     - 87,293 at 63.3%
     - 87,293 at 63.31%
   * - wire, vias
     - 486,393 um
     - 486,392.6 um, 772,314 vias
   * - DRC, router markers
     - clean, 0
     - 0 and 0 (36,318 stock markers, not judged)
   * - lane rate, latency
     - 95.47%, 17 cycles
     - 95.47%, 17 cycles (min = max)
   * - synthesized cells, registers
     - about 71,800
     - 71,762, 12,221 registers

Stage times
-----------

Stage times were longer than the sixth pass's because other runs shared the
machine (a CI dry run in the first session, the trial top level and a second
sign-off run in the second).

.. list-table::
   :header-rows: 1

   * - stage, 8 threads
     - release run (s)
     - sixth pass (s)
   * - placement
     - 1,208
     - 1,008
   * - clock tree and repair
     - 443
     - 332
   * - global route and two repair rounds
     - 590 and 1,031
     - 395 and 717
   * - detailed route
     - 5,259
     - 4,521
   * - hold ECO
     - 5,943
     - 4,360
   * - finish
     - 169
     - 130
   * - sign-off run
     - 2,677
     - 1,432

Own checks
----------

``make signoff`` then ran the project's own checks (``make -k own-checks
targets four-state``), and every one passed, each fault case failing as it
should. The make target ended with status 0::

    SCAN SHIFT PASS: 16 chains, 1674 cycles
    pass  SLVT share 0.2% is at most 35%
    pass  6614 lane flops drive at most 24 load pins (largest 24, u_lane0.scaled_amount_e13[7]$_DFF_P__clone0; 0 over)
    lane rate over cycles 9672 to 17348: lane 0 3662 records (95.41%), lane 1 3666 records (95.52%), 3683 beats (95.96%), mapper records in 1.03% of beats
    READBACK PASS: every view read in its own session
    pass  every flop but the synchronisers is a scan flop (0 plain)
    FOUR-STATE PASS

The stage table and the clone record that ``make stage-slack`` wrote from this
run's database are the committed exit tables (``runs/exit_stage_slack.rst``,
``runs/exit_clone_record.rst``), which equal the sixth pass's line for line.

The trial top level of ``runs/top_trial.rst`` was built on this run's views.

Not run or not judged
---------------------

The scan chain regrouping of ``runs/scan_reorder.rst`` is not in the flow and
was not run. The timing models' optimism on output hold found by the trial
top level (``runs/top_trial.rst``) is not judged by any sign-off check and
stays open.
