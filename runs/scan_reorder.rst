Trial: scan chains grouped by clock leaf net after the tree
===========================================================

The clock-tree stage of the sixth pass inserts 13,301 hold buffers, 4.4% of
the cell area, and most of them sit on scan inputs. This trial regroups the
chains once the tree is built and counts the buffers that the stage's hold
repair then needs. It ran on the sixth pass's stitched database with
``flow/cts.tcl`` as committed (the control) and with that script sourcing
``flow/scan_reorder.tcl`` after the leaf-buffer step and before
``repair_timing``, on 4 threads. The control reproduced the sixth pass's
stage exactly (6,612 endpoints under hold, -69.1 ps, 13,301 buffers).

Cause
-----

We rebuilt the fast-corner hold slack of every scan hop of the control from
its clock arrivals and clock-to-QN delays. Whether the two flops of a hop share
a leaf clock net decides it, far more than the order of their arrivals. A hop
on one leaf net keeps nearly all of its clock path in common, so the 5% derate
costs it little.

============================== ====== ========================= ==================
hop (control, location order)  hops   median hold slack at FF   under 10 ps margin
============================== ====== ========================= ==================
on one leaf net                4,252  17.2 ps                   0
between leaf nets              8,171  0.8 ps                    5,937
============================== ====== ========================= ==================

Sorting the flops by arrival in windows (latest first) only moves the cost
onto the hop between windows, which then climbs by the whole window's spread.
The reorder therefore visits the flops of each leaf net together, separately in
each half of a band because a chain runs east in the lower half and back west
in the upper half, and takes the groups in the order of their mean place along
the chain. The first and last flop of each chain stay on their ports, so
every chain keeps its flops, its length and its parity, and each new successor
goes onto the net where the old one sat, so no net gains a load.

Results
-------

================================== ============ ======================== =====================
after the clock-tree stage         control      grouped by leaf net      windows of 16
================================== ============ ======================== =====================
hold endpoints before repair       6,612        3,242                    4,926
worst hold before repair           -69.1 ps     -67.5 ps                 -66.5 ps
hold buffers inserted              13,301       6,940                    8,983
hold buffers that drive only SI    9,950        3,877                    5,968
hops between leaf nets             8,171        3,232                    5,987
scan hop length, pin to pin        23.2 mm      38.6 mm                  46.3 mm
half-perimeter of the SI nets      78.9 mm      92.5 mm                  99.2 mm
standard cells                     87,056       80,695                   82,738
setup WNS, slow                    +7.4 ps      +6.2 ps                  +7.4 ps
hold WNS, fast, after repair       +4.4 ps      +5.3 ps                  +5.7 ps
scan shift                         not run      PASS, 16 chains          PASS, 16 chains
stage time on 4 threads            317 s        284 s                    347 s
================================== ============ ======================== =====================

::

    [INFO FLW-0032] scan hops 23159 to 38564 um, leaf net changes 8171 to 3232
        final |       0 |    6940 |            0 |    +2.3% |  10.001 |   0.000 | lane1.u_lane1.numerator_e5[7]$_DFF_P_/D
    SCAN SHIFT PASS: 16 chains, 1674 cycles

Grouping by leaf net halves the tree stage's hold buffers. The worst hold
before repair hardly moves, because it lies on hops into
``u_lane0.bank_address`` bits from other leaf nets, which stay. The 1.2 ps of
setup lost sits on the control's own worst path (``u_input.beat[82]`` to
``u_input.stat_ready``), whose QN net now carries a longer scan hop (5.3 fF
against 5.1 fF). Longer hops load functional QN nets in general, so routed
setup must be watched when the step enters the flow.

Not run
-------

The trial stopped after the clock-tree stage. Global and detailed routing,
the ECO, routed timing, timing in the shift mode, ``make check-cells`` and the
sign-off command were not run on it, and the scan shift check was not run on
the control. The step is not in the committed flow: adding it to
``flow/cts.tcl`` moves the inputs of the clock-tree stage and every stage after
it, and the sixth pass was already past them. The stitch stage's chain report
would also need the reorder's own report in its place, since its wire column
no longer holds.
