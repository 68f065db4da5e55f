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
