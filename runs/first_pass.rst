First pass to GDS
=================

This run took a placed database through scan stitching, clock trees, routing,
fill and GDS, and then through a whole sign-off run in both modes. It started
from an earlier placement than the flow now gives: the same RTL frozen at
``cd983b7`` was synthesized with Yosys's stock ABC script (54,989 cells), in a
core of 267.84 x 131.76 um. The flow now maps adders with a delay script and
fixes the core at 272.16 x 133.92 um, so the layout below is not what a clean
build gives. It served to bring up the back-end scripts and to find every
class of violation. Every OpenROAD stage used 8 threads.

.. image:: first_pass.png
   :width: 600

Stages
------

The 16 scan chains were stitched by location: 15 on ``clk`` with 662 or 663
flops each and one on ``ring_clk`` with 154, 10,091 flops in all. The clock
tree takes the eight SRAM clock pins off the macro tree and feeds them from
four buffers on the register tree. Global routing had no overflow, and the
detailed router went from 14,891 violations in its first pass to none::

    [INFO GRT-0096] Final congestion report:
    Total          4271369        695499           16.28%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow (ps)
     - hold WNS, fast (ps)
     - time
   * - clock tree and repair
     - +3.1
     - +5.1
     - 140 s
   * - global route, before repair
     - -33.6
     - -16.2
     - 198 s
   * - global route, after repair
     - +0.4
     - -6.4
     - 738 s
   * - detailed route and fill
     - +11.9
     - -7.3
     - 2,098 s

Sign-off
--------

The whole sign-off run (``signoff run signoff/aqp.toml``) ended in SIGNOFF
FAIL. These passed: lock, design, bench, coverage, mutants, size, placement,
macros, grid, routing (no router marker), drc (no marker beyond a stock
block's), lvs, corners, sdc, constrained, exceptions and goals. Setup passed
in both modes at every corner (+11.9 ps in ``func`` at SS).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - gatesim, equiv, rtl, structure, crossings, power, ir
     - error
     - the final netlist does not read back: ``Cannot add cell
       `\lane1.u_lane1.bank_weight_e13[10]$_SDFF_PN0__clone0' because a
       signal with the same name exists``; the cloning step names a clone
       instance like a net
   * - parasitics
     - 505 of 66,634 loaded nets without parasitics
     - the same clone nets
   * - slack, hold
     - -7.3 ps at FF, 23 endpoints; -5.4 ps at SS, 1 endpoint
     - scan-in and SI paths of the raw-word registers, left short by the
       last repair after routing
   * - clocks, slew at TT
     - 69.8 ps on 2 of 10,103 clock pins (limit 60)
     - two leaves of the bank address registers
   * - electrical, slew at SS
     - 15 pins up to 346 ps (limit 320)
     - nets that the route stretched, not repaired after routing

The fixes follow from these: clone names distinct from net names, a hold
margin on the scan-in paths and a slew repair after global routing. None of
them has been run yet. Power, static IR drop, gate-level simulation,
equivalence and the crossing check have not given a figure, because they
could not read the netlist.

Per-stage slack
---------------

``flow/stage_slack.tcl`` on a copy of this run's routed database, with
parasitics extracted by the platform's rules (not sign-off's SPEF, which the
clone names spoil), gives the worst setup slack of each lane stage at the slow
corner in ``func``. Every stage has positive slack; the bank turn's two cycles
are the rows "E15 read" (+67.1 ps) and "E16" (+11.9 ps).

==========================

Worst setup slack at each lane pipeline stage of both lanes, mode func, slow corner
(SS, 0.63 V, 100 C), from build/checks/snap/route/aqp.odb with parasitics extracted with the platform's rules.
An endpoint belongs to the stage whose edge captures it.

========  ===================================  ================  =========  =======  ===============================================
stage     registers                            worst slack (ps)  endpoints  failing  worst endpoint
========  ===================================  ================  =========  =======  ===============================================
E0        capture registers beat, beat_valid   20.6              177        0        ``u_input.beat[15]$_DFF_P_/D``
E1        _e1                                  266.4             152        0        ``lane1.u_lane1.vector_y_e1[0]$_DFF_P_/D``
E2        _e2                                  36.1              227        0        ``u_lane0.row_e2[9]$_DFF_P_/D``
E3        _e3                                  19.9              311        0        ``u_lane0.numerator_rows_e3[17]$_DFF_P_/D``
E4        _e4                                  30.5              306        0        ``u_lane0.estimate_rows_e4[45]$_DFF_P_/D``
E5        _e5                                  121.7             280        0        ``u_lane0.error_e5[15]$_DFF_P__clone1/D``
E6        _e6                                  37.0              266        0        ``u_lane0.reciprocal_rows_e6[15]$_DFF_P_/D``
E7        _e7                                  66.4              308        0        ``lane1.u_lane1.reciprocal_e7[11]$_DFF_P_/D``
E8        _e8                                  163.6             388        0        ``u_lane0.amount_rows_e8[13]$_DFF_P_/D``
E9        _e9                                  98.1              225        0        ``lane1.u_lane1.amount_low_e9[6]$_DFF_P_/D``
E10       _e10                                 56.8              141        0        ``u_lane0.amount_e10[16]$_DFF_P_/D``
E11       _e11                                 182.2             154        0        ``lane1.u_lane1.scaled_rows_e11[17]$_DFF_P_/D``
E12       _e12                                 73.3              136        0        ``u_lane0.scaled_amount_e12[16]$_DFF_P_/D``
E13       _e13, macro pin registers            213.7             382        0        ``lane1.u_lane1.bank_weight_e13[42]$_DFF_P_/D``
E14       _e14, SRAM address and controls      92.1              618        0        ``u_lane0.part_rows_e14[183]$_DFF_P_/D``
E15       _e15 but the read word               37.8              250        0        ``u_lane0.part_e15[16]$_DFF_P_/D``
E15 read  read word raw_e15, current_e15       67.1              1152       0        ``u_lane0.current_e15[41]$_DFF_P_/D``
E16       pending word pending                 11.9              1024       0        ``lane1.u_lane1.pending[490]$_DFF_P_/D``
E17       SRAM write data                      456.6             1024       0        ``lane1.u_lane1.u_bank1.u_ram/wd_in[54]``
other     lane control registers, clock gates  87.1              223        0        ``u_lane0.window_ok$_DFF_P_/D``
========  ===================================  ================  =========  =======  ===============================================

The project's other checks on this layout: the scan shift simulation passed
through all 16 chains; the SLVT share is 0.2% (151 of 65,737 cells); and four
lane flops (``u_lane0.forward_e14[2]`` and three of its clones) drive 25 load
pins, one over the limit, because stitching adds an SI load to flops that
cloning had left at exactly 24. The clock report gives a register skew of
91.5 ps at the slow corner for ``clk``, with the SRAMs clocked 83 ps ahead of
the register mean.
