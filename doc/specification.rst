Dropwort-AQP specification
==========================

Dropwort-AQP is the adaptive-QP map generator of an 8K HEVC/VVC encoder. It
takes the lookahead's per-block statistics, runs the backward propagate-cost
(macroblock-tree) recursion for the reference frames, returns the propagate
costs to memory through the DMA, and turns the final costs into a QP map for
the frame being encoded. It is one flat block, ``aqp``, closed in ASAP7 at
1.188 GHz (SS, 0.63 V, 100 C) with eight 256x128 SRAMs.

The Python model in ``model/`` computes every step below bit for bit. Where
this page and the model disagree, the model is wrong.

Terms
-----

A *group* (quantization group) is an 8x8 block of the half-resolution frame,
that is 16x16 luma samples of the full frame. An 8K frame is 480 groups wide
and 270 high. Positions are ``(x, y)`` in groups, ``x`` to the east, ``y`` to
the south. A *turn* is two core cycles. A *beat* is one transfer on a
valid/ready port.

Normal operation
----------------

The DMA sends the block a stream of 176-bit beats. Each beat carries two
88-bit records, and each record is addressed to lane 0, lane 1 or the mapper.

A lane builds the complete propagate cost of one reference frame in one
*pass*. The DMA sends the pass every record whose reference is that frame, in
raster order of the source block that the record comes from. The lane adds
each record's propagated amount, split bilinearly over the four groups that
the motion vector points at, into a window of its reference frame held in four
banks used as circular buffers. Once no later record can reach a word of the
window, the lane drains that word to the ``prop`` port and clears it. Two lanes run consecutive reference frames at the
same time, the older one some rows behind, because its incoming propagate
costs are the other lane's drained results.

The mapper takes records in CTU z-scan order, each with the intra cost, the
final propagate cost and the log-activity of one group, and returns one QP per
group on the ``qp`` port, eight groups per beat.

Registers are written and read over a daisy-chained byte ring on its own
clock, ``ring_clk``.

Record format
-------------

Slot 0 of a beat is ``stat_data[87:0]`` and slot 1 is ``stat_data[175:88]``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 13:0
     - ``intra``
     - intra cost, unsigned
   * - 27:14
     - ``inter``
     - inter cost, unsigned
   * - 38:28
     - ``mvx``
     - horizontal vector, signed, quarter-pel of the half-resolution frame
   * - 47:39
     - ``mvy``
     - vertical vector, signed, quarter-pel
   * - 53:48
     - ``weight``
     - bi-prediction weight, unsigned, in 1/64
   * - 69:54
     - ``propagate``
     - incoming propagate cost, unsigned (lane), final propagate cost (mapper)
   * - 81:70
     - ``activity``
     - log-activity, unsigned 4.8 fixed point
   * - 83:82
     - ``dest``
     - 0 empty slot, 1 lane 0, 2 lane 1, 3 mapper
   * - 85:84
     - ``step``
     - lane position step: 0 same group, 1 next group, 2 jump, 3 taken as 0
   * - 86
     - ``share``
     - lane weight share: 0 uses ``weight``, 1 uses ``64 - weight``
   * - 87
     - ``last``
     - lane: last record of the pass; mapper: last group of the frame

A uni-predicted block is sent with ``share = 1`` and ``weight = 0``, which
gives the full factor of 64/64. A bi-predicted block sends one record to each
reference's pass, with ``share = 0`` for its first reference and ``share = 1``
for its second, and the same ``weight``.

A lane record with ``step = 2`` (a *jump*) carries no update. It moves the
lane's position to ``x = intra[8:0]``, ``y = inter[8:0]``. A jump must not move
backwards in raster order, and its target must lie inside the frame. A jump
with ``last = 1`` ends the pass like any other last record.

Admission rules:

* A record whose ``dest`` names a lane that is absent (``LANES = 1``) or
  disabled in ``lane_enable`` is dropped and counted in ``dropped_records``.
* A beat may hold at most one record for each destination. If both slots
  name the same destination, slot 1 is dropped and counted.
* Empty slots are ignored.

Lane arithmetic
---------------

Every quantity is an unsigned integer unless stated. ``>>`` truncates.

Amount
~~~~~~

::

    m     = min(inter, intra)
    diff  = intra - m                      (14 bits)
    sum   = intra + propagate              (17 bits, at most 81,918)
    num   = sum * diff                     (31 bits)

If ``intra = 0`` the amount is 0 (``diff`` is then 0 as well). Otherwise the
reciprocal of ``intra`` comes from a seed table and one Newton step::

    k     = floor(log2(intra))             (0 to 13)
    xm    = intra << (13 - k)              (14 bits, bit 13 set; 1.13 fixed point)
    idx   = (xm >> 7) & 63                 (six bits after the leading one)
    r0    = SEED[idx]                      (0.16 fixed point)
    t     = xm * r0                        (30 bits, 1.29)
    e     = (2^30 - t) >> 13               (17 bits, 1.16)
    r1    = (r0 * e) >> 16                 (16 bits, 0.16)
    amount = (num * r1) >> (16 + k)        (at most 17 bits)

``SEED[i] = floor(2^16 / (1 + (i + 0.5) / 64) + 0.5)``, computed in exact
rational arithmetic. For example ``SEED[0] = 65028`` and ``SEED[63] = 32897``.

The weight factor is ``f = weight`` for ``share = 0`` and ``f = 64 - weight``
for ``share = 1``, and ``scaled = (amount * f) >> 6``.

Bilinear split
~~~~~~~~~~~~~~

For a record at position ``(x, y)``::

    X  = 32*x + mvx,   Y = 32*y + mvy             (signed)
    bx = X >> 5,       fx = X & 31                (arithmetic shift)
    by = Y >> 5,       fy = Y & 31
    w00 = (32 - fx) * (32 - fy)    part at (bx,     by)
    w10 = fx * (32 - fy)           part at (bx + 1, by)
    w01 = (32 - fx) * fy           part at (bx,     by + 1)
    w11 = fx * fy                  part at (bx + 1, by + 1)
    part = (scaled * w + 512) >> 10

The four weights add up to 1024. A record on row ``y`` and column ``x`` can
therefore write rows ``y - 8`` to ``y + 8`` and columns ``x - 32`` to ``x + 32``. A part is written only when its group lies
inside the frame (``0 <= gx < W`` and ``0 <= gy < H``) and its weight is not
zero. Each written part is added into its window entry with 16-bit saturation
(the sum is limited to 65,535).

Lane position and pass
~~~~~~~~~~~~~~~~~~~~~~

At the start of a pass the position is ``(0, 0)``. A record with ``step = 0``
applies to the current position. ``step = 1`` first moves to the next group in
raster order (from ``x = W - 1`` to ``x = 0`` of the next row) and applies
there. ``step = 2`` jumps as above and carries no update. The frame size ``W``
by ``H`` is taken from the configuration when the pass starts, that is at its
first record. ``W`` must be at least 4.

A record with ``last = 1`` ends the pass. The lane then drains every word
not yet drained, and the next record for that lane starts a new pass at
``(0, 0)`` with a cleared window.

Window and banks
----------------

A lane's window is held in four banks, one for each combination of row parity
``ry = y & 1`` and column parity ``rx = x & 1``. The bank number is
``2*ry + rx``. Each bank is a circular buffer of 256 words of eight 16-bit
fields. Rows are laid out one after another with a stride of
``S = ceil(W / 16)`` words, so group ``(x, y)`` lies in::

    L     = (y >> 1) * S + (x >> 4)     linear word number
    word  = L mod 256
    field = (x >> 1) & 7                bits 16*field + 15 to 16*field

The 2x2 footprint of a record touches each bank exactly once. We call the two
bank words at one address in the banks of one row parity a *word* of that
parity. It holds 16 columns of one row, and the even and odd rows each form a
sequence of words numbered by ``L``.

A word may be written only after the word 256 before it in the same sequence has
been drained. At ``W = 480`` a record reaches 8 row pairs and 64 columns, so the
words between the oldest one that can still be written and the newest one are
about 246, which leaves 10 words for the drains to lag. Narrow frames have a
short stride and much more room (at ``W = 32`` there are 2 words a row).

Each bank is one ``fakeram_256x128`` behind the wrapper ``aqp_bank``, and works
in two-cycle turns: a read at the even edge of a turn and a write at the odd
edge.

Lane pipeline
-------------

Acceptance at the port and admission into the lanes are the same edge. Every
admitted lane record takes exactly 17 cycles from its acceptance edge (E0) to
the SRAM edge that writes its parts (E17). A record is never stalled once it
is admitted.

.. list-table::
   :header-rows: 1

   * - edge
     - work
   * - E0
     - record captured at the south pins (acceptance)
   * - E1
     - copy of the record at the lane
   * - E2
     - ``min``, ``diff``, ``sum``, leading one of ``intra``,
       position update, ``X``, ``Y``, fractions
   * - E3 to E13
     - weights, seed, Newton step, numerator, amount, weight factor, the four
       split multiplies; the row pair times ``S`` is formed at E4, the word
       address at E12, and it loads the macro address registers at E13
   * - E14
     - bank read
   * - E15
     - raw 128-bit read word registered beside each macro
   * - E16
     - forward, field select, saturating add and merge into the bank's
       pending-write register
   * - E17
     - pending word written at the bank's write edge

Records are accepted only at turn boundaries, so a record's E14 is a bank read
edge and its E17 a write edge. Record ``n + 1`` reads at E16 of record ``n``,
one edge before record ``n`` writes. When both address the same word of a bank,
the whole pending word of record ``n`` replaces the raw word of record ``n + 1``.
Forwarding is one deep, which is enough because record ``n + 2`` reads after
record ``n`` has written. The address compare for the forward is made one cycle
early and registered.

Draining
--------

Each lane drains the even rows and the odd rows as two separate streams. A
stream takes its words in order, row by row and ``c = 0`` to ``S - 1`` in each
row, for rows inside the frame. Word ``c`` of row ``r`` is *finished* once no
later record can reach it, that is, when the pass has ended or the lane
position has passed column ``16c + 47`` of row ``r + 8``::

    finished = pass ended
               or y >= r + 9
               or (y == r + 8 and x >= 16c + 48)

A word whose ``16c + 47`` lies beyond the row therefore finishes when the lane
reaches row ``r + 9``. A stream is *due* when its next word is finished.

A *drain turn* is a pipeline slot that carries no update for the lane, which
is a slot without a record or the slot of a jump record. In a drain turn the
lane drains the next word of each due stream, so up to two words, if the
``prop`` output has room for one entry. It reads each word from its two banks,
sends it to the ``prop`` port, and writes zero back through the pending-write
register, exactly as a record would. A record in the slot before a drain never
writes a finished word, so a drained word needs no forward.

The ``prop`` output keeps eight word entries for each lane, and an entry is
free again once the second beat of its word has moved into the port's output
slice of two beats. While ``prop_ready`` stays low, a lane therefore drains
nine words in all (eight in its entries and one in the slice) before it holds.

Every 30th turn is a shared drain turn, at which no beat is accepted. Each row
of a dense pass at ``W = 480`` makes 30 words of one parity due, while a lane
gets about 16 shared drain turns in it. Because a drain turn serves both
streams, the words of one row parity catch up during the next row, and the
lag of a stream stays near 14 words. The lane holds for the few turns in which
the lag exceeds its room, and those turns drain.

After the last record of a pass, every remaining word is due. The pass ends
with the drain turn after which both streams are empty, and that entry is
marked last. Every word that a pass writes lies inside the frame and is
drained, so the banks are all zero when the pass ends.

After reset every bank is swept to zero before the first beat is accepted. The
sweep writes one word of every bank per cycle, all 256 of them, and the first
beat can be accepted 259 cycles after the first edge out of reset (edge 4
under Resets).

Admission
---------

``stat_ready`` is a register. It is high only for an edge that is a turn
boundary, not a shared drain turn, at which no present lane is still sweeping
its banks, enabled or not, and at which every present and enabled lane and the
mapper can take any record that a beat may hold:

* the lane is not finishing a pass,
* no word that a record three groups ahead of the lane's known position can
  reach is still taken by an undrained word 256 before it (the window check
  below),
* no unsafe jump for the lane was accepted at either of the two previous
  boundaries,
* no record with ``last`` was accepted at the previous boundary,
* the mapper has output room for every record that it may already have been
  given.

The window check works on the linear word numbers. For each parity the lane
keeps its oldest undrained word ``D`` and the limit ``D + 255`` as a row pair
``ql`` and a column word ``cl``. At the pass start the limit is
``(255 div S, 255 mod S)``, and it moves on by one word with every drained word.
The check looks three groups ahead of the position, at row ``t`` and column
``u``, where ``t = y`` and ``u = x``, or ``t = y + 1`` and ``u = 0`` when
``x + 3 >= W`` (a wrap). The next records can then write rows ``t + 7`` and
``t + 8`` up to column word ``min((u + 35) >> 4, S - 1)``. After a wrap the rest
of row ``t - 1`` can still write the whole of row ``t + 7``. This gives, for
each parity ``p``::

    R_0    = 2*ql_0 - 8,   R_1 = 2*ql_1 - 7
    full_p = cl_p >= S - 1
    X_p    = max(0, 16*cl_p - 19)
    safe_p = t < R_p
             or (t == R_p and (full_p or u < X_p))
             or (t == R_p + 1 and (full_p or (not wrap and u < X_p)))

Row ``R_p`` has parity ``p``, so it is the row ``t + 8`` of that parity, and row
``R_p + 1`` is its row ``t + 7``. The lane needs ``safe_0`` and ``safe_1``. The lane exports ``R_p``, ``X_p``,
``full_p`` and ``W - 3``, and the input applies the same test to the target
of each jump record in the beat it has just captured. A jump that fails it holds
the two following boundaries, until the lane's own check has seen the new
position. For example, the oldest undrained even word of lane 0 at
``(40, 100)`` of a 480-wide frame is word 0 of row 92, so its even limit is
row pair 54, word 15. A jump to ``(400, 100)`` is held, because the next
record could reach word 27 of row 108.

A lane that cannot take a record therefore holds the whole stream, and drains
meanwhile. ``stat_ready`` may be low at any boundary for these reasons. Each
lane takes at least 95% of one record every two cycles with ``W = 480``, no
back-pressure, about 1% of beats carrying mapper records and a record for
nearly every group. Jump records count as records.

Mapper
------

The mapper receives records in CTU z-scan order. A CTU is 4x4 groups. CTUs go
in raster order, and inside a CTU the group at ``(cx, cy)`` (each 0 to 3) has
z-index ``{cy[1], cx[1], cy[0], cx[0]}``. Groups outside a ``W`` by ``H`` frame
are skipped and get no record. The mapper keeps the position itself; the
record's ``last`` flag ends the frame, and the next record starts a new frame
at the first group. The DMA must send exactly one record for each group of
the frame, the last one flagged. QPs are packed eight to a beat in record
order, across CTU boundaries. The configuration (base QP, strengths, frame mean, dead
zone, QP range, ``W``, ``H``) is taken when a frame starts.

For each group::

    i     = max(intra, 1)
    s     = i + propagate                      (17 bits)
    L(v)  = 256*k + LOG[idx]                   (5.8 fixed point)
            k = floor(log2(v)), idx = the six bits after the leading one
            (shifted up with zeros when k < 6)
    LOG[j] = floor(256 * log2(1 + j/64) + 0.5)
    d     = min(L(s) - L(i), 4095)             (4.8, saturated at 15.996)
    a     = activity - frame_mean              (signed 4.8)
    raw   = activity_strength * a - tree_strength * d     (signed, 14 fraction bits)
    r     = sign(raw) * ((|raw| + 8192) >> 14) (half away from zero)
    r     = clip(r, -12, 12)
    cand  = base_qp + r

An intra cost of 0 is taken as 1, so ``d = L(1 + propagate)``, which
saturates at 4095 for ``propagate = 65,535``. ``tree_strength`` and
``activity_strength`` are unsigned 2.6 fixed point.

The HEVC predicted QP of the group is ``(qA + qB + 1) >> 1``. ``qA`` is the
final QP of the group to the left and ``qB`` of the group above, where that
group lies in the same CTU, and otherwise ``qPrev``, the final QP of the
previous group in decoding order. For the first group of a frame ``qPrev`` is
``base_qp`` (the slice QP). H.265 (clause 8.6.1) also restarts ``qPrev`` at the
first quantization group of each slice, of each tile and, with
``entropy_coding_sync_enabled_flag``, of each CTB row, so the prediction is
HEVC's for a picture coded as one slice and one tile without wavefront
parallel processing. If ``|cand - pred| <= dead_zone``, then
``cand = pred``. Finally the QP is clipped to the range, as ``min(max(cand, qp_min), qp_max)``,
so ``qp_min`` must not exceed ``qp_max``. The
result is the group's final QP.

QP beats carry eight QPs in z-scan order, the first in ``qp_data[7:0]``. The
beat that holds the frame's last group has ``qp_last``, and its unused fields
are zero. The mapper's latency is free. It is paced by an output FIFO of four
beats with credits, so the mapper never drops a QP.

Register ring
-------------

The ring carries bytes with a strobe. Every byte passes from ``ring_in_*`` to
``ring_out_*`` through one ``ring_clk`` register. A command is one unbroken run
of strobed bytes, exactly three bytes long:

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - bit 7 write (1) or read (0), bits 6:4 node address, bits 3:0 register
   * - 1
     - data bits 15:8
   * - 2
     - data bits 7:0

This block answers to node address ``NODE`` (parameter, default 0). A write
to this node takes effect when the strobe falls after exactly three bytes. A
run of any other length is not applied. A read to this node replaces bytes 1
and 2 with the register's value as they pass, whatever the run's length, so
the reader must discard a reply whose run length is wrong. After
``ring_rst_n`` the node forwards bytes at once but acts on none until the
strobe has been seen low. A ring controller must therefore hold the strobe low
until the ring domain's reset has ended (the edge counts are under Resets), or
its first command passes unanswered. A read takes the register's value when byte 0
passes.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - bits
     - reset
     - meaning
   * - 0
     - ``base_qp``
     - 6
     - 32
     - base (slice) QP
   * - 1
     - ``tree_strength``
     - 8
     - 128
     - 2.6 fixed point
   * - 2
     - ``activity_strength``
     - 8
     - 64
     - 2.6 fixed point
   * - 3
     - ``frame_mean``
     - 12
     - 0
     - mean log-activity of the frame, 4.8
   * - 4
     - ``dead_zone``
     - 3
     - 0
     - QP steps
   * - 5
     - ``qp_min``
     - 6
     - 0
     - lowest QP
   * - 6
     - ``qp_max``
     - 6
     - 51
     - highest QP
   * - 7
     - ``frame_width``
     - 9
     - 480
     - ``W`` in groups, 4 to 480
   * - 8
     - ``frame_height``
     - 9
     - 270
     - ``H`` in groups, 1 to 270
   * - 9
     - ``lane_enable``
     - 2
     - 3
     - bit per lane
   * - 12
     - ``dropped_records``
     - 16
     - 0
     - read only, saturating
   * - 14
     - ``lanes``
     - 2
     - ``LANES``
     - read only

Unused bits read as zero. A write to a read-only or unused address, or to
another node, is not applied and loads nothing into the core. Reads of unused
addresses return zero.

Clocks and crossings
--------------------

``clk`` runs the lanes, the mapper, the input and output stages and the
configuration copies. ``ring_clk`` runs the ring node and its register file.
The two are asynchronous. Both may run below their rated frequencies, and
``ring_clk`` may stop between commands. While a command is on the ring, while
``ring_rst_n`` is low and for six ``ring_clk`` cycles after it rises, ``clk``
must run at least three times as fast as ``ring_clk``. With ``clk`` stopped,
two writes would cancel in the toggle and a ring reset could reach the core
as a write.

Configuration goes from the ring to ``clk`` as held data qualified by a toggle.
Each applied write flips the toggle, whose ``clk``-side copy passes through an
``aqp_sync`` synchroniser. When the synchronised toggle changes, the ``clk``
side loads every held configuration register. The held data then stays still
for at least three ring cycles, which covers the synchroniser and the load at
the clock ratio above. This holds across a ring reset too, because no write is
applied once the reset reaches the ring's handshake stage, and the registers
and the toggle take their reset values only while the ring's reset state, which
the ``clk`` side follows, has been set for two ring edges (see Resets). The
loaded values take effect when the unit that uses them next starts a frame or
pass. Each unit keeps its own copy. The mapper takes the QP settings, the frame
mean and the frame size at the first record of its frame, and each lane takes
the frame size at the first record of its pass. The three units usually work
on different frames, so a write made while the mapper is in the middle of a
frame reaches a lane that starts a pass meanwhile at once, and the mapper only
at its next frame. ``lane_enable`` acts on the record router at once. A lane
may be disabled once the last record of its pass has been accepted, and it
still drains that pass. It may be enabled again only after that pass's
``prop_last``.

The status counter goes the other way by a request and acknowledge pair. The
``clk`` side loads a snapshot of the counter and flips the request. The ring
side, once its synchronised request changes, loads the snapshot and returns
the request as the acknowledge, and the ``clk`` side loads the next snapshot
when the synchronised acknowledge equals its request. The ring thus loads only
a snapshot that has stood still since before the request it acts on, and
neither reset may change a request or an acknowledge that the other side can
still act on. A reset of ``clk`` leaves the pair running. A ring reset clears
the acknowledge with the registers, inside the ring's reset state, and the
``clk`` side holds its request while it sees the ring in reset and for two
cycles after.
The ring answers again from the sixth edge after its first edge out of reset,
when its synchroniser holds the request that the ``clk`` side left, and drops
the first snapshot it answers, which after power-up can hold a value that the counter never had.

Every crossing is bounded by ``set_max_delay`` of one core period. A formal
proof (``make crossing-proof``) shows both crossings safe under every order of
the two clocks' edges that the rule above allows, resets of either domain and
synchronisers that resolve a cycle late.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring domain. Both are
asynchronous at the pins, and each must be held low across at least two
rising edges of its running clock. Each passes through its own ``aqp_sync`` and then
acts synchronously, because no ASAP7 scan flop has an asynchronous reset.

A domain is *in reset* from the edge at which its logic takes the synchronised
reset. The port handshake registers (``stat_ready``, ``prop_valid``,
``qp_valid``, ``ring_out_strobe``) take it one edge earlier, so no transfer can
complete while the logic behind a port is in reset. Data registers that a
valid bit qualifies have no reset.

The edges count as follows, in either domain. Call edge 1 the first rising
edge that samples the reset pin low. The synchroniser passes it at edge 2, the
handshake registers are cleared at edge 3, and the logic takes the reset at
edge 4, so a transfer can still complete at edge 3 but none from edge 4 on.
On release, call edge 1 the first rising edge that samples the pin high. The
handshake registers may be set again from edge 3 and the logic works normally
from edge 4, which is the first cycle after the reset ends. A ring byte
sampled at edge 3 is forwarded but not acted on. A ring command whose byte 0
is sampled at edge 4 is acted on when the strobe was low at edge 3, because
the node arms itself on a low strobe during reset as well.

A reset of ``clk`` alone clears the lanes, the mapper, the output FIFOs, the
status counter and the configuration copies, sweeps the banks, and leaves the
ring running. When it ends, the ``clk`` side loads the ring's current register
values again. Records and QPs in flight are lost, and the DMA must restart its
passes.

A reset of the ring alone returns the ring registers to their reset values and
leaves the core running. No write is applied from edge 3 on. The ring's reset
state, which crosses to ``clk`` through its own ``aqp_sync``, is set from edge
3. The registers, the write toggle and the acknowledge take their reset values
from edge 5 up to the fourth edge after the pin rises, and the reset state
falls at the sixth edge after the pin rises, two edges after the last clear.
The same spacing holds for a reset of any length, one that the synchroniser
shortens to a single edge included. The ``clk`` side thus sees the ring in
reset before any of these registers changes and until the change has passed
its synchroniser, and while it does, it ignores the toggle and keeps its
copies, so a ring reset never reaches the core as a write. The core keeps its
configuration until the next applied write, which then loads the whole (reset)
register file.

Test
----

In ``shift`` mode ``scan_en`` is 1 and both clocks run at 10 ns. Every flop but
the synchronisers is a scan flop, in 16 chains: ``scan_in[14:0]`` to
``scan_out[14:0]`` on ``clk``, balanced, and ``scan_in[15]`` to ``scan_out[15]``
on ``ring_clk``. The ASAP7 scan flop has only an inverted output, so a chain
inverts its data an odd or even number of times, which the flow records. Clock
gates (``aqp_clock_gate``) pass the clock while ``scan_en`` is 1. In ``func``
mode ``scan_en`` is 0.
