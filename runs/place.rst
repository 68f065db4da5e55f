Placement at 1.188 GHz
======================

These runs took the full design (LANES = 2, eight SRAMs) from synthesis to
detailed placement on the floorplan of the plan, with the slow corner timed
with scan flops, clock gates, 5% derates and 25 ps setup uncertainty, and
ideal clocks. Every run used 8 threads.

.. image:: place.png
   :width: 600

Cells are coloured by unit: lane 0 blue, lane 1 green, input stage cyan,
prop output magenta, mapper purple, ring and configuration orange. The
SRAMs stand along the north edge in facing pairs.

Size
----

``make cells`` synthesized the design at both accepted lane counts, with the
delay-mapping ABC script:

.. list-table::
   :header-rows: 1

   * - 
     - LANES = 2
     - LANES = 1
   * - cells
     - 62,567
     - 35,323
   * - logic cells (no buffers or ties)
     - 59,906
     - 33,763
   * - flops
     - 9,598
     - 5,579
   * - clock gates
     - 21
     - 14
   * - SRAMs
     - 8
     - 4

LANES = 2 lies nearer the estimate of about 50,000 cells and is the only
count that covers the 60-frame lookahead, so the design keeps LANES = 2. With
the stock ABC script it was 54,989 cells.

First placement
---------------

The first run had the stock ABC mapping and one scan-in tie cell for many
flops, grouped by name::

    worst slack max -73.67
    tns max -9962.14
    lane1.u_lane1.address_e14[18]$_DFF_P_/SI  320.00  768.96 -448.96 (VIOLATED)

Most failing endpoints were scan-enable and scan-in pins: one tie net spanned
the die and the flow's own SDC left ``scan_en`` free at the core clock. We
regrouped the ties by location after global placement (one tie per 32 flops
in a 10 um band), and gave the flow's SDC a multicycle of 11 core cycles from
``scan_en``, because it changes only while shifting at 10 ns. Sign-off reads
its own SDC, which holds ``scan_en`` by case analysis instead.

Adders
------

After that, the worst paths were inside the lanes (E16 merge, E3 and E4 of
the reciprocal) and the netlist did not change between ABC delay targets of
250, 400, 550 and 700 ps. Yosys's default script leaves ripple-carry adders.
We switched to a delay-mapping ABC script (``flow/abc.script``), which costs
8% of standard-cell area and 14% more cells and lifts the worst lane stage
from +2 to +83 ps.

Final repair
------------

The remaining misses all start at ports. The worst runs from ``prop_ready``
through 13 gate levels to ``u_prop_out.word_select`` after the 380 ps input
budget, and would be about 6 ps short with no wire at all. A last
``repair_timing`` by threshold voltage and size only, after detailed
placement, resized 19 cells (9 to SLVT) and closed it.

.. list-table::
   :header-rows: 1

   * - run
     - cells (synthesis)
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - first placement
     - 36,121 (RTL not complete)
     - -73.7
     - -9,962
     - many (scan pins)
   * - ties by location, scan_en multicycle
     - 54,989
     - -49.7
     - -704
     - not recorded
   * - delay-mapping ABC, before the final repair
     - 62,567
     - -52.7
     - -744
     - 16
   * - with the final repair
     - 62,567
     - +1.6
     - 0
     - 0

Hold at the fast corner is -15.1 ps with ideal clocks and is left to the
clock tree stage. The quick global route of the placed design showed no
overflow on any layer (M2 23%, M3 28%, M4 to M7 17% or less), so no soft
blockages were added at the channel mouths.

Register cloning from placed timing gave 131 lane registers 2 to 7 copies
(among them ``scaled_amount_e13`` and ``forward_e14``, which drove 152 sinks),
so no lane flop drives more than 24 sinks. Their slack moved by +16 ps on
average, and the lowest after cloning is +83 ps.

Not checked here: setup and hold with a built clock tree, parasitics from
routing, and the RTL fix that the ``prop_ready`` path calls for (registering
the ready or a shallower select), which is left open.
