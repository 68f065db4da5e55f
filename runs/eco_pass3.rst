Hold ECO on the third pass
==========================

The third pass (``pass3.rst``) missed hold by 5.2 ps at FF on one endpoint,
``scan_in[0]`` to the SI pin of ``u_prop_out.prop_data[98]``, the head of
chain 0. The scan inputs are timed from the mean clock arrival, and that flop
is clocked 23.6 ps later. The route stage repairs hold on global routes with a
20 ps margin, and detailed routing took more than that from this path.

We wrote ``flow/eco.tcl`` as a stage between routing and fill, and ran it on
the third pass's routed database (8 threads). It extracts the routed wires,
repairs hold with a 5 ps margin, legalises only the new cells and routes the
block again.

First attempt
-------------

Only the nets of the six new buffers lost their wires, and the router was
started on the reloaded block. Its first iteration counted 620,497 markers at
50% and 987,031 at 70%, against 2,384 and 4,669 at the same points of the
third pass's own routing, so the router took the old wires as obstacles beside
new guides. We stopped it there.

Second attempt
--------------

Every signal wire was removed and the block routed again from its guides.

.. image:: eco_pass3.png
   :width: 600

::

    [INFO RSZ-0046] Found 5 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% |  -5.150 |  -5.150 | u_prop_out.prop_data[98]$_DFF_P_/SI
    final |       0 |       6 |            0 |    +0.0% |   5.328 |   0.000 | u_lane0.pending[497]$_DFF_P_/SI

.. list-table::
   :header-rows: 1

   * - figure
     - third pass
     - after the ECO
   * - setup WNS, SS (flow extraction)
     - +24.8 ps
     - +32.2 ps
   * - hold WNS, FF (flow extraction)
     - -5.2 ps
     - +4.7 ps
   * - router markers
     - 0
     - 0

The stage took 2,092 s, most of it in detailed routing.
A whole sign-off run of that layout passed the timing checks in both modes
(setup +31.4 ps at SS, hold +4.7 ps at FF), crossings, structure, equiv, rtl,
gatesim, clocks, electrical, power (73.4 mW) and IR drop (1.03%). It failed
drc, lvs and routing: 23,456 M2 minimum-area errors, 26,404 V1 enclosure
errors and 13 wires missing from the GDS. The stage had written its database
after the final extraction, and extraction drops the router's patches, as the
fill stage's script already notes. ``flow/eco.tcl`` now writes the database
first. The corrected stage was not run again on this layout.
