Trial: spread of the register clock arrivals after the tree
============================================================

Release 1.0.1 leaves the ``clk`` registers 115.7 ps apart at SS after the
clock-tree stage and 104.9 ps apart when routed. This trial finds where the
spread comes from and changes the tree part of ``flow/cts.tcl`` (from
``clock_tree_synthesis`` to the report before repair). Every run started from
the stitched database of release 1.0.1 (commit ``7c09fe6``), ran only the tree
part and its reports, on 4 threads, with placement estimates of the wires
(clock wires on M5). Arrivals are the latest rising edge at SS and the
earliest at FF, with the 5% derate, at the 12,309 ``clk`` register clock pins.

Cause
-----

We traced every register's clock path back to the port and timed each stage.
Inside a leaf cluster the registers lie within 2.4 ps of each other, so the
whole spread is between clusters. Grouped by clock gate (33 gated groups and
the 1,012 free registers behind ``clk_regs``), 81% of the SS variance lies
between groups and 19% inside them.

The tree builder puts the 34 clock gates on a tree of their own, as if they
were macros, and balances it against the register tree with delay buffers
from its own delay model. At SS the gate inputs arrive between 157.5 and
261.0 ps, and the subtrees below the gates take 64 to 180 ps. The group
midranges came out between 327.0 ps (``u_lane0.u_gate_bank_even``) and
383.9 ps (``lane1.u_lane1.u_gate_arith_odd``), so the gated branches arrive
both early and late against the free registers (midrange 358.8 ps).

Inside the large groups the leaf stage (branch wire and leaf buffer) takes 46
to 95 ps, because the branch nets at the bottom of the H-tree reach up to
15 leaf buffers over 70 to 130 um. Six registers were left on branch nets
(``clknet_1_0__leaf_u_prop_out.lane[1].entry[2].entry_clk`` and others)
and arrived at 290.7 to 327.6 ps, 30 to 60 ps ahead of their groups. They
set the first arrival of the whole clock.

Fix
---

* Every register on a branch net gets a BUFx4 leaf buffer (10 groups), not
  only those with a slow edge.
* Each group whose midrange is more than 12 ps ahead of the latest group's
  gets a BUFx12 ahead of its clock gate (or of ``clk_regs``), in up to four
  passes against a fixed target (374.3 ps). 32 buffers went in. A first
  attempt with BUFx2 failed: at the end of a long tree wire one BUFx2 added
  up to 77 ps at SS, so groups overshot and the target crept up by 10 ps per
  pass (127.2 ps skew).
* ``-dont_use_dummy_load``. The tree builder's 550 dummy loads added 0.76 mW
  at TT and 10.5 ps of spread at SS.

Results
-------

The release column is the committed tree part run the same way, which
reproduced the release's own report (115.7 ps at SS, 69.8 ps at FF) within
0.1 ps. Clock power is the TT power of the clock tree cells (buffers, clock gates,
their output nets and the register clock pins they drive) from
``report_power`` with every clock toggling and 0.1 input activity. It is a
figure for comparing trials, not the sign-off's workload power.

=================================== ============== ===============
after the tree, before repair       release tree   this tree
=================================== ============== ===============
``clk`` register skew, SS           115.6 ps       81.9 ps
``clk`` register skew, FF           69.8 ps        46.1 ps
``clk`` first / last arrival, SS    291.5 / 407.2  337.8 / 419.7
``ring_clk`` skew, SS               74.5 ps        30.9 ps
BUFx24 / BUFx12 / BUFx8 / BUFx4     146/88/877/5   147/120/877/10
dummy loads                         550            0
clock cell power, TT                9.24 mW        8.45 mW
setup WNS, SS                       +5.4 ps        +5.9 ps
hold endpoints below 0              4,214          4,650
hold WNS / TNS, FF                  -63.2 ps /     -51.6 ps /
                                    -52.4 ns       -45.9 ns
max slew violations, SS             0              0
=================================== ============== ===============

::

    [INFO FLW-0008] gave 10 groups of registers on branch nets a leaf buffer
    [INFO FLW-0031] 374.3 ps register midrange, 32 clock delay buffers

The message is FLW-0034 in the committed script, whose number changed after
the trial.

The tree part wrote the same database, byte for byte, in two runs at 4
threads, one at 3 threads and one at 1 thread, so the variation seen at 8
threads in the release lies in the repair part of the stage.

Other settings tried
--------------------

========================================== ========== ========== ===============
tree part (release options plus)           skew SS    skew FF    clock power, TT
========================================== ========== ========== ===============
``-no_insertion_delay``                    250.8 ps   134.7 ps   9.03 mW
``-macro_clustering_size 1``               crashed (signal 11) in the tree builder
``-macro_clustering_size 2``, diameter 50  125.7 ps   72.6 ps    9.26 mW
``-dont_use_dummy_load``                   105.1 ps   61.9 ps    8.48 mW
and ``-sink_clustering_buffer BUFx4``      126.8 ps   68.0 ps    7.08 mW
leaf buffer resizing to the group's 90th   121.1 ps   62.2 ps    8.31 mW
percentile, then BUFx2 group delays
========================================== ========== ========== ===============

BUFx4 leaf buffers with the committed tree
------------------------------------------

The whole clock-tree stage (tree, scan regrouping and repair, one thread) ran
once more on the release 1.1 candidate's stitched database with
``-sink_clustering_buffer BUFx4_ASAP7_75t_L`` added, against the committed
stage on the same input.

=================================== ============== ===============
after the clock-tree stage          committed      BUFx4 leaves
=================================== ============== ===============
``clk`` register skew, SS           59.7 ps        80.9 ps
``clk`` register skew, FF           45.1 ps        38.0 ps
setup WNS, SS                       +5.8 ps        +10.6 ps
hold buffers                        3,453          3,674
clock delay buffers                 30             31
=================================== ============== ===============

Weaker leaves cost 21 ps of skew at SS, so they are not in the flow. Their
clock power was not measured on the workload.

Not run
-------

The repair part, global and detailed routing, the ECO and the sign-off
command were not run on this tree, so the routed skew, the hold buffer count
and the routed setup are not known. The hold endpoints before repair rose by
436, so the hold buffer count of the stage should be checked. The SRAM feeds
moved with the new tree: the lane 1 banks 2 and 3 are now clocked 53 ps
ahead of the register mean at SS (the step aims at about 60 ps), and two of
the four SRAM buffers hang on clock delay nets. Clock slew against the
sign-off's 60 ps limit at TT was not measured, and the 8-thread run was not
repeated.

The spread that is left (81.9 ps) lies inside the large gated groups, whose
leaf stages still differ by up to 50 ps (``lane1.u_lane1.u_gate_arith_odd``
spanned 49.5 ps in the last trial that was broken down by group). A 60 ps routed skew needs that leaf level balanced too, for
example with more H-tree levels under the large gates, and BUFx4 leaf
buffers then save 1.4 mW more.
