Dropwort-AQP integration notes
==============================

``aqp`` sits beside the encoder's DMA. The DMA reads the lookahead's statistics
from memory and sends them to the block as records, and it writes the drained
propagate costs back to memory through its write buffer. Rate control takes the
QP map, and the encoder's ring controller programs the registers. These notes
say what those neighbours must do. The pins, formats and edge counts are in
the interface specification, and the arithmetic is in the specification.

Lane passes
-----------

A lane pass builds the complete propagate cost of one reference frame. For that
frame the DMA sends every record whose reference it is, from every source frame
that predicts from it, in raster order of the source group. The records of one
source group may come in any order among themselves, because the saturating
additions give the same sum in any order.

The lane keeps the source position itself, starting at (0, 0), and each record
moves it by its ``step`` field:

* ``step = 1`` for the first record of the next group in raster order,
* ``step = 0`` for a further record of the same group, and for the first record
  when it belongs to group (0, 0),
* ``step = 2`` (a jump) to skip groups that have no record for this reference.
  A jump carries the target in ``intra[8:0]`` and ``inter[8:0]``, writes
  nothing, and must never move backwards.

A jump to a row beyond ``2D + 8``, where ``D`` is the lane's first row pair not
yet drained, holds ``stat_ready`` low for the next two turn boundaries. A
nearer jump costs nothing. When only one or two groups are skipped, records
with ``intra = 0`` and ``step = 1`` are just as cheap, since they move the
position and add nothing.

Each record carries the source group's costs, vector and weight, and its
incoming propagate cost, which is the source frame's final propagate cost at
that group as an earlier pass produced it (zero where no frame in the
lookahead refers to the source frame). A uni-predicted block is sent with
``share = 1`` and ``weight = 0``, which applies the whole amount. A
bi-predicted block sends one record to each of its two references' passes,
both with the block's ``weight``, the one whose reference the weight belongs to
with ``share = 0`` and the other with ``share = 1``.

For example, take a pass for P0 in the mini-GOP P0 B1 B2 P3, where B1 is
predicted from P0 and P3 and B2 and P3 from P0 alone. At every source group
that has records for P0, the B1 record has ``share = 0`` and B1's weight, and
the B2 and P3 records have ``share = 1`` and ``weight = 0``. The first of the
three has ``step = 1`` and the other two ``step = 0``. P3's own pass gets the
same B1 block with ``share = 1`` and the same weight.

A beat may hold one record for each destination, so a lane-0 and a lane-1
record, or a lane record and a mapper record, can share a beat. The last
record of a pass has ``last = 1``. The lane then drains the rows that are
left, and its next record starts a new pass at (0, 0) with ``W`` and ``H``
taken from the configuration at that moment.

Lag between the lanes
~~~~~~~~~~~~~~~~~~~~~

The two lanes run consecutive reference frames. When the newer frame (on lane
0, say) is a source of the older one (on lane 1), lane 1's records carry
propagate costs that lane 0 is producing at that moment, so lane 1 must run
behind.

Lane 0 finishes row pair ``k`` once its position reaches row ``2k + 8``.
A record reaches at most 6 rows up, so the last records that can touch row
``2k + 1`` lie on row ``2k + 7``. The drain of the pair then ends within the
next two rows of lane 0's processing, sooner when lane 0 has idle turns. After
that the DMA still has to collect the beats, write them to memory and read
them back into lane 1's records. Lane 1's position must therefore stay at
least 8 rows behind lane 0's, up to 10 rows when the drain gets only every
30th turn, and the DMA's own turn-around comes on top, counted in
rows. A row of a 480-wide frame with one record per group takes at least 960
cycles (about 0.8 us), and more with several records per group. The DMA keeps
the lag through the records that it puts into each beat.

The mapper needs the final propagate costs of the frame being encoded, so a
mapper frame must trail that frame's pass in the same way.

Vertical search range
---------------------

The lane clamps the vertical vector to -192 to +192 quarter-pel, that is 48
pixels of the half-resolution frame (96 rows of the full frame). This is a
deviation from the customer's requirement, which allows the whole 9-bit range.
The reason is the window. It holds 16 rows and drains them in pairs, and with
the drains inside the 5% throughput allowance it can hold a reach of only 6
group rows each way. A record whose vector lies outside the range is used at
the clamped vector and counted in ``clamped_records``. The lookahead must
therefore keep its vertical search within plus or minus 48 half-resolution
pixels, including the sub-pixel refinement. Horizontal vectors use their full
11-bit range.

Mapper frames
-------------

For the frame being encoded the DMA sends one mapper record per group inside
the frame, in the z-scan sequence of the interface specification, with the
intra cost, the final propagate cost and the log-activity. The record of the
last group has ``last = 1``, and the other fields are not used. The frame's
mean log-activity must be written to ``frame_mean`` before the frame starts
(see Configuration below).

Propagate costs to memory
-------------------------

The DMA's write buffer receives 128-bit beats of eight 16-bit propagate costs,
with ``prop_lane`` to tell it which reference frame they belong to. The words
come from the lane's banks, which are split by row and column parity, so a
beat holds every second column of one row. The buffer must reorder them into
raster order. For drain turn ``c`` of row pair ``k``, beats 0 and 1 interleave
into columns ``16c`` to ``16c + 15`` of row ``2k`` (beat 0 the even columns),
and beats 2 and 3 into the same columns of row ``2k + 1``. Columns beyond
``W``, and the row below the frame when ``H`` is odd, arrive as zero and must
not be written. ``prop_last`` closes each row pair, and the buffer counts pairs
to find the end of a pass.

The beats of the two lanes can interleave in any order. A write buffer that
holds ``prop_ready`` low stops the drains, and after a while the whole
statistics stream, so it should take beats at least at the average rate. That
rate is one beat for every eight source groups that each lane passes.

QP map to rate control
----------------------

Rate control receives eight QPs per beat in the frame's z-scan sequence, the
same sequence in which the mapper records arrived, and ``qp_last`` closes the
frame. It reorders them as its own QP map needs. The mapper's FIFO holds four
beats, and a ``qp_ready`` held low stops the statistics stream once the FIFO
is full.

Configuration
-------------

After power-up or a ring reset the ring controller first waits out the reset
(see Register ring in the interface specification) and reads ``lanes`` to learn
how many lanes were built. It then writes every register before the first
record is sent. During operation it writes ``frame_mean`` (and ``base_qp`` when
rate control changes it) for each mapper frame.

Every write loads the whole register file into the core, and each unit takes
the values at its next frame or pass start. A write must therefore land well
before the start it is meant for. We ask that the command's last byte reach the
block at least 600 core cycles (about 0.5 us) before the first record of that
frame or pass. The crossing itself takes only a few ring cycles. A set of
writes meant for one frame must all land before that frame starts, since a
unit that starts in between takes a partial set. ``frame_width`` and
``frame_height`` serve the lanes and the mapper alike, so a size change applies
to each unit's next start and must be timed for both.

``lane_enable`` acts on the record router as soon as it is loaded. It should
change only between passes, and the DMA must then send no records to the
disabled lane, because they are dropped and counted.

Reset sequencing
----------------

Both clocks must run while their resets are asserted, and each reset must be
held low across at least two rising edges of its clock. At power-up both resets
are asserted together, and the configuration is written after they end.

After ``rst_n`` alone, records, drained words and QPs in flight are lost. The
DMA discards the partial output of the passes and the mapper frame that were
running and restarts them from their first records. It may offer beats at
once, and ``stat_ready`` rises after the banks have been swept. The ring keeps
its registers and the core reloads them, so nothing needs to be written again.
The status counters start again from zero.

After ``ring_rst_n`` alone, the core keeps running on its old configuration,
but the ring registers are back at their reset values, and the next write
loads all of them into the core. The ring controller must therefore write
every register again, and finish before the next frame or pass start of any
unit.

Scan
----

The block has 16 scan chains. ``scan_in[14:0]`` to ``scan_out[14:0]`` are
balanced chains on ``clk``, and ``scan_in[15]`` to ``scan_out[15]`` is the
chain on ``ring_clk``. In shift both clocks run at 100 MHz and ``scan_en`` is
held at 1, and in functional operation ``scan_en`` is held at 0. Every flop
except the synchronisers is on a chain. The ASAP7 scan flop has only an
inverted output, so each chain inverts its data an odd or even number of
times, and the flow records which for the test program.

Sign-off holds ``scan_en`` constant in both modes, so a change of ``scan_en``
is not timed there. The flow gives its paths 11 core cycles for setup, so the
tester must keep ``scan_en`` steady for at least 11 core cycles (9.3 ns) before
the capture edge and after the last shift edge.

Hand-off views
--------------

``make views`` builds the views that the encoder's top level takes, in
``build/aqp/views``:

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - ``aqp.gds``
     - layout with the kit's cells merged, the SRAMs as empty cells of their own name
   * - ``aqp.lef``
     - abstract, from the routed block
   * - ``aqp_slow.lib``, ``aqp_fast.lib``
     - timing models at SS and FF, each written with only its corner loaded
   * - ``aqp.v``
     - netlist without filler cells
   * - ``aqp.spef``
     - parasitics of the routed block
   * - ``aqp_func.sdc``, ``aqp_shift.sdc``
     - constraints of each mode, with the clock tree built

The timing models leave out the port drivers of the block's own SDC, which
stand for the encoder's logic and would otherwise be counted into every arc.
Figures that rest on the abstract SRAM model are estimates.
