Fourth pass: make signoff from a clean clone
============================================

This pass is ``make signoff THREADS=8`` in a fresh clone with an empty build
folder. It started from commit ``c1a600f``, and the route and ECO scripts were
brought to ``09c9415`` and ``0812bb2`` before their stages ran, so every
stage's inputs equal those of commit ``a09ec46``. Synthesis to views took 2 h
23 min, the sign-off run 11 min 39 s and the project's own checks about
20 min.

.. image:: pass4.png
   :width: 600

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow (ps)
     - hold WNS, fast (ps)
     - time
   * - placement (ideal clocks)
     - +20.3
     - -15.6
     - 9 min from synthesis
   * - clock tree and repair
     - +2.5
     - +4.6
     - 2 min
   * - global route, before and after repair
     - -41.6, then -8.9
     - -25.4, then -34.0
     - 211 s and 3,199 s
   * - detailed route, extracted
     - +16.9
     - -29.9 (249 endpoints)
     - 2,046 s
   * - hold ECO, extracted again
     - +12.0
     - +1.5
     - 2,093 s
   * - fill and GDS, extracted
     - +14.1
     - +1.5
     - 3 min

The hold repair on global routes reached its 20 ps margin with 4,758 buffers,
but legalising them moved every cell a little (3% more wire length), and the
following setup round left hold at -34.0 ps on shift paths from the ``prop``
FIFOs to lane registers that are clocked 108 ps later. The ECO stage repaired
these on extracted wires with 123 buffers and routed the block again from its
guides::

    [INFO RSZ-0046] Found 249 endpoints with hold violations.
        final |       0 |     123 |            0 |    +0.2% |   5.001 |   0.000 | u_prop_out.lane[1].entry[0].stored_words[18]$_DFF_P_/SI

Global routing had no overflow (M2 30.0%, M3 31.7%), and both detailed routes
ended with no router marker. A second hold round after the first legalisation
in the route stage should make the ECO smaller. That change was not run.

Sign-off
--------

``signoff run signoff/aqp.toml`` passed every check but ``record``, which held
the first pass's figures, so the verdict was SIGNOFF OPEN. The recording run
that followed (``--record``) gave::

    SIGNOFF PASS aqp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A third whole run on the same layout, at commit ``32b3b1d`` with the figures
recorded, judged the record too::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS aqp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - third pass
     - fourth pass
   * - setup slack, SS
     - +24.6 ps
     - +13.3 ps
   * - hold slack, FF
     - -4.6 ps
     - +1.5 ps
   * - power on the workload, TT
     - 73.4 mW
     - 73.5 mW
   * - static IR drop
     - 1.03%
     - 1.16% (VSS)
   * - clock slew, TT
     - 30.5 ps
     - 28.1 ps
   * - cells placed
     - 80,843
     - 81,616
   * - utilisation
     - 59.3%
     - 59.5%
   * - DRC beyond a stock block's
     - 0
     - 0

The worst setup path is ``prop_ready`` to ``u_prop_out.word_select[1][6]``
(+13.3 ps). The worst hold path is ``u_lane0.raw_e15[475]`` to
``u_lane0.pending[475]`` (+1.5 ps at FF).

The register skew of ``clk`` is 152 ps at SS, against 80 ps on the third
pass. Setup, hold and port skew (37.4 ps of 42.1) pass with it. The clock
report on the databases of each stage gives 93 ps after the tree (placement
estimates), 150.7 ps after detailed routing and 152.1 ps after the ECO, so the
routing added it. The latest pins are lane 0's pending registers of bank 2,
and their clock path shows why::

    15   33.2   36.2   27.2 1090.7 ^ clkbuf_2_3_0_u_lane0.clock_bank_even/Y (BUFx12_ASAP7_75t_L)
                164.1   48.9 1139.6 ^ clkbuf_leaf_28_u_lane0.clock_bank_even/A (BUFx8_ASAP7_75t_L)
    17   12.5   33.8   55.8 1195.4 ^ clkbuf_leaf_28_u_lane0.clock_bank_even/Y (BUFx8_ASAP7_75t_L)

The two buffers stand 37 um apart and did not move, but the wire between them
takes 48.9 ps and reaches the leaf buffer with 164 ps of slew. The tree was
built against M5 wire resistance, while the route stage lets clock nets use
M2 to M7. Routing clock nets on M4 to M7 would match the tree's estimate.
That change, and a second hold round in the route stage, are for the next
pass and were not run.

Own checks
----------

All ran in ``make signoff`` on this layout.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through every chain
     - SCAN SHIFT PASS: 16 chains, 1318 cycles. A cut chain gave 334 wrong
       bits and a wrong inversion record 1,164, and both were caught.
   * - SLVT share and lane fanout
     - 0.2% SLVT (157 of 81,616 cells). 6,159 lane flops drive at most 24
       load pins, the largest ``u_lane0.scaled_amount_e13[7]`` (clone 0) with
       24. A broken copy failed both.
   * - per-stage setup slack
     - every stage positive, worst E0 +30.8 ps (table below). A copy without
       E16 endpoints failed.
   * - clone record
     - 131 lane registers cloned, each listed with its placed slack before
       and after cloning and its routed slack
   * - clock report
     - ``clk`` reaches its 9,649 register pins between 267.9 and 420.0 ps at
       SS (152.1 ps of skew, mean 340.3 ps) and the SRAM pins at 250.8 to
       269.4 ps. The placed database, which has no tree, failed.
   * - floorplan and scan targets, four-state simulation
     - every target met, FOUR-STATE PASS
   * - sparse lane rate (``make sparse-rate``)
     - FAIL, 90.83%, listed in ``signoff/pending``. The same script passes on
       ``+test=unipred`` (95.63%).

Per-stage setup slack at SS, both lanes, from ``make stage-slack``:

======== ================ =============================================
stage    worst slack (ps) worst endpoint
======== ================ =============================================
E0       30.8             ``u_input.beat[89]``
E1       215.9            ``lane1.u_lane1.vector_y_e1[0]``
E2       123.0            ``lane1.u_lane1.mantissa_e2[5]``
E3       74.5             ``u_lane0.numerator_rows_e3[53]``
E4       104.1            ``u_lane0.estimate_rows_e4[12]``
E5       286.6            ``u_lane0.error_e5[13]``
E6       109.6            ``lane1.u_lane1.reciprocal_rows_e6[24]``
E7       274.2            ``u_lane0.reciprocal_e7[14]`` (clone 2)
E8       192.2            ``lane1.u_lane1.amount_rows_e8[24]``
E9       220.8            ``u_lane0.amount_low_e9[4]``
E10      263.8            ``u_lane0.amount_e10[16]``
E11      180.1            ``u_lane0.scaled_rows_e11[15]``
E12      221.1            ``u_lane0.fraction_product_e12[7]``
E13      272.5            ``u_lane0.bank_weight_e13[14]``
E14      130.7            ``u_lane0.part_rows_e14[129]``
E15      262.6            ``u_lane0.part_e15[29]``
E15 read 76.2             ``lane1.u_lane1.current_e15[35]``
E16      80.8             ``u_lane0.pending[237]``
E17      424.6            ``u_lane0.u_bank2.u_ram/wd_in[18]``
other    58.6             ``lane1.u_lane1.u_gate_bank_even.u_cell/ENA``
======== ================ =============================================
