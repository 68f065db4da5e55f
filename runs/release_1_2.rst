Release 1.2 run: the crossings across resets
============================================

Release 1.2 mends the status and configuration crossings between ``clk`` and
``ring_clk`` across a reset of either domain (design review rows C1 to C3),
and bounds ``scan_en`` to chain 15 on ``ring_clk`` in the flow (C4). The RTL
changed in ``aqp_config`` and ``aqp_ring`` only, and the flow in the
functional SDC's test-mode branch. The outline, floorplan, tree, routing,
ECO and recovery scripts are release 1.1's.

``make build/aqp/views/aqp.lef THREADS=8`` ran in the working clone at
commit ``5eeebd2`` with an empty build folder, from 13:07 to 15:47.
``signoff run signoff/aqp.toml --record --out build/signoff/aqp`` then ran
on the result, and after it the own checks and ``signoff run
signoff/aqp.toml --release``, which judges the record. Later commits change
the bench, the documents and the own checks, but no stage's input.

.. image:: release_1_2.png
   :width: 600

The RTL changes
---------------

A reset of ``clk`` cleared ``status_request``, so it could withdraw a request
that the ring's synchroniser already held. The first ``clk`` edge out of
reset then loaded a new snapshot while the ring sampled it. The request now
follows the inverted acknowledge, and no reset of ``clk`` touches it. A ring
reset clears the acknowledge, the registers and the write toggle from its
second edge, one edge after the reset state that the ``clk`` side follows. The
``clk`` side holds its request while it sees the ring in reset and for two
cycles after, the ring answers again only from the sixth edge after its
reset and drops the first snapshot it answers, and no write is applied once
the reset reaches the handshake stage. Synthesis gives 71,824 cells and
12,230 flops, 71 cells and nine flops more than release 1.1's 71,753 and
12,221 (``synth_cleanup.rst``).

The proof (``make crossing-proof``, ``tests/formal/status_crossing.sby``)
runs ``aqp_ring`` and ``aqp_config`` under free clocks with a synchroniser
model whose first stage may take the old level for one more cycle. It proves
(PDR) that every ring load takes a snapshot that has not changed since the
ring's previous edge, and that every load of the configuration that a write
toggle starts takes held data that has not changed since the previous
``clk`` edge, while ``clk`` runs at least three times as fast as ``ring_clk``
around ring commands and resets. The copies that clear the request with a
``clk`` reset, or answer two edges after a ring reset, fail it
(``make crossing-proof-fault``). The bench's ``+test=status_reset`` places 64
short ``clk`` resets against the status request (``make status-reset``)::

    status snapshot loads checked: 504, 93 of them within 20 ns after a clk reset, 0 loaded a changing snapshot

On release 1.1's ``aqp_config.sv`` and ``aqp_ring.sv`` the same test gave
``BENCH FAIL: 121 errors``, for example::

    ERROR at cycle 773: ring loaded status snapshot 0 at 648.870 ns, but status_dropped went from 98 to 0 at 647.077 ns, after the ring_clk edge at 643.870 ns

The ``scan_en`` bound
---------------------

The flow's branch of ``constraints/aqp_func.sdc`` had cut the setup of
``scan_en`` to ``ring_clk``, and both sign-off modes hold ``scan_en``
constant. It now gives those paths ``set_max_delay`` of 11 core cycles
(9,258.7 ps), which the repairs of every stage see. ``make scan-en-check``
on the routed block::

    clock         SE pins      timed     worst ps
    clk             12309      12309       7613.3
    ring_clk          145        145       7879.3

Its fault case, the same check with the old false path, fails with ``FAIL  145
of 145 SE pins on ring_clk end no timed path from scan_en``.

Verdicts
--------

::

    SIGNOFF PASS aqp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run with ``--record`` wrote 17 figures to ``runs/signoff.csv``, so its
``record`` check did not compare. ``signoff run signoff/aqp.toml --release --out build/signoff/release``
on the same build then gave ``SIGNOFF PASS aqp: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``, with ``record`` judged (19 of
19 items). Nothing is pending in
``signoff/pending``. The own checks ran as two ``make -k`` groups, first the
ones that need no sign-off output and then ``stage-slack``,
``clock-report``, ``power-report`` and its fault case and ``scan-en-check``
again after a fix of its report's units (the first run printed the slack
scaled by 1e12, with the same verdict). Both exited with status 0: scan
shift 16 chains and 1,674 cycles, every fault case failing as it should,
the read-back of every view, and ``TOP TRIAL PASS`` with the models at most
38.4 ps pessimistic at SS without the top's derates (54 pins beyond 30 ps)
and at most 4.4 ps optimistic with them.

Figures against release 1.1
---------------------------

=====================================  ======================  ======================
figure                                 release 1.1             release 1.2
=====================================  ======================  ======================
synthesis cells (sign-off)             71,745                  71,816
setup slack, SS                        +15.1 ps                +15.1 ps
hold slack, FF / SS                    +5.9 / +24.0 ps         +4.8 / +12.0 ps
worst lane stage, routed SS            E8 +15.1 ps             E12 +15.2 ps
cell area                              10,933.4 um2            10,971.3 um2
standard cells (final)                 76,747                  76,941
wire length                            495,935 um              497,946 um
power, workload at TT                  73.63 mW                73.78 mW
power less the SRAMs                   14.77 mW                14.89 mW
leakage at SS                          266.0 uW                270.4 uW
hold buffers                           3,509                   3,845
``clk`` register skew SS, tree/routed  59.7 / 69.1 ps          75.2 / 87.6 ps
``clk`` port skew SS                   21.6 ps                 14.6 ps
clock slew TT                          49.0 ps                 41.7 ps
IR drop VSS / VDD                      1.10 / 0.70 %           1.03 / 0.72 %
global route M2 / M3                   37.5 / 38.0 %           37.3 / 36.8 %
=====================================  ======================  ======================

The worst setup path runs from ``u_prop_out.lane[0].second_pending`` to
``entry[1].stored_words[130]`` of the same lane, at +15.1 ps, which is the
recovery stage's floor. Skew grew by about 15 ps with the same tree scripts,
and its cause was not looked into. It stays an open item.

Stage times
-----------

From the write times of each stage's database, 8 threads (the clock-tree
stage on one), with a CI dry run and the proof runs sharing the machine for
part of the time.

===================================  ==========
stage                                time
===================================  ==========
synthesis to scan insertion          3.2 min
placement                            11.5 min
scan stitching, clock tree           1.1 and 4.6 min
global route and its repair          11.4 min
detailed route                       46.7 min
ECO (78,160 nets routed again)       52.1 min
recovery                             23.3 min
finish and views                     6.0 min
===================================  ==========

What was not done
-----------------

The build was not repeated, so the rebuild comparison of release 1.1 was
not made for release 1.2. The routed skew was not investigated. The crossing
proof's limits and the bench check's limits are listed in the README under
Open.
