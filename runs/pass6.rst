Sixth pass: make signoff from a clean clone on the circular banks
=================================================================

This pass is ``make signoff THREADS=8`` in a fresh clone of commit
``4f8b4fe`` with an empty build folder. It is the first pass of the committed
flow with the cloning fix (one of the 24 loads kept for the scan link), on the
RTL of the circular banks (``2a2900e`` and ``7f51788``). Synthesis to global
routing ran in one session. The run was stopped there by the end of that
session and continued in the next one from the detailed route, each stage
running again only where the content of its inputs had changed, which none
had.
The make target ran with ``SIGNOFF_ARGS=--record``, so that sign-off wrote
the new figures into ``runs/signoff.csv``.

.. image:: pass6.png
   :width: 600

The picture is the finished block. The floorplan is that of the fifth pass,
and the placement looks the same: the ``prop`` entries (magenta) fill the
middle channels between both lanes' SRAMs.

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
     - 1,008 s
   * - clock tree and repair
     - +7.4
     - +4.4
     - 332 s
   * - global route, before repair
     - -23.3
     - -17.2
     - 395 s
   * - first repair round, after legalisation
     - -3.9
     - +2.2
     - 717 s for both rounds
   * - second repair round, after legalisation
     - +3.5
     - +5.0
     -
   * - detailed route, extracted
     - +12.4
     - +1.7 (+0.8 at SS, 70 endpoints under the ECO's 5 ps margin)
     - 4,521 s
   * - hold ECO, extracted again
     - +10.7
     - +4.0 (+4.5 at SS)
     - 4,360 s
   * - finish (fill, extraction)
     - +10.2
     - +4.0
     - 130 s
   * - sign-off, ``func`` and ``shift``
     - +9.6
     - +4.0 (+4.5 at SS)
     - 1,432 s for the whole run

Synthesis gave 71,770 cells, 12,221 of them flops, with 34 clock gates, as on
the fifth pass. Placement cloned 132 lane registers, and the largest lane
register fanout was then 23, leaving the 24th load for the scan link. The
placed block has 79,405 cells at 59.7% of the core. Global routing had no
overflow, with M2 at 36.6% and M3 at 37.3%.

Hold buffers
------------

The clock-tree stage found 6,612 endpoints under hold at FF (worst -69.1 ps)
and inserted 13,301 hold buffers, which left +10.0 ps. Global routing then
added 91 and 41 in its two rounds (fifth pass: 363 and 221)::

    [INFO RSZ-0046] Found 6612 endpoints with hold violations.
        final |       0 |   13301 |            0 |    +4.4% |  10.001 |   0.000 | u_prop_out.lane[1].entry[7].stored_words[39]$_DFF_P_/SI
    [INFO RSZ-0046] Found 70 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 91 hold buffers.
    [INFO RSZ-0046] Found 41 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 41 hold buffers.

We traced each of the tree stage's hold buffers to the pins that it drives.
The 13,301 buffers form chains that end on 6,869 pins other than hold buffers,
and 5,472 of those pins are scan inputs (``SI``), 604 are ``D`` pins and the
rest are logic inputs. At FF the register clock arrivals after the tree lie
between 173.7 and 255.4 ps, and the chains are stitched by location before the
tree, so neighbouring flops on a chain can hang on leaves some 40 ps apart.
On one such hop (``u_lane0.part_rows_e14[20]`` at 168.0 ps into the ``SI`` of
a clone of ``u_lane0.scaled_amount_e13[3]`` at 211.3 ps) the 32.8 ps of the
launching flop's clock-to-QN cannot cover 43 ps of skew, the 8 ps of clock
uncertainty and the 8.5 ps hold time of ``SI``, so two buffers are needed.

Global routing then needed far fewer hold buffers than on the fifth pass,
because the tree stage's repair now ended at its 10 ps margin (+10.0 ps)
where the fifth pass's had stopped at -32.8 ps.

Routing and the ECO
-------------------

Detailed routing ended with no router marker after 15,777, 1,856, 990, 26, 3,
3 and 0 violations in its iterations (75 minutes). Extracted, the block had
setup +12.4 ps at SS and hold +1.7 ps at FF, so no endpoint missed hold. The
ECO stage repaired the 70 endpoints under its 5 ps margin with 70 buffers and
routed the block again from its guides (15,825, 1,799, 1,034, 28 and 0
violations, 73 minutes in all)::

    setup WNS slow      10.7 ps
    hold WNS fast        4.0 ps
    hold WNS slow        4.5 ps
    cells added or resized       70
    router markers                0

.. list-table::
   :header-rows: 1

   * - hold buffers
     - fifth pass
     - sixth pass
   * - clock tree stage
     - 12,939
     - 13,301
   * - global routing, two rounds
     - 584 (363 and 221)
     - 132 (91 and 41)
   * - ECO on extracted wires
     - 164
     - 70

Clock tree
----------

Register arrivals from ``flow/clock_report.tcl``, after the tree on placement
estimates and on the finished block with extracted wires.

.. list-table::
   :header-rows: 1

   * - ``clk`` registers
     - after the tree
     - routed
   * - skew at SS
     - 115.7 ps
     - 104.9 ps
   * - arrivals at SS, mean
     - 290.7 to 406.4 ps, 358.3 ps
     - 280.1 to 385.0 ps, 342.5 ps
   * - skew at FF
     - 81.7 ps
     - 69.7 ps
   * - SRAM clock pins at SS
     - 253.4 to 280.9 ps
     - 238.1 to 267.3 ps
   * - ``ring_clk`` register skew at SS
     - 74.2 ps
     - 53.5 ps

Routing again lowers the register skew, by 11 ps at SS (fifth pass: 119.6 ps
after the tree and 101.5 ps routed; fourth pass: 93 ps and 150.7 ps), since
the clock nets between tree buffers now route on M4 to M7, the layers the
tree is built against.

Sign-off
--------

``signoff run signoff/aqp.toml --record`` ended with SIGNOFF PASS, 28 checks
passed and ``record`` not applicable because it wrote the figures
(``runs/signoff.csv``)::

    PASS  slack        36 of 36 items passed, 848 s
    PASS  drc          3 of 3 items passed, 1022 s
    PASS  ir           2 of 2 items passed, 1122 s
    PASS  clocks       16 of 16 items passed, 1428 s
    SIGNOFF PASS aqp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - fourth pass, RTL ``cd983b7``
     - sixth pass
   * - setup slack, ``func`` at SS
     - +13.3 ps
     - +9.6 ps (``qp_ready`` to ``u_mapper.u_output.mapper_ok``)
   * - hold slack, FF, ``func`` and ``shift``
     - +1.5 ps
     - +4.0 ps (``lane1.u_lane1.bank_address[0]`` to the ``SI`` of ``active_e15[1]``)
   * - power on the workload at TT
     - 73.5 mW
     - 74.8 mW (SRAMs 58.9 mW, clock 4.0 mW, registers 6.7 mW, logic 5.2 mW)
   * - static IR drop, VDD and VSS
     - 0.91% and 1.16%
     - 0.95% and 1.29%
   * - clock slew at TT
     - 28.1 ps
     - 41.0 ps (limit 60 ps)
   * - ``clk`` port skew at SS
     - 37.4 ps
     - 38.3 ps (limit 42.1 ps)
   * - signal slew at SS
     - not recorded
     - 314.3 ps on ``u_config.dropped_records[9]`` ``SE`` (limit 320 ps)
   * - cells placed
     - 81,616
     - 87,293
   * - utilisation
     - 59.5%
     - 63.3%
   * - wire
     - 420,916 um
     - 486,393 um
   * - DRC, LVS
     - clean
     - clean (36,318 markers in 14 rules that stock blocks break too, not judged)

The worst setup path at sign-off is the input ``qp_ready`` into the mapper's
output register (+9.6 ps against its 340 ps budget), followed by the bank
turn from ``u_lane0.part_e15[35]`` to ``u_lane0.pending[350]`` (+15.4 ps).
In the finish stage's report of the 20 worst ``clk`` paths, the other 19 all
start at ``u_lane0.part_e15[35]`` (+15.4 to +24.2 ps), and none passes
through ``aqp_prop_out``, whose entry select led on the fifth pass. The signal slew nearest its limit is on the scan enable of the ring's
status registers, 5.7 ps inside it.

Own checks
----------

``make signoff`` then ran the project's own checks (``make -k own-checks
targets four-state``) on the finished database, and every one passed, each
fault case failing as it should::

    SCAN SHIFT PASS: 16 chains, 1674 cycles
    pass  SLVT share 0.2% is at most 35%
    pass  6614 lane flops drive at most 24 load pins (largest 24, u_lane0.scaled_amount_e13[7]$_DFF_P__clone0; 0 over)
    lane rate over cycles 9672 to 17348: lane 0 3662 records (95.41%), lane 1 3666 records (95.52%), 3683 beats (95.96%), mapper records in 1.03% of beats
    READBACK PASS: every view read in its own session
    pass  every flop but the synchronisers is a scan flop (0 plain)
    FOUR-STATE PASS

Chains 0 to 13 hold 820 flops and pass data as shifted in, chain 14 holds 821
and inverts, and chain 15 (``ring_clk``) holds 138. The idle-bank clock check
and the bench's fault cases passed as well. The read-back is recorded in
``runs/handoff.rst``.

The stage table and the clock report in this run read no SPEF from sign-off.
``checks.mk`` looked for ``slow.spef``, while sign-off names its files by
corner (``SS.spef``), so both fell back to the flow's own extraction with the
same rules, as their headers say. The names are now corrected. Run again on
the same database with sign-off's SPEF files, the two reports gave
exactly the same figures (``runs/exit_stage_slack.rst`` is that second run).

The exit tables come from this database: the worst setup slack of every lane
stage at SS (``runs/exit_stage_slack.rst``, every stage positive, the bank
turn's E16 the lowest at +15.4 ps) and the 132 cloned registers with their
slack before and after cloning and routed (``runs/exit_clone_record.rst``,
the lowest routed +86.9 ps). Stages E2 to E13 keep 63.4 ps or more, and E16
has lost 23 ps against the fifth pass's +38.8 ps before its ECO.

A second sign-off run on the same build, with the new ``runs/signoff.csv`` in
place, judged the record and passed with every check::

    SIGNOFF PASS aqp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/aqp.toml --release`` on the same build also ended with
SIGNOFF PASS and 29 checks. That is not the release run, which starts from a
clean clone of the release commit with an empty build folder.

What was not run
----------------

The release run, ``make signoff`` from a clean clone of the release commit with
an empty build folder, has not been made. The scan chain regrouping of
``runs/scan_reorder.rst`` was tried on this pass's stitched database only.
