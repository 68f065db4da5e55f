Dropwort-AQP interface
======================

The block ``aqp`` has three valid/ready streams on ``clk``, a byte ring on its
own clock ``ring_clk``, one reset for each clock and the scan ports. The DMA
sends statistics records on the ``stat`` port, takes drained propagate costs
from the ``prop`` port, and rate control takes the QP map from the ``qp`` port.
The ring carries register reads and writes. The values on the streams are
computed as the specification describes in its sections Lane arithmetic,
Draining and Mapper, and we do not repeat that arithmetic here.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 12 8 49

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 1.188 GHz (0.8417 ns)
   * - ``rst_n``
     - in
     - 1
     - none
     - south
     - reset of the ``clk`` domain, active low, synchronised inside
   * - ``stat_valid``
     - in
     - 1
     - ``clk``
     - south
     - a statistics beat is offered
   * - ``stat_ready``
     - out
     - 1
     - ``clk``
     - south
     - the block takes a beat at the end of this cycle
   * - ``stat_data``
     - in
     - 176
     - ``clk``
     - south
     - two 88-bit records
   * - ``prop_valid``
     - out
     - 1
     - ``clk``
     - south
     - a propagate beat is offered
   * - ``prop_ready``
     - in
     - 1
     - ``clk``
     - south
     - the DMA's write buffer takes the beat
   * - ``prop_data``
     - out
     - 128
     - ``clk``
     - south
     - eight 16-bit propagate costs
   * - ``prop_lane``
     - out
     - 1
     - ``clk``
     - south
     - lane whose window the beat comes from
   * - ``prop_row_odd``
     - out
     - 1
     - ``clk``
     - south
     - the beat holds an odd row
   * - ``prop_last``
     - out
     - 1
     - ``clk``
     - south
     - last beat of the lane's pass
   * - ``qp_valid``
     - out
     - 1
     - ``clk``
     - east
     - a QP beat is offered
   * - ``qp_ready``
     - in
     - 1
     - ``clk``
     - east
     - rate control takes the beat
   * - ``qp_data``
     - out
     - 64
     - ``clk``
     - east
     - eight 8-bit QPs
   * - ``qp_last``
     - out
     - 1
     - ``clk``
     - east
     - the beat holds the last group of a frame
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     - ring clock, 200 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - none
     - west
     - reset of the ring domain, active low, synchronised inside
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - west
     - byte from the previous node
   * - ``ring_in_strobe``
     - in
     - 1
     - ``ring_clk``
     - west
     - ``ring_in_data`` holds a byte
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - west
     - byte to the next node
   * - ``ring_out_strobe``
     - out
     - 1
     - ``ring_clk``
     - west
     - ``ring_out_data`` holds a byte
   * - ``scan_en``
     - in
     - 1
     - both
     - west
     - 1 in scan shift, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - 14:0 ``clk``, 15 ``ring_clk``
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - 14:0 ``clk``, 15 ``ring_clk``
     - west
     - scan chain outputs

Data outputs (``prop_data``, ``prop_lane``, ``prop_row_odd``, ``prop_last``, ``qp_data``,
``qp_last``, ``ring_out_data``) are meaningful only while their valid or strobe
is high.

Port timing
~~~~~~~~~~~

The budgets below are the external delays of the functional mode, as a share
of the port's clock period. Every minimum external delay is 0. Each input is
driven by a ``BUFx4_ASAP7_75t_L`` and each output carries 4 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - external delay
   * - ``stat_valid``, ``stat_data`` in and ``stat_ready`` out
     - 547 ps (65%)
   * - ``prop_*``
     - 380 ps (45%)
   * - ``qp_*``
     - 340 ps (40%)
   * - ``ring_*``
     - 2.5 ns (50%)
   * - ``scan_*`` in scan shift
     - 4 ns (40% of 10 ns)

``rst_n`` and ``ring_rst_n`` are asynchronous and go straight into their
synchronisers.

Handshake
---------

A transfer on ``stat``, ``prop`` or ``qp`` is a rising edge of ``clk`` at which
valid and ready are both high. The handshake outputs (``stat_ready``,
``prop_valid``, ``qp_valid``) are registers, and no output of the block depends
combinationally on an input.

``stat_ready`` does not depend on ``stat_valid``. It is high only for a cycle
that ends at a turn boundary, so it is never high in two cycles in a row, and
it stays low for every 30th turn, which is a drain turn in both lanes. Within
those limits it may be low at any boundary (the conditions are listed in the
specification under Admission). The DMA may raise and drop ``stat_valid`` as it
likes, and ``stat_data`` is sampled only at the transfer edge.

The block raises ``prop_valid`` or ``qp_valid`` when it has a beat, and then
holds valid high and the beat unchanged until the beat is taken. ``prop_ready``
and ``qp_ready`` may be driven from anything, including the valid, and may stay
low for as long as the receiver needs. A stalled ``prop`` port stops a lane's
draining once its entries are full, and the lane holds ``stat_ready`` low once
its window check fails. A stalled ``qp`` port holds ``stat_ready`` low once the
mapper has no room. ``stat_ready`` rises again when there is room. A record that has been admitted is never stalled, and no record or beat
is lost to back-pressure.

No transfer completes while the logic behind a port is in reset. The edge
counts are given below under Resets.

Statistics beats
----------------

A beat carries two records, slot 0 in ``stat_data[87:0]`` and slot 1 in
``stat_data[175:88]``. The field ``dest`` says where each record goes.

.. list-table::
   :header-rows: 1
   :widths: 8 12 42 38

   * - bits
     - field
     - lane record (``dest`` 1 or 2)
     - mapper record (``dest`` 3)
   * - 13:0
     - ``intra``
     - intra cost, or the target ``x`` in bits 8:0 of a jump
     - intra cost
   * - 27:14
     - ``inter``
     - inter cost, or the target ``y`` in bits 8:0 of a jump
     - not used
   * - 38:28
     - ``mvx``
     - horizontal vector, signed quarter-pel of the half-resolution frame
     - not used
   * - 47:39
     - ``mvy``
     - vertical vector, signed quarter-pel
     - not used
   * - 53:48
     - ``weight``
     - bi-prediction weight in 1/64
     - not used
   * - 69:54
     - ``propagate``
     - incoming propagate cost of the source group
     - final propagate cost of the group
   * - 81:70
     - ``activity``
     - not used
     - log-activity, 4.8 fixed point
   * - 83:82
     - ``dest``
     - 1 lane 0, 2 lane 1
     - 3
   * - 85:84
     - ``step``
     - 0 same group, 1 next group, 2 jump, 3 taken as 0
     - not used
   * - 86
     - ``share``
     - 0 applies ``weight``, 1 applies ``64 - weight``
     - not used
   * - 87
     - ``last``
     - last record of the pass
     - last group of the frame

A slot with ``dest = 0`` is empty and is ignored. A beat may hold a record for
each of two different destinations. When both slots name the same
destination, slot 1 is dropped. A record for a lane that is absent
(``LANES = 1``) or disabled in ``lane_enable`` is dropped. Every dropped
record is counted in ``dropped_records``, and no dropped record holds up the
stream.

A uni-predicted block is sent with ``share = 1`` and ``weight = 0``. A
bi-predicted block sends one record to each of its two references' passes,
with the same ``weight`` and ``share = 0`` in one and ``share = 1`` in the
other. A jump (``step = 2``) writes nothing and must not move backwards in
raster order.

Propagate beats
---------------

A lane drains its window one word at a time, and the even rows and the odd rows
of a pass form two separate streams. A word of row ``y`` and column word ``c``
leaves as two beats, one from each bank of its row parity, first the even
columns (``rx = 0``) and then the odd ones (``rx = 1``). Field ``f`` of the
beat (``prop_data[16f+15:16f]``) holds the propagate cost of the group

::

    x = 2*(8c + f) + rx

in row ``y``, and ``prop_row_odd`` is ``y & 1``. Every value is unsigned and
saturated at 65,535. Fields for columns ``x >= W`` hold zero.

Within one stream the order is fixed. Rows come in order, ``0, 2, 4, ...`` in
the even stream and ``1, 3, 5, ...`` in the odd one, and in each row the column
words ``c = 0`` to ``S - 1`` with ``S = ceil(W/16)``. Beat ``k`` of a stream in
a pass therefore holds

::

    y  = 2*(k div 2S) + prop_row_odd
    c  = (k div 2) mod S
    rx = k mod 2

An even stream has ``2S * ceil(H/2)`` beats and an odd stream
``2S * floor(H/2)``, which is 16,200 beats in all for a 480 by 270 frame. The
two streams of a lane interleave in an order that depends on timing. The two
beats of a word are adjacent on the port, with no beat of either lane between
them. The DMA must therefore count each
stream on its own, for example with one write address per row parity.

``prop_last`` is set on the last beat of a lane's pass, after which no beat of
that pass follows from either stream. The passes of one lane follow one
another without overlap. ``prop_lane`` names the lane, and words of the two
lanes may interleave in any order.

For example, a pass with ``W = 32`` has two column words per row. Its even
stream starts with these beats, and the odd stream with the same pattern for
rows 1, 3 and so on:

.. list-table::
   :header-rows: 1

   * - beat of the even stream
     - row
     - ``c``
     - ``rx``
     - columns in fields 0 to 7
   * - 0
     - 0
     - 0
     - 0
     - 0, 2, 4, ... 14
   * - 1
     - 0
     - 0
     - 1
     - 1, 3, 5, ... 15
   * - 2
     - 0
     - 1
     - 0
     - 16, 18, 20, ... 30
   * - 3
     - 0
     - 1
     - 1
     - 17, 19, 21, ... 31
   * - 4
     - 2
     - 0
     - 0
     - 0, 2, 4, ... 14

Field 3 of beat 3 thus holds group (23, 0). With ``W = 20`` the beats would
hold the same groups, but fields 2 to 7 of beats 2 and 3 (columns 20 and up)
would be zero. A frame with ``H = 1`` has no odd stream, and its last even
beat has ``prop_last``.

QP beats
--------

The mapper returns one QP per group of the frame, eight per beat. Field ``i``
of beat ``n`` (``qp_data[8i+7:8i]``) holds group ``8n + i`` of the frame's
z-scan sequence, both counted from 0.
That sequence takes the CTUs of 4x4 groups in raster order, and inside a CTU
the group at ``(cx, cy)`` has z-index ``{cy[1], cx[1], cy[0], cx[0]}``. Groups
outside the ``W`` by ``H`` frame are left out of the sequence, and the beats
pack it without gaps, so only the last beat of a frame can be partly filled.
That beat has ``qp_last``, and its unused fields are zero. A frame takes
``ceil(W*H/8)`` beats. Every QP lies between ``qp_min`` and ``qp_max``. The
mapper's records come in the same sequence, one per group.

The first CTU of a frame gives these two beats:

.. list-table::
   :header-rows: 1

   * - beat
     - field 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 0
     - (0, 0)
     - (1, 0)
     - (0, 1)
     - (1, 1)
     - (2, 0)
     - (3, 0)
     - (2, 1)
     - (3, 1)
   * - 1
     - (0, 2)
     - (1, 2)
     - (0, 3)
     - (1, 3)
     - (2, 2)
     - (3, 2)
     - (2, 3)
     - (3, 3)

The next CTU covers columns 4 to 7. With ``W = 5`` and ``H = 4`` the second
CTU has only column 4, so the frame's third and last beat holds (4, 0),
(4, 1), (4, 2) and (4, 3) in fields 0 to 3, zero in fields 4 to 7, and
``qp_last``.

Register ring
-------------

Each node of the ring registers every byte and its strobe once and passes them
on, one byte per ``ring_clk`` cycle. A byte that is sampled on ``ring_in_*`` at
one rising edge leaves on ``ring_out_*`` from that same edge. A *run* is a
sequence of edges at which the strobe is high. A command is a run of exactly
three bytes, so consecutive commands need at least one cycle of low strobe
between them, and one command takes at least four ring cycles.

.. list-table::
   :header-rows: 1

   * - byte
     - bits
     - content
   * - 0
     - 7
     - 1 write, 0 read
   * - 0
     - 6:4
     - node address
   * - 0
     - 3:0
     - register address
   * - 1
     - 7:0
     - data bits 15:8
   * - 2
     - 7:0
     - data bits 7:0

The block answers to node address ``NODE`` (a parameter, 0 by default). Every
command passes through the node, including those addressed to it, so the ring
controller sees a write come back unchanged. A write to this node is applied at
the edge at which the node samples the strobe low after exactly three bytes. A
run of any other length is not applied. A read to this node replaces bytes 1
and 2 with the register's value as they pass, whatever the length of the run,
so the reader must discard a reply whose run is not three bytes long. Both
reply bytes come from one value of the register, taken when byte 0 passes.

After ``ring_rst_n`` the node passes bytes on again as soon as
``ring_out_strobe`` leaves reset, but acts on no command until it has sampled
the strobe low. A command that starts before that passes through untouched,
and a read would then return its own placeholder bytes in a run of the right
length. The node arms itself on a low strobe during reset as well, so the ring
controller must hold the strobe low until the reset ends. Counting the first
``ring_clk`` edge that samples ``ring_rst_n`` high as edge 1, a command whose
byte 0 is sampled at edge 4 or later is acted on when the strobe was low at
edge 3.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - register
     - bits
     - reset
     - access
     - meaning
   * - 0
     - ``base_qp``
     - 6
     - 32
     - read/write
     - base (slice) QP
   * - 1
     - ``tree_strength``
     - 8
     - 128
     - read/write
     - 2.6 fixed point
   * - 2
     - ``activity_strength``
     - 8
     - 64
     - read/write
     - 2.6 fixed point
   * - 3
     - ``frame_mean``
     - 12
     - 0
     - read/write
     - mean log-activity of the frame, 4.8
   * - 4
     - ``dead_zone``
     - 3
     - 0
     - read/write
     - QP steps
   * - 5
     - ``qp_min``
     - 6
     - 0
     - read/write
     - lowest QP
   * - 6
     - ``qp_max``
     - 6
     - 51
     - read/write
     - highest QP
   * - 7
     - ``frame_width``
     - 9
     - 480
     - read/write
     - ``W`` in groups, 4 to 480
   * - 8
     - ``frame_height``
     - 9
     - 270
     - read/write
     - ``H`` in groups, 1 to 270
   * - 9
     - ``lane_enable``
     - 2
     - 3
     - read/write
     - bit per lane
   * - 12
     - ``dropped_records``
     - 16
     - 0
     - read only
     - saturating count of dropped records
   * - 14
     - ``lanes``
     - 2
     - ``LANES``
     - read only
     - lanes built

Unused bits read as zero, and reads of unused addresses (10, 11, 13 and 15)
return zero. A write to a read-only or unused address, or to another node, is
not applied and loads nothing into the core. A read returns the ring-side
register, so reading back a written value does not show whether the core has
loaded it yet.

A write reaches the ``clk`` side at most four core cycles after it is applied.
The lanes take ``frame_width`` and ``frame_height`` at the first record of a
pass, and the mapper takes its registers at the first record of a frame. ``lane_enable`` acts
on the record router as soon as it is loaded. The counter is kept on the
``clk`` side, cleared only by ``rst_n``, and copied to the ring as snapshots.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - quantity
     - guarantee
     - condition
   * - lane record latency
     - exactly 17 cycles from the acceptance edge to the bank write edge of
       its parts
     - every admitted lane record, with or without back-pressure
   * - beat acceptance
     - at most one beat per turn, none in every 30th turn (the drain turn of
       both lanes)
     - always
   * - lane rate
     - at least 95% of one record per two cycles
     - ``W = 480``, ``stat_valid`` always high, ``prop_ready`` and
       ``qp_ready`` always high, about 1% of beats carrying mapper records
   * - after a far jump
     - ``stat_ready`` low at the next two turn boundaries
     - every accepted jump whose target fails the window check (see the
       specification, Admission)
   * - after a last record
     - ``stat_ready`` low at the next turn boundary
     - every accepted lane record with ``last``
   * - end of a pass
     - ``stat_ready`` low until the lane has drained its remaining words
       (at most about 8.5 rows of each parity)
     - every record with ``last``
   * - ``prop`` and ``qp``
     - up to one beat per cycle
     - receiver ready
   * - ring
     - one byte per ``ring_clk`` cycle, one cycle through the node
     - always

The latency is not visible at the ports. The testbench measures it at its
SRAM model in every run and prints ``latency_max_cycles`` and
``latency_min_cycles``. The two sustained runs (``+test=workload`` and
``+test=unipred``) print ``lane_rate_pct``. The mapper's latency is not fixed.

Resets
------

``rst_n`` and ``ring_rst_n`` each pass through a two-stage synchroniser on
their own clock, and then act at clock edges. The clock must run while its
reset is asserted, and the reset must stay low across at least two rising
edges of the clock. Counting the rising edges of the domain's clock after the
pin changes:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - edge
     - after the reset pin falls
     - after the reset pin rises
   * - 1
     - first synchroniser stage takes the low level
     - first stage takes the high level
   * - 2
     - second stage, the reset reaches the handshake registers
     - second stage
   * - 3
     - handshake registers (``stat_ready``, ``prop_valid``, ``qp_valid``,
       ``ring_out_strobe``) are cleared, and a transfer can still complete at
       this edge
     - ``stat_ready``, ``prop_valid`` and ``qp_valid`` stay low,
       ``ring_out_strobe`` forwards the strobe sampled at this edge, and the
       logic takes the reset for the last time
   * - 4
     - the logic takes the reset, and the domain is in reset from this edge
     - the logic runs, which is the first edge out of reset

If the pin changes too close to edge 1, every count can be one higher. Because
the handshake registers are low from edge 3 until the logic is out of reset,
no transfer completes at edge 4 or later while the domain is in reset.

A reset of ``clk`` alone clears the lanes, the mapper, the output FIFOs, the
counter and the configuration copies, sweeps the banks, and reloads the
ring's current registers when it ends. ``stat_ready`` stays low until the
sweep is done, and the ``prop`` and ``qp`` ports start empty. A reset of the
ring alone returns the ring registers to their reset values and leaves the
core running on its old configuration until the next applied write, which
loads the whole register file.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - consecutive records updating the same word of one bank
     - The pending word is forwarded, and the result equals applying the
       records one after the other. A record two turns later reads the
       written word.
   * - records of one pass adding into one group
     - Any order gives the same result, the sum limited to 65,535.
   * - drain of a word against an update of it
     - Never both. A word is drained only after its last update has been
       written, and a record that could reach the word 256 later in the same
       bank is admitted only once the word has been drained.
   * - two records for one destination in a beat
     - Slot 0 is taken, slot 1 is dropped and counted.
   * - record for a disabled or absent lane
     - Dropped and counted. The other slot is taken as usual.
   * - mapper record while the ``qp`` FIFO is full
     - Not possible. ``stat_ready`` stays low until the mapper has room.
   * - ``prop`` beats of the two lanes, and of the two row parities
     - The order between lanes, and between the even and odd streams of one
       lane, is free. Within one stream it is fixed. The two beats of a word
       are adjacent on the port, with no beat of either lane between them.
   * - last record of a pass and the next pass on that lane
     - The next pass is accepted only after the old one has been drained, so
       all its beats come first.
   * - ring write against the start of a frame or pass
     - The value takes effect at the unit's next frame or pass start after
       the ``clk`` side has loaded it. A write that lands during a frame
       affects the next one. A write applied fewer than eight core cycles
       before a start may or may not apply to it.
   * - ring write of ``lane_enable`` against records in flight
     - Beats accepted after the load follow the new value. Which beat is
       first is free.
   * - ring read of a counter against its update
     - The read returns a value that the counter held at most seven ring
       cycles and four core cycles before byte 0 passed.
   * - ring read after a ring write of the same register
     - Commands act in ring order, so the read returns the written value.
   * - ``rst_n`` against traffic
     - Transfers up to edge 3 complete, and nothing transfers from edge 4
       until the domain is out of reset. Records and QPs in flight are lost.
       The ring keeps running and its registers are kept.
   * - ``rst_n`` against a ring write
     - The core ends with the written value, loaded either after the reset
       or by the write's own crossing.
   * - ``ring_rst_n`` against traffic
     - The ``stat``, ``prop`` and ``qp`` ports carry on unchanged, and the
       core keeps its configuration. The counter reads as zero until the
       second snapshot after the reset arrives, at most ten ring cycles and
       ten core cycles after the first edge out of reset.
   * - ``ring_rst_n`` against a command in flight
     - Bytes that arrive while ``ring_out_strobe`` is held are not passed
       on. A write in flight is lost or reset, so its register ends at the
       reset value. Nodes downstream see a shortened run and discard it, and
       a read that the reset cuts returns a run of the wrong length.
   * - ``ring_rst_n`` against a write just applied
     - A write applied up to edge 2 is loaded into the core before it sees
       the ring in reset. No write is applied from edge 3 on.
   * - both resets together
     - The block starts as after power-up, with the configuration at its
       reset values until it is written again.
