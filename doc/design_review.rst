Dropwort-AQP design review
==========================

The architecture was reviewed before any design work, by reviewers who had no
part in it and who were given only the customer's requirements and the plan.
They worked concrete cases through the plan step by step, recomputed its
budgets, and reported only faults that they could show with a failing case.
Every finding of that review (R1 to R15) led to a change of the plan, the
specification carries each fix, and the table gives the test or run that
covers it. A second reading of the plan against the requirements, after the
RTL was built, gave R16 to R19. Each of them got a directed test that was run
on the design as it stands. R16 and R19 were already handled. R17 and R18 led
to circular banks drained word by word, whose own review gave P1 to P5 (Later
changes, below).

.. list-table::
   :header-rows: 1
   :widths: 4 12 27 7 28 22

   * - row
     - finding
     - failing case
     - severity
     - fix
     - cover
   * - R1
     - Latency from acceptance was not fixed
     - A lane record accepted one cycle after a turn boundary waited in a skid
       buffer and was written at E18, and with ``LANES = 1`` the second lane-0
       record of a beat was written at E19. A record next to a drain turn
       waited two cycles more.
     - serious
     - Acceptance and admission are one edge. ``stat_ready`` is a register set
       a cycle ahead, high only at a turn boundary where every lane and the
       mapper can take any record. There is no skid buffer, and a beat holds
       at most one record per destination.
     - Every bench run (``latency_max_cycles`` and ``latency_min_cycles``),
       with beats offered on odd cycles in ``+test=backpressure``
   * - R2
     - One lane's drain turns stalled the other lane
     - Both lanes on frames without bi-prediction. A beat for both lanes
       waited for either lane's drain turn, so each lane took 960 records in
       1,020 turns (94.1%), below the 95% floor.
     - serious
     - Every 30th turn is a drain turn in both lanes at once and takes no beat
       (3.3%), which gives 33 drain turns where a pair needs 30. A lane also
       drains in turns without a record.
     - ``+test=unipred`` asserts ``lane_rate_pct`` of at least 95, beside
       ``+test=workload``
   * - R3
     - Partial sums of a reference frame were never added
     - In the mini-GOP P0 B1 B2 P3, P0's propagate cost is the sum of parts
       from B1, B2 and P3. Separate passes with cleared windows never added
       them, and a bi-predicted B1 block had no second window.
     - serious
     - A lane pass builds one reference frame's complete propagate cost from
       every record that refers to it, in source raster order. ``step`` moves
       the position (same group, next group, jump), and ``share`` selects
       ``weight`` or ``64 - weight``.
     - ``+test=multiref``, model test of the multi-reference sum
   * - R4
     - The mapper's logarithm overflowed 4.8 fixed point
     - Intra 1,500 and propagate 65,535 sum to 67,035, whose log2 of 16.03
       exceeds the 15.996 that 4.8 holds. A wrapping table turned an offset of
       about -11 into +12.
     - serious
     - The logarithm of the 17-bit sum is held in 5.8, the difference
       saturates at 4095 (15.996), and an intra cost of 0 is taken as 1.
     - ``+test=mapper`` (intra 0, 1 and 1,500 with propagate 65,535, sums
       just below and above 65,536), model tests of the logarithm's
       saturation and of sums around 65,536
   * - R5
     - A port could complete a handshake at the first edge of reset
     - ``rst_n`` falls mid-cycle with ``stat_valid`` high. ``stat_ready`` was
       still high at the next edge, so the DMA counted a beat that the same
       edge cleared. ``prop_valid`` and ``qp_valid`` offered beats at that
       edge in the same way.
     - serious
     - Resets pass through ``aqp_sync`` and act at clock edges. The handshake
       registers take the reset one edge before the logic behind them, and
       the domain is in reset from the edge at which the logic takes it.
     - ``+test=core_reset`` and ``+test=ring_reset`` (each reset alone in
       mid-traffic, and an access in the first cycle after it ends)
   * - R6
     - A ring reset alone reached the core as a register write
     - After one write of ``base_qp`` the ring-side toggle reset to 0 while
       the ``clk`` side held 1. The ``clk`` side loaded the reset values and
       fell back to the default base QP, and default lane enables could stop
       the lanes.
     - serious
     - The ring's reset state crosses to ``clk`` through ``aqp_sync`` ahead
       of the toggle and the held data. While it is set, the ``clk`` side
       ignores the toggle and keeps its copies.
     - ``+test=ring_reset``, model test of a ring reset that keeps the core
       configuration
   * - R7
     - The bank turn did not fit in one cycle
     - 240 ps access with derate, about 90 ps of select and forward, 250 to
       350 ps of saturating add, 80 ps of merge and 25 ps of setup made 690 to
       790 ps, and 40 to 70 um of wire brought it to 740 to 880 ps against
       817 ps.
     - serious
     - The raw read word is registered at E15, and forward, select, add and
       merge run from E15 to E16 into the pending-write register. The write
       stays at E17 and forwarding stays one deep.
     - Per-stage slack table from routed SS timing (E15 and E16)
   * - R8
     - The vertical vector's range did not fit the window
     - A record on row 100 with a vertical vector of -250 quarter-pel splits
       over rows 92 and 93, and vectors of -256, or of +225 and more, need 17
       rows. A 16-row window that drains pairs within 5% reaches only 6 rows
       each way, and one-row drains cost 6.25% without bi-prediction.
     - serious
     - First fixed by clamping ``mvy`` to -192 to +192 quarter-pel. That was
       a deviation from the requirements, and R17 removed it.
     - See R17
   * - R9
     - Stage E2 was too full
     - E2 held the vertical clamp, the fractions and the 6x6 weight products,
       about 830 ps before derate against an 817 ps stage.
     - minor
     - The weight products moved to E3.
     - Per-stage slack table from routed SS timing (E2 and E3)
   * - R10
     - Hold at the port registers
     - A minimum input delay of 0 fails hold at a capture flop whose clock
       arrives later than the mean.
     - minor
     - The stat input is budgeted as about 150 ps of wire after the input
       buffer, setup, derate and hold buffers, and the capture flops' clock
       arrives no later than the mean.
     - Sign-off hold at the fast corner, port skew check
   * - R11
     - QP outside the codec's range
     - Base QP 45 with an offset of +12 gives 57, outside HEVC's 0 to 51.
     - minor
     - The final QP is clipped to ``qp_min`` to ``qp_max`` (0 and 51 after
       reset).
     - ``+test=mapper``, model test of the QP range clip
   * - R12
     - A frame's first group was predicted from the previous frame
     - With base QP 30, a dead zone of 3 and a previous frame ending at QP 33,
       a first candidate of 31 was moved to 33 instead of 30.
     - minor
     - The first group of a frame is predicted from the slice QP
       (``base_qp``).
     - ``+test=mapper`` (a frame's first group), model test of the first
       group's prediction
   * - R13
     - ``prop_last`` was ambiguous under row-pair draining
     - A pair of a 480-wide frame leaves as 120 beats from four banks, and
       neither the meaning of ``prop_last`` nor the groups in each beat were
       defined.
     - minor
     - The interface specification gives the beat order. With the circular
       banks (P3) each lane sends an even and an odd stream, tagged by
       ``prop_row_odd``, with a fixed order inside each stream, and
       ``prop_last`` marks the last beat of a lane's pass.
     - Every bench run compares each ``prop`` beat with its lane's and
       parity's expected stream and checks ``prop_last``; ``+test=small``
       covers ``W`` of 4, 5, 17 and 32 and odd ``H``; model tests of the
       stream order
   * - R14
     - A ring reset in the middle of a command broke framing downstream
     - A ring reset just after byte 0 of a write left the nodes counting
       bytes out of step, so byte 1 of the write was taken as the first byte
       of a new command.
     - minor
     - A command is one unbroken strobe run of exactly three bytes, a run of
       another length is not applied, and after reset a node acts on nothing
       until the strobe has been low.
     - ``+test=ring_reset`` (a reset that cuts a command)
   * - R15
     - A record for an absent or disabled lane stopped the stream
     - With ``LANES = 1`` a record for lane 1 held ``stat_ready`` low for ever.
     - minor
     - The record is dropped and counted in ``dropped_records``, as is slot 1
       of a beat that names one destination twice.
     - ``+test=ring_config`` (disabled lane, duplicate destinations), model
       tests of dropped records for disabled and absent lanes
   * - R16
     - A skip could land on rows whose words were not drained
     - Lane 0 is on row 20 and no block in rows 21 to 29 refers to the
       frame, so the next record skips to row 30 with a zero vector. Row 30
       uses the words of row 14 (both in slot 7), and row 14 may still hold
       its sum, so both rows would come out wrong.
     - serious
     - Already handled. A skip is a jump record, which writes nothing. After
       a jump that fails the window check ``stat_ready`` is held for two
       boundaries, and the window check then holds it until the words that
       the target reaches are free (P1 gives the word-level form).
     - ``+test=forwarding`` (jumps of 1 to 16 rows from the first, middle
       and last column at W = 480 and W = 32, with extreme vectors right
       after each jump). On a copy of the RTL without the far-jump hold this
       case failed with ``prop`` mismatches.
   * - R17
     - The vertical clamp is not needed
     - A record on row 100 with ``mvy`` of +255 (7.97 rows) belongs to rows
       107 and 108, but the clamp adds it to row 106. The 17 rows of the full
       reach fit the banks if each bank is a 256-word circular buffer,
       addressed ``((y >> 1) * 30 + (x >> 4)) mod 256``, whose words are
       drained one at a time once their last source column has passed. A
       bank of one row parity then holds at most 8 x 30 + 5 live words, and
       the drain cost stays at 3.3%.
     - serious
     - Circular banks with a stride of ``ceil(W/16)``, word finishing, two
       drain streams and a word-level window check (P1 to P5). The clamp and
       ``clamped_records`` are gone.
     - Model test ``test_full_vertical_vector_of_the_requirements`` (passes);
       ``+test=edges`` (``mvy`` of -256, -255, -193, 192 and 255 with ``mvx``
       of -1024 and +1023 on the first, a middle and the last rows and
       columns) and ``+test=small`` (full vectors at ``W`` = 4, 17 and 32)
       pass on the RTL of commit 7f51788, and in sign-off's ``bench`` check of
       the sixth pass (run record "Sixth pass")
   * - R18
     - Sparse passes fall below 95%
     - When 30% of the blocks are intra and send no record, a pair has about
       672 records, during which only 23 shared drain turns pass. Held turns
       drain too, so that shortfall costs little. The ``sparse`` case (30% of
       groups in intra regions of 2 to 40 groups, one empty row pair per
       lane) still gave 90.83% and 90.93%. The turns went to shared drain
       turns (3.35%), far-jump holds (1.90%) and one hold of 145 turns after
       the empty pair. A lane beyond row 2D + 8 while pair D drains treats
       every jump as far, even one along its own row. After an empty pair
       two pairs must drain, and the ``prop`` port takes one word index every
       two turns.
     - serious
     - The circular banks of R17, with draining in jump slots and eight
       word entries a lane in ``prop`` (P2). The window check by word lets a
       lane go on as soon as the words that it reaches are free, and a jump
       along a row is held only when its target's words are not.
     - ``make sparse-rate``: 95.41% and 95.52% on the RTL of commit 7f51788
       (the schedule model gives 95.44% and 95.54%), and the same in the own
       checks of the sixth pass's ``make signoff`` (run record "Sixth pass")
   * - R19
     - Registers written while three frames are in progress
     - The mapper is halfway through frame N when ``frame_mean`` and
       ``base_qp`` are written for frame N + 1, and then lane 0 starts its
       next pass. If that start counted, the rest of frame N would be mapped
       with the new values.
     - minor
     - Already handled. The mapper takes its settings at the first record of
       its own frame, and each lane takes the frame size at the first record
       of its own pass.
     - ``+test=ring_config`` (writes while the mapper is mid-frame, followed
       by lane starts before the mapper's next frame, and the reverse order)

Later changes
-------------

Work that changes the architecture later gets the same review before it is
carried out, and its findings are added to this table.

The change for R17 and R18 turns each bank into a 256-word circular buffer,
addressed ``((y >> 1) * S + (x >> 4)) mod 256`` with ``S = ceil(W/16)``. A
word of row ``r`` covering columns ``16c`` to ``16c + 15`` is finished once the
lane has passed column ``16c + 47`` of row ``r + 8``, because no later record
can reach it. The two banks of one row parity then hold about 8 x 30 + 6 live
words at ``W = 480``. Each row parity drains as its own stream of finished words
in row order, and a drain turn serves both streams when both have a word due.
Admission compares the newest word that a record three groups ahead can reach
with the oldest undrained word of the same parity.

A review of the first sketch, with a turn-level model of it rather than a
simulation of RTL, confirmed 246 live words at ``W = 480`` (10 to 11 words of
room) and found five faults that the change had to answer before its RTL was
written. The specification carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 26 22

   * - row
     - failing case
     - severity
     - fix
     - cover
   * - P1
     - A jump along a row is checked against the position before it. Lane 0
       at (40, 100) jumps to (400, 100), and the next record (``mvx``
       +1023, ``mvy`` +255) writes group (432, 108), whose word is still
       row 92's word 11, since an 8-bit address difference shows 11 where
       the true distance is 267.
     - serious
     - The input checks a jump's target plus three groups against the oldest
       undrained word of each parity, with linear word numbers, and holds
       two boundaries when it fails. After a wrap into the next row the rest
       of the row still reaches the end of row ``t + 7``, so only a full row
       passes there.
     - ``+test=forwarding`` (the same jumps at rows 20 and 21, and a jump
       into the last three columns followed by ``mvy`` of +240 and +255).
       A copy of the RTL whose jump check ignores the wrap failed it with
       ``prop`` mismatches; model tests of the window predicate against a
       brute-force newest word. With the ``prop`` port stalled, the bench
       checks that a lane holds right after the first jump that the window
       refuses and after no earlier one; copies whose window start is two
       words short or 16 row pairs long failed ``+test=forwarding``
       (``make bench-fault``)
   * - P2
     - Sparse passes still miss. With drains only in turns without a
       record, a stream lags about 15 words a sparse row, and the model gave
       94.1% to 95.0% with one or two words of margin, and 94.5% with the
       two-entry ``prop`` FIFO of the time.
     - serious
     - Drains also use the slot of a jump record, which writes nothing, and
       each lane has eight word entries in ``prop`` with a credit for each
       word. Four entries of one drain turn each gave 94.92% in the model.
     - ``make sparse-rate`` (95.41% and 95.52%)
   * - P3
     - A fixed interleave fails either way. Even and odd words of one index
       together need 270 live words, and strict row order with one stream a
       turn gave 94.4% and 94.2% on dense passes.
     - serious
     - Each ``prop`` beat carries ``prop_row_odd``, the order is fixed inside
       each stream, and ``prop_last`` marks the last beat of a lane's pass.
     - Every bench run checks each stream's order, the tag and ``prop_last``
   * - P4
     - The reset sweep wrote addresses 0 to 239 only, and the circular
       buffer uses all 256.
     - serious
     - The sweep writes all 256 words.
     - Every bench run checks that all 256 words of every bank are zero after
       each sweep, and that ``stat_ready`` stays low until every word of every
       macro has been written since the reset. On the RTL before the change
       the first failed at word 240, and a copy without the sweep gating of
       admission failed the second in ``+test=core_reset``
       (``make bench-fault``).
   * - P5
     - Narrow frames kept a stride of 30 words a pair, so almost no lag was
       allowed. The model gave 80.4% at W = 4 and 89.3% at W = 17.
     - minor
     - Rows are ``ceil(W/16)`` words apart, and a word finishes at column
       ``min(16c + 47, W - 1)``.
     - ``+test=small`` (``W`` of 4, 17 and 32 with full vectors, and a
       32 by 270 pass whose addresses wrap), and the model figures below

The turn-level schedule model (``model/lane_schedule.py`` at commit f8d0b82)
gives these lane rates, in percent of one record per two cycles. Its safety
checks (no word written over an undrained one, no word drained before its last
write) pass on every case and on these passes. The model gives each lane eight words of
room in ``prop``, one fewer than the RTL, whose output slice holds a ninth, so
its rates are slightly low where the port stalls.

.. list-table::
   :header-rows: 1

   * - stream
     - lane 0
     - lane 1
   * - testbench case ``workload``
     - 96.23
     - 95.51
   * - testbench case ``unipred``
     - 96.09
     - 96.07
   * - testbench case ``sparse``
     - 95.44
     - 95.54
   * - dense, ``W = 480``, 48 rows
     - 96.16
     - 96.16
   * - sparse, ``W = 480``, 48 rows
     - 95.96
     - 95.98
   * - dense and sparse, ``W = 32``, 270 rows
     - 96.26 and 96.25
     - 96.05 and 96.28
   * - dense and sparse, ``W = 17``, 270 rows
     - 96.33 and 96.36
     - 95.94 and 95.89
   * - dense and sparse, ``W = 4``, 270 rows
     - 96.19 and 95.99
     - 95.83 and 95.99

The testbench on the RTL of commit 7f51788 measured 96.19% and 95.47% on
``workload``, 96.07% and 96.06% on ``unipred`` and 95.41% and 95.52% on
``sparse``.

Crossings across resets
-----------------------

After release 1.1 a reset of ``clk`` alone was found to let the ring sample a
snapshot as it changed. We then wrote a formal model of both crossings
(``make crossing-proof``), with free clocks, resets of either domain and
synchronisers that may resolve a cycle late, and used its counterexamples to
find the rest, and a bench test that places short ``clk`` resets against the
status request (``make status-reset``).
The rows below give each fault, and the specification carries each fix. The
proof checks that every ring load takes a snapshot that has not changed since
the ring's previous edge, that every load of the configuration that a write
toggle starts takes held data that has not changed since the ``clk`` side's
previous edge, that the copies change only after a write applied since the
last ring clear and the last load, and that the ring answers no request
before the sixth edge after its first edge out of reset. The last two
properties came with C5, found after release 1.2 by a ring reset of the
shortest allowed length.

.. list-table::
   :header-rows: 1
   :widths: 4 12 27 7 28 22

   * - row
     - finding
     - failing case
     - severity
     - fix
     - cover
   * - C1
     - A reset of ``clk`` withdrew a status request
     - ``rst_n`` low for about eight core cycles just after a request was
       raised. The ring's synchroniser still held the request, the first
       ``clk`` edge out of reset loaded a new snapshot (98 to 0) and raised
       the request again, and the ring loaded its copy from it 1.8 ns later.
       The withdrawn request also left extra transitions in the request and
       acknowledge loop, after which the ring loaded at every edge until the
       next reset. On release 1.1's RTL ``+test=status_reset`` saw 121 of
       551 loads take a changing snapshot.
     - serious
     - The request follows the inverted acknowledge, and no reset of
       ``clk`` touches it.
     - ``make status-reset`` (64 pulses of 6 to 12 cycles, 0 to 15 cycles
       after a change of the request, 504 loads checked, none changing) and
       ``make crossing-proof``. The fault case of each is a copy whose ``clk``
       reset clears the request again: 128 bench errors, and a refuted
       proof.
   * - C2
     - A ring reset cleared the acknowledge that the ``clk`` side acts on
     - In counterexamples of the proof the acknowledge changed before the
       ``clk`` side saw the ring in reset, or the ring answered a request
       that its synchroniser had taken before the reset, so the ``clk`` side
       loaded a new snapshot while the ring sampled one.
     - serious
     - The acknowledge clears with the registers, inside the ring's reset
       state (C5). The ``clk`` side holds its request while it sees the ring
       in reset and two cycles after. The ring answers again six edges after
       its reset and drops the first snapshot it answers.
     - ``make crossing-proof``, and its fault case, a copy that answers two
       edges after the reset. Since C5 that copy keeps the snapshot safe, and
       only the proof's answer-timing property refutes it.
   * - C3
     - A ring reset changed held configuration that the ``clk`` side was
       still loading
     - A write applied at edge 3 of a ring reset flipped the toggle at the
       edge at which the reset state rose, and the registers took their
       reset values one ring edge later, while the ``clk`` side loaded them
       for the write. Release 1.1's register and toggle logic, put into the
       proof with today's status logic, fails it at three ``clk`` edges a
       ring cycle.
     - serious
     - No write is applied from edge 3, and the registers and the toggle
       take their reset values two edges after the reset state rises (C5).
     - ``make crossing-proof``
   * - C4
     - ``scan_en`` to the scan flops on ``ring_clk`` had no bound
     - The flow cut those paths with a setup false path, and both sign-off
       modes hold ``scan_en`` constant, so the 9.3 ns given to the tester
       held for the ``clk`` chains only.
     - minor
     - The flow bounds them by ``set_max_delay`` of 11 core cycles and
       repairs them.
     - ``make scan-en-check``, and its fault case with the false path
   * - C5
     - A ring reset of the shortest allowed length reached the core as a
       write
     - Three writes (``frame_width`` 14, ``frame_height`` 2, ``base_qp`` 22)
       left the toggle at 1, and ``ring_rst_n`` was sampled low at two
       ``ring_clk`` edges. The registers and the toggle cleared at the edge
       at which the reset state that the ``clk`` side follows fell, so the
       ``clk`` side saw the toggle change once it saw the ring out of reset
       and loaded the reset values. The next passes ran as 480 x 270 with
       ``base_qp`` 32. The proof had no property for a reset without a
       write, and passed.
     - serious
     - The reset state that crosses to ``clk`` is a register of its own in
       the ring. It rises one edge after the synchronised reset, the
       registers, the toggle and the acknowledge clear from two edges later
       for as long as the reset lasts, and it falls two edges after the last
       clear, for a reset of any length.
     - ``make ring-reset-short`` (three writes, a two-edge ring reset, a
       one-record pass on each lane and a mapper frame, every beat checked),
       and ``make crossing-proof`` with the property that the copies change
       only after an applied write. The fault case of each is a copy with
       release 1.2's clear and reset-state timing, on which the bench stops
       at 201 errors and the proof fails.
