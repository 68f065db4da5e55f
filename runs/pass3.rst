Third pass to GDS
=================

This pass took the committed flow's placement (core 272.16 x 133.92 um)
through stitching, clock trees with a leaf buffer for each facing pair of
SRAMs, routing, fill and GDS, on 8 threads in 94 minutes, and then through a
whole sign-off run (8 min 51 s). Its flow SDC adds a setup false path from
``scan_en`` to ``ring_clk``, because the crossing bound outranks the
multicycle there and the flow spent its repair on ring flop SE pins that
sign-off never times.

.. image:: pass3.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow (ps)
     - hold WNS, fast (ps)
     - time
   * - clock tree and repair
     - +5.1
     - +3.5
     - 117 s
   * - global route, before and after repair
     - -28.8, then -6.3
     - -18.7, then +1.4
     - 167 s and 3,113 s
   * - detailed route and fill, extracted
     - +24.8
     - -5.2
     - 2,100 s

Global routing had no overflow (M2 29.8%, M3 31.6%), and detailed routing
ended with no router marker. ``clk`` has 80 ps of skew at the slow corner,
with the SRAM clock pins about 75 ps ahead of the register mean on purpose,
to cover their input hold.

Sign-off ended in SIGNOFF FAIL. Passed: drc, lvs, routing, placement, grid,
macros, gatesim, equiv, rtl, parasitics, clocks (worst slew 30.5 ps),
electrical, sdc, constrained, exceptions, goals, bench, coverage and mutants.
Power on the workload is 73.4 mW and the static IR drop 1.03% (limit 2%).
Failed, each in ``signoff/pending``: hold -4.6 ps at FF on one scan-in path,
16 constant ``qp_data`` bits not yet allowed, 107 crossings not yet listed,
and the record of the first pass. The scan shift simulation passed through
all 16 chains, and the largest lane fanout is 24.
