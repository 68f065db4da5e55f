Release 1.3 run: the ring's reset state, and the clock tree balanced on the tree it keeps
=========================================================================================

Release 1.3 mends a ring reset of the shortest allowed length, which reached
the core as a write of the ring's reset values (design review row C5), and
changes the clock-tree stage after release 1.2's ``clk`` skew grew from 69.1
to 87.6 ps (routed, SS) with an RTL change of some ten flops
(``tree_balance.rst``). The RTL changed in ``aqp_ring`` and in one
connection of ``aqp``, and the flow in ``flow/cts.tcl`` only. Outline,
floorplan, routing, ECO and recovery scripts are release 1.2's.

``make THREADS=8 stitch`` and then ``make THREADS=8 views`` ran in the
working clone with the stage inputs of commit ``b3dcd40``, into a build
folder that held release 1.2's stages, from 19:15 to 22:31: every stage from
synthesis on ran again, since the RTL changed. The recovery stage's first
run was stopped at 22:06 by a stray ``pkill`` that matched its ``make``, and
``make THREADS=8 views`` then ran recovery, finish and views again from the
ECO database. ``make signoff SIGNOFF_ARGS=--record`` then ran sign-off with
``--record`` and the own checks, and ``signoff run signoff/aqp.toml
--release`` ran last, on the same build.

.. image:: release_1_3.png
   :width: 600

The RTL change
--------------

With ``ring_rst_n`` sampled low at two ``ring_clk`` edges, the registers, the
write toggle and the acknowledge cleared at the edge at which ``ring_reset``,
the state that the ``clk`` side follows, fell. After three writes the toggle
stood at 1, so its clear crossed together with the end of the reset state,
and the ``clk`` side loaded the reset values. ``aqp_ring`` now drives the
reset state that crosses to ``clk`` from a register of its own. It rises one
edge after the synchronised reset; the clear runs from two edges later for
as long as the reset lasts; and the state falls two edges after the last
clear, for a reset of any length. Synthesis gives 71,613 cells (sign-off's
count), against 71,816 in release 1.2.

The crossing proof (``make crossing-proof``) gained two properties: the
configuration copies change only after a write applied since the last ring
clear and the last toggle load, and the ring answers no request before the
sixth edge after its first edge out of reset. PDR proves both with the old
ones in about two and a half minutes, and the cover task reaches a toggle
load after a ring reset. Of the three copies in ``make
crossing-proof-fault``, the one with release 1.2's clear and reset-state
timing (``clear_at_fall``) fails both new write properties at step 109, the
one that withdraws the status request fails the snapshot property at step
134, and the one that answers two edges after a ring reset fails the
answer-timing property at step 76. That last copy keeps the snapshot safe
now that the reset state lasts two edges past the clear, so only the
answer-timing property refutes it.

The bench's ``+test=ring_reset_short`` writes ``frame_width`` 14,
``frame_height`` 2 and ``base_qp`` 22, runs a one-record pass on each lane and
a mapper frame, holds ``ring_rst_n`` low across exactly two ``ring_clk``
edges (changed at falling edges, counted by the bench), and runs the same
traffic again, checking every ``prop`` and QP beat. On this RTL::

    ring reset short: 2 lanes, 8 prop beats and 4 QP beats at base_qp 22 checked after a ring reset of 2 edges
    BENCH PASS

On a copy with release 1.2's clear and reset-state timing
(``make ring-reset-short-fault``) the run stops at 201 errors, among them::

    ERROR at cycle 657: QP beat 4: expected last 0 data 1616161616161616, seen last 0 data 2020202020202020
    ERROR at cycle 715: lane 1 odd stream: beat 3 of pass 1 has prop_last 0, expected 1 (4 of 4 even and 4 of 4 odd beats taken)

The clock-tree stage
--------------------

``tree_balance.rst`` gives the cause and the trials. The stage now legalises
the tree before each measurement, hangs the SRAM clock buffers before the
group balancing, lets the tree builder's splits follow the placement
(``-clustering_unbalance_ratio 0.9``) and grows late branch buffers. Its own
report on this build::

    [INFO FLW-0038] round 1: 13 late branch buffers grown, clk spread 61.9 to 55.9 ps
    [INFO FLW-0038] round 2: 4 late branch buffers grown would take the clk spread from 55.9 to 59.5 ps; kept as they were
    [INFO FLW-0034] 377.8 ps register midrange, 39 clock delay buffers, 13 branch buffers grown, group midranges 366.8 to 390.8 ps

and after timing repair 56.5 ps at SS and 47.1 ps at FF. Routed, the spread
is 71.2 ps (``make clock-report`` on sign-off's parasitics), above the
69.1 ps of release 1.1 and the target of 60 ps. Routing moved the groups'
arrivals by 5 to 38 ps against the stage's placement estimate, most where a
group's tree wires are longest (``lane1.u_gate_arith_odd``, 38 ps earlier),
so the groups that the stage had balanced came apart again. The stage
estimates clock wires as M5; the routed clock nets of this build lie 56.7%
on M2 and M3, 36.7% on M4 and M5 and 6.5% on M6 and M7 (``report_wire_length``
over the 1,154 tree nets of the ECO database).

Verdicts
--------

::

    SIGNOFF PASS aqp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run with ``--record`` renewed ``runs/signoff.csv`` (cell area, hold and
setup slack, power, synthesis cells, timed endpoints and wire length moved).
``signoff run signoff/aqp.toml --release --out build/signoff/release`` on the
same build then gave ``SIGNOFF PASS aqp: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``, with ``record`` judged (19 of 19 items).
Nothing is pending in ``signoff/pending``.

The own checks ran in one ``make -k own-checks targets four-state`` after
sign-off, and no target failed: scan shift 16 chains and 1,674 cycles, no
SLVT share over 0.0%, lane flops at most 23 load pins, no cell without a
load, every lane stage positive (worst E3 +15.4 ps), every SE pin timed
from ``scan_en`` (12,304 on ``clk``, worst +7,431.0 ps; 146 on ``ring_clk``,
+7,753.5 ps), the sparse lane rate 95.41% and 95.52%, the read-back of every
view, ``TOP TRIAL PASS`` with the models at most 38.3 ps pessimistic at SS
without the top's derates (54 pins beyond 30 ps) and at most 5.4 ps
optimistic with them, ``FOUR-STATE PASS``, and every fault case failing as
it should.

Figures against release 1.2
---------------------------

=====================================  ======================  ======================
figure                                 release 1.2             release 1.3
=====================================  ======================  ======================
synthesis cells (sign-off)             71,816                  71,613
setup slack, SS                        +15.1 ps                +15.4 ps
hold slack, FF / SS                    +4.8 / +12.0 ps         +7.7 / +18.2 ps
worst lane stage, routed SS            E12 +15.2 ps            E3 +15.4 ps
cell area                              10,971.3 um2            10,908.6 um2
standard cells (final)                 76,941                  76,448
wire length                            497,946 um              500,166 um
power, workload at TT                  73.78 mW                73.77 mW
power less the SRAMs                   14.89 mW                14.90 mW
leakage at SS                          270.4 uW                270.1 uW
hold buffers                           3,845                   3,423
``clk`` register skew SS, tree/routed  75.2 / 87.6 ps          56.5 / 71.2 ps
sign-off's ``clock_skew`` figure       82.1 ps                 66.2 ps
``clk`` port skew SS                   14.6 ps                 22.4 ps
clock slew TT                          41.7 ps                 37.9 ps
IR drop VSS / VDD                      1.03 / 0.72 %           1.03 / 0.68 %
global route M2 / M3                   37.3 / 36.8 %           36.6 / 37.0 %
=====================================  ======================  ======================

Power at TT on the sign-off workload by group (``make power-report``), in mW:

==================  ===========  ===========  ===========
group               release 1.1  release 1.2  release 1.3
==================  ===========  ===========  ===========
clock network       3.846        3.916        3.970
registers           6.458        6.460        6.441
hold buffers        0.110        0.155        0.119
other logic         4.358        4.356        4.374
all but the SRAMs   14.771       14.888       14.904
==================  ===========  ===========  ===========

The clock network holds 39 delay buffers ahead of clock gates (30 in
release 1.1), 16 of the tree builder's own delay buffers (13) and 13 branch
buffers grown to ``BUFx16f``. Its 0.12 mW over release 1.1 is larger than the
hold buffers' 0.04 mW saving, so power outside the SRAMs stays above release
1.1's 14.77 mW.

A second ECO, balanced on the routed tree
-----------------------------------------

``flow/trial_routed_balance.tcl`` is the ECO stage with one step added
ahead of its hold repair: on the extracted wires of the routed block, the
clock gate groups whose earliest registers open the spread each get a
``BUFx12`` ahead of their gate, earliest first, as long as none of their
registers then passes the latest register, and a setup repair runs if setup
is negative. It ran once, in place of ``flow/eco.tcl``, on this build's
routed database (commit ``b3dcd40``), in a build folder of its own, at 8
threads beside the own checks; a first attempt was killed by the kernel when
memory ran out beside the sign-off run. It is not in the flow, and no
recovery, finish, sign-off or own check ran on its result::

    [INFO FLW-0041] routed_clock_delay_0 ahead of lane1.u_lane1.u_gate_arith_odd.u_cell: clk registers 327.7 to 352.9 ps
    [INFO FLW-0041] routed_clock_delay_1 ahead of u_lane0.u_gate_arith_even.u_cell: clk registers 330.1 to 370.1 ps
    [INFO FLW-0039] 2 clock gate groups delayed on the routed tree, clk spread 69.7 ps, expected 60.6 ps

``make clock-report``'s script on its ECO database and ECO parasitics gave
59.9 ps at SS (325.9 to 397.2 ps in this build's ECO database, 337.2 to
397.1 ps there) and 53.5 ps at FF. The hold repair that follows added 210
buffers (40 in the release's ECO), timed on wire-load estimates of the new
nets, and after the reroute hold at FF was -10.2 ps (TNS -397.3 ps, first
endpoint ``lane1.u_lane1.column_field_e13[1]``), with setup +12.3 ps at SS
before recovery. A second hold round on extracted wires would be needed, and
the power of the 2 delay buffers and the extra hold buffers was not
measured.

Stage times
-----------

From the write times of each stage's database, 8 threads (the clock-tree
stage on one), with CTS trials, proofs and a CI dry run sharing the machine
for part of the time.

===================================  ==========
stage                                time
===================================  ==========
synthesis to scan insertion          about 7 min
placement and scan stitching         10.5 min
clock tree                           7.2 min
global route and its repair          10.0 min
detailed route                       40.0 min
ECO (77,601 nets routed again)       49.2 min
recovery (second run)                21.5 min
finish and views                     4.2 min
===================================  ==========

What was not done
-----------------

The build was not repeated, so no rebuild comparison was made. The routed
skew and the power outside the SRAMs miss what release 1.1 stated (69.1 ps
and 14.77 mW) and their targets; the README lists both as open.
