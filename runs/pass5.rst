Fifth pass: circular banks, clock nets on M4 to M7 and two hold rounds
======================================================================

This pass takes the RTL of the circular banks (commits ``2a2900e`` and
``7f51788``, design review R17 and R18) through the flow. The flow changed in
two places. Global routing is now a stage of its own (``flow/groute.tcl``),
in which clock nets between tree buffers are routed on M4 to M7, the layers
whose resistance the tree is built against, and hold is repaired in two
rounds, the second after the first round's buffers have been legalised. The
stages ran on 8 threads with ``make views`` in two clones. Synthesis to the
clock tree ran from commit ``b2698ca``, and global routing onward from commit
``858c5eb`` on a copy of that clock-tree database. Both commits have the same
stage inputs up to the tree, so every stage's inputs equal those of
``858c5eb``.

The pass reached the end of the hold ECO on the routed block. Fill, GDS,
views, the sign-off run and the own checks had not ended when this record was
written, so the block is not signed off on this RTL.

.. image:: pass5.png
   :width: 600

The picture is the routed block before the ECO. The ``prop`` output (magenta),
now eight word entries a lane, fills the middle channels between the SRAMs of
both lanes.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow (ps)
     - hold WNS, fast (ps)
     - time on 8 threads
   * - placement (ideal clocks)
     - +23.7
     - -15.4
     - 1,058 s
   * - clock tree and repair
     - +7.4
     - -31.6
     - 459 s
   * - global route, before repair
     - -24.0
     - -34.3
     - 618 s
   * - first repair round, after legalisation
     - +5.2
     - -17.6
     - 1,279 s for both rounds
   * - second repair round, after legalisation
     - +5.2
     - +3.0
     -
   * - detailed route, extracted
     - +19.1
     - -6.7 (167 endpoints under the ECO's 5 ps margin)
     - 4,582 s
   * - hold ECO, extracted again
     - +12.0
     - +1.7 (+13.1 at SS)
     - 4,734 s

Synthesis gave 71,770 cells, 12,221 of them flops, with 34 clock gates.
After placement and cloning there were 79,365 cells at 59.7% of the core, and
129 lane registers had been cloned, the largest lane flop fanout then being
24. Global routing had no overflow, with M2 at 36.4% and M3 at 37.3% (fourth
pass: 30.0% and 31.7%). Detailed routing ended with no router marker, after
16,220, 1,741, 1,115, 22, 3, 3 and 0 violations in its iterations, which
took 76 minutes against 34 on the fourth pass.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - ``clk`` at SS, from ``flow/clock_report.tcl``
     - fourth pass
     - fifth pass
   * - register skew after the tree (placement estimates)
     - 93 ps
     - 119.6 ps
   * - register skew after detailed routing (extracted)
     - 150.7 ps
     - 101.5 ps
   * - register arrivals after detailed routing
     - not recorded
     - 279.4 to 380.9 ps, mean 336.5 ps
   * - SRAM clock pins after detailed routing
     - not recorded
     - 230.6 to 262.8 ps
   * - ``ring_clk`` register skew after detailed routing
     - not recorded
     - 52.7 ps

With the clock nets on M4 to M7, routing no longer adds skew. The routed
register skew is 18 ps below the tree's own estimate, while on the fourth pass
routing added 58 ps. At FF the routed register skew is 72.0 ps.

Hold
----

Most hold repair happens in the clock tree stage, not in routing. After the
tree, 7,112 endpoints missed hold at FF, worst -64.8 ps and -46.6 ns in total.
The tree stage's repair (10 ps margin) inserted 12,939 hold buffers, 4.3% of
the cell area, and left -32.8 ps::

    [INFO RSZ-0046] Found 7112 endpoints with hold violations.
        final |       0 |   12939 |            0 |    +4.3% | -32.785 | -418.896 | lane1.u_lane1.slot_e7[2]$_DFF_P_/SI

Of the 40 worst endpoints left after that repair, 39 are scan inputs. The
chains are stitched by location before the tree, so neighbours on a chain
often hang on different branches, and the tree builder balances gated
branches coarsely. On the worst path, ``lane1.u_lane1.part_rows_e14[6]`` is
clocked at 163.4 ps and the next flop of its chain, ``lane1.u_lane1.slot_e7[2]``,
at 250.6 ps. Stitching the chains by clock branch after the tree should
avoid most of these buffers. That change was not made, and the share of scan
inputs among all 7,112 endpoints was not counted.

Global routing first ran with the 20 ps hold margin of the fourth pass. Its
first round found 10,270 endpoints under the margin, and since every hold
buffer reroutes its nets globally, the round had not ended after 113 minutes
and was stopped. With a 5 ps margin the same database gave::

    [INFO RSZ-0046] Found 285 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 363 hold buffers.
    [INFO RSZ-0046] Found 168 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 221 hold buffers.

The first round's legalisation and reroute took hold from its margin back to
-17.6 ps, as on the fourth pass (-34.0 ps there), and the second round left
+3.0 ps on global routes. After detailed routing the extracted hold was -6.7 ps
at FF and -3.9 ps at SS, and 36 of the 40 worst endpoints were scan inputs.
The ECO stage found 167 endpoints under its 5 ps margin, inserted 164
buffers and routed the block again from its guides, which ended with no
router marker after 16,045, 1,907, 1,081, 48 and 0 violations. Extracted
again, hold was +1.7 ps at FF and setup +12.0 ps at SS::

    setup WNS slow      12.0 ps
    hold WNS fast        1.7 ps
    hold WNS slow       13.1 ps
    cells added or resized      164
    router markers                0
    run time                   4734 s on 8 threads

The worst hold path after the ECO runs between two ``prop`` entry
registers (``u_prop_out.lane[1].entry[5].stored_words[49]`` to
``entry[3].stored_words[177]``).

.. list-table::
   :header-rows: 1

   * - hold buffers
     - fourth pass
     - fifth pass
   * - clock tree stage
     - not recorded
     - 12,939
   * - global routing
     - 4,758 (one round, 20 ps margin)
     - 584 (363 and 221, 5 ps margin)
   * - ECO on extracted wires
     - 123
     - 164

The worst setup path
--------------------

``prop_ready`` now reaches only the two-beat output slice of
``aqp_prop_out``. On global routes the worst setup path was ``qp_ready`` to
``u_mapper.u_output.mapper_ok`` (+5.2 ps), and none of the 20 worst ``clk``
paths passed through ``aqp_prop_out``. On the routed block before the ECO, the worst
path is inside ``aqp_prop_out``, from the entry select register
``u_prop_out.word_select[0][6]`` to the port register ``u_prop_out.prop_data[48]``
(+19.1 ps at SS). The select drives the word multiplexers of all eight
entries through four buffers, then passes an OAI22, an OR5, an OR3 and an AO21,
and its capture register is clocked 55 ps before the launching one (293.2
against 348.5 ps). ``qp_ready`` to ``mapper_ok`` follows with +27.8 ps. Both
were read from the routed database with the ECO stage's extraction::

    19.1 clk u_prop_out.word_select[0][6]$_DFF_P_ u_prop_out.prop_data[48]$_DFF_P_
    27.8 clk qp_ready u_mapper.u_output.mapper_ok$_SDFF_PP0_
    36.1 clk u_input.beat[83]$_DFF_P_ u_input.jump_delay[0]$_SDFF_PP0_

Lane stages
-----------

Worst setup slack at SS on the routed block before the ECO, from
``flow/stage_slack.tcl`` with the ECO stage's extraction. This is not the exit
table, which comes from the release database.

======== ================ ================================================
stage    worst slack (ps) worst endpoint
======== ================ ================================================
E0       47.5             ``u_input.beat[67]``
E1       215.9            ``u_lane0.propagate_e1[14]``
E2       98.2             ``lane1.u_lane1.mantissa_e2[2]``
E3       84.5             ``u_lane0.numerator_rows_e3[14]``
E4       68.0             ``lane1.u_lane1.estimate_rows_e4[20]``
E5       293.8            ``u_lane0.update_stage[5]``
E6       70.6             ``u_lane0.reciprocal_rows_e6[19]``
E7       271.8            ``u_lane0.reciprocal_e7[13]``
E8       179.5            ``lane1.u_lane1.amount_rows_e8[31]``
E9       252.0            ``u_lane0.amount_low_e9[4]``
E10      249.3            ``lane1.u_lane1.amount_e10[11]``
E11      197.1            ``u_lane0.scaled_rows_e11[17]``
E12      200.4            ``u_lane0.fraction_product_e12[7]``
E13      250.4            ``u_lane0.bank_weight_e13[12]``
E14      68.1             ``lane1.u_lane1.part_rows_e14[15]``
E15      275.4            ``u_lane0.part_e15[49]``
E15 read 104.0            ``u_lane0.current_e15[42]``
E16      38.8             ``lane1.u_lane1.pending[291]``
E17      481.7            ``lane1.u_lane1.u_bank1.u_ram/wd_in[32]``
other    87.0             ``u_lane0.limit_pair[13]``
======== ================ ================================================

Stages E2 to E13 kept 68 ps or more. The bank turn's E16 has 38.8 ps,
against 80.8 ps on the fourth pass.

Own checks on the routed database
---------------------------------

Two of the project's own checks ran on the routed database before the ECO
(``make scan-shift check-cells`` with ``SCAN_ODB`` and ``FINAL_ODB`` set to
it)::

    SCAN SHIFT PASS: 16 chains, 1670 cycles
    pass  SLVT share 0.2% is at most 35%
    FAIL  6592 lane flops drive at most 24 load pins (largest 25, u_lane0.forward_e14[2]$_DFF_P__clone2; 3 over)

The three flops over the limit (``u_lane0.forward_e14[2]`` and its copy 2, and
``lane1.u_lane1.scaled_amount_e13[10]``) drove 24 pins after cloning, and
scan stitching then added the next chain flop's ``SI``. The same check passed
on the placed database (largest 24) and failed from the stitched one on. The
cloning step now keeps one of the 24 loads for the scan link
(``flow/clone.tcl``). Placed again with that change (on 6 threads, from this
pass's scan database), 132 registers were cloned and the check passed after
stitching::

    pass  6614 lane flops drive at most 24 load pins (largest 24, u_lane0.scaled_amount_e13[7]$_DFF_P__clone0; 0 over)

The change moves the placement stage's inputs, so this layout is no longer the
one that the committed flow builds, and the next pass starts from placement.

What was not run
----------------

Fill, GDS, views, the sign-off run and the own checks on this layout had not
ended when this record was written, and the clock report and the lane stage
table were not run again after the ECO. The exit tables and
the hand-off views of this RTL therefore do not exist yet, and the figures of
sign-off (power, IR drop, clock slew, port skew, DRC, LVS) are not measured
for it.
