Trial: why the clock tree of release 1.2 spread further than release 1.1's
=========================================================================

Release 1.2 left the ``clk`` registers 75.2 ps apart at SS after the
clock-tree stage and 87.6 ps apart when routed, against 59.7 and 69.1 ps in
release 1.1, with the same tree scripts and an RTL change of some ten flops in
``aqp_ring`` and ``aqp_config``. This trial finds where the spread grew and
changes ``flow/cts.tcl``. Arrivals are the latest rising edge at SS with the
5% derate and placement estimates of the wires (clock wires on M5), as the
stage itself reads them. Every run below is the clock-tree stage alone on one
thread.

Inputs: the stitched database of release 1.2 (build of ``5eeebd2``), that of
release 1.1 rebuilt from ``8f9544c`` at 8 threads (its clock-tree stage gave
59.7 ps again, as in the release), and that of the candidate RTL
(``ac1b30c``), built to scan stitching at 8 threads.

Where the spread came from
--------------------------

A copy of the stage with reports between its steps, on both releases' stitched
databases (``clk`` register spread in ps):

==========================================  ============  ============
step of the release flow                    release 1.1   release 1.2
==========================================  ============  ============
tree builder and leaf buffers               55.8          86.8
group balancing, first pass                 53.7          74.3
group balancing, second pass                53.7          52.1
SRAM clock buffers hung on the tree         58.2          61.6
legalisation of the tree                    58.8          74.0
after timing repair (the stage's report)    59.7          75.2
==========================================  ============  ============

The balancing had brought release 1.2 to 52.1 ps. Two later steps then
changed the tree that it had measured:

* The SRAM clock buffers are hung after the balancing, each on the nearest
  tree net early enough for its pair. In release 1.2 two of the four nets
  were delay-buffer nets ahead of clock gates (``clock_delay_net_9`` and
  ``_3``), with 63.8 and 73.5 um of new wire. The groups behind them came
  9.5 to 21.9 ps later: ``lane1.u_gate_bank_odd`` +21.9,
  ``u_lane0.u_gate_bank_odd`` +20.5, both lanes' ``bank_even`` groups +10.0
  and +10.4, and four ``u_prop_out`` entries +9.5 to +11.2.
* The tree builder places its buffers over other cells, and the stage
  legalised them only after balancing. That moved whole groups:
  ``lane1.u_gate_arith_even`` and ``_odd`` came 10.7 and 9.1 ps earlier,
  ``u_lane0.u_gate_arith_even`` 15.2 ps later.

In release 1.1 the same two steps added 4.4 and 0.6 ps, because the feed nets
and the moved buffers happened to lie away from the extreme groups. The RTL
change moved the placement, and with it which groups these steps hit.

The raw tree of the candidate spread further still. Its largest gated groups
had 30 to 48 ps inside them, and in each the late registers sat below one
branch buffer. In ``lane1.u_gate_arith_odd`` the builder's first two-way
split gave 31 of 52 leaf clusters to the lower branch and 21 to the upper,
31 being its cap of 60% of the clusters. The registers crowd into the lower
half of the group's box, so the upper branch buffer
(``clkbuf_2_2_0``, at 228.5, 89.5 um) drove 12 leaves at x 179 to 208 and
y 37 to 67 um. Its stage took 70.7 ps, where a branch beside its leaves took
40.8 ps, and its leaves' registers arrived up to 417.8 ps, 24 ps past the
group's midrange.

Changes to the stage
--------------------

* The tree is legalised right after the tree builder and after each balancing
  pass, so that every arrival is read on legal positions.
* The SRAM clock buffers are hung before the balancing, so that it measures
  the tree with their load. Their lead of 60 ps is taken against the
  register mean of that moment, moved by the amount that balancing then
  adds (the latest group's midrange less the register mean).
* ``-clustering_unbalance_ratio 0.9`` lets each split follow the placement.
* After balancing, each branch buffer above a register later than 15 ps past
  the target grows one size (BUFx12 to BUFx16f, BUFx16f to BUFx24), in up to
  two rounds, each kept only if the spread falls; the groups are then
  balanced again.

Results
-------

Each step on the candidate's stitched database, cumulative, after timing
repair (the stage's own report):

=======================================  =======  =======  =======  =======  =======
                                         release  legal,   ratio    ratio    branch
                                         flow     feed     0.8      0.9      growth
                                                  first
=======================================  =======  =======  =======  =======  =======
``clk`` register spread SS, ps           85.5     66.5     64.3     62.3     56.5
``clk`` register spread FF, ps           47.0     49.6     47.6     49.5     47.1
clock delay buffers                      27       50       43       39       39
branch buffers grown                     --       --       --       --       13
setup WNS SS, ps                         +0.7     +14.8    +0.7     +1.3     -1.5
hold WNS FF, ps                          +3.6     +2.6     +3.0     +3.0     +3.0
=======================================  =======  =======  =======  =======  =======

(-- where the step does not apply.)
The growth's second round would have taken the spread from 55.9 to 59.5 ps
and was undone. With the first two changes alone, release 1.1's stitched
database gave 53.7 ps (59.7 in the release) and release 1.2's 62.2 ps (75.2).

The candidate build's own clock-tree stage gave the last column's figures
again (``FLW-0034``: 377.8 ps target, 39 delay buffers, 13 branch buffers
grown). Its routed figures are in the release record.

What was not done
-----------------

The ratio was tried at 0.8 and 0.9 only, and the growth only with the
thresholds above. The routed spread was not predicted here; in release 1.1
routing added 9.4 ps to the stage's figure and in release 1.2 12.4 ps.
