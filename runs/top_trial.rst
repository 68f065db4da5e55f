Trial top level with the hand-off views
=======================================

``aqp_top_trial`` is a small top level built only to try the hand-off views of
the release run (``runs/release.rst``) as the encoder's top level will use
them. It holds one ``aqp`` instance and a register on the far side of
every functional port, so that each boundary path runs from a top register into
the block or from the block to a top register. The ring ports are registered
on ``ring_clk`` and the rest on ``clk``. The resets and the scan ports pass
straight to top ports, and ``scan_en`` is held at 0 by the top's constraints.
The top's own registers have no reset, which a real top would need on its
valid and strobe stages.

This record is of release 1.0's views and of the trial as it then stood.
Release 1.0.1's early and late models, the trial's judging of both passes and
its stitched flat reference are recorded in "Early and late timing models"
and in the release 1.0.1 run record, where ``make top-trial`` passes; the
findings under "What the top needs" below hold for release 1.0's views only.

The run of record is ``make top-trial VIEWS=<release build>/aqp/views`` on 4
threads, which ended with ``TOP TRIAL FAIL``. The check was first written and
run twice on the sixth pass's views, which equal the release run's apart from
the date stamps in the GDS and SPEF headers, and all three runs gave the same
figures. The views read, link, route and
connect to the grid, but the timing model reads hold at the block's outputs
as much as 256 ps better than flat timing does. The fault case,
``make top-trial-fault``, fails as it should.

.. image:: top_trial.png
   :width: 600

The picture, drawn by KLayout from the top's DEF, shows ``aqp`` as its
abstract in the middle, the top registers in the margin beside the block's
pin groups, and the top's grid around the block.

Build
-----

``flow/top_trial_rtl.py`` writes the top from the port list of ``aqp.v`` at
run time, and Yosys maps it with ``aqp`` as a black box (396
``DFFHQNx1_ASAP7_75t_L`` and 396 ``INVx1_ASAP7_75t_L``). ``flow/top_trial.tcl``
then builds it in one OpenROAD session on the abstract and both timing models.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 319.68 x 181.44 um, core inset by 2.16 um
   * - ``u_aqp``
     - R0 at (21.6, 21.6) um by ``place_macro``, rows cut with a 1.08 um halo
   * - top ports
     - each on the die edge facing its ``aqp`` pin, same layer and size
   * - grid
     - M1/M2 rails, M5 and M6 at 5.4 um, M7 at 21.6 um, M8 at 10.8 um, M9 1.6 um
       wide at 21.6 um with the block's offsets
   * - top cells after repair
     - 959 (91 in the clock trees, 76 hold buffers), without taps and fill
   * - detailed route
     - 0 markers

The margin of 21.6 um is a multiple of the site width, the row height and the
M4 and M5 track pitches, and it keeps the block's M9 strap pins at the same
offset from the top's core origin as from its own. The top's M9 straps
therefore land at exactly the pins' x positions (``VSS`` at 28.36 um, ``VDD``
at 39.16 um and every 21.6 um on).

Grid at the block's straps
~~~~~~~~~~~~~~~~~~~~~~~~~~

pdngen stops the top's M9 straps about 1 um outside the abstract's
obstruction, at y = 20.56 um and 159.689 um, while the block's strap pins run
from y = 23.751 to 157.689 um in top coordinates. Straps of the right net,
width and position therefore end 3.19 um short of the pins on the south side
and 2.0 um short on the north side, and ``check_power_grid`` with only
pdngen's grid reports every pin as an unconnected shape::

    [WARNING PSM-0038] Unconnected shape on net VDD at (39.160um, 23.751um) - (40.760um, 157.689um), layer: M9.

The build carries each strap on in M9 across the obstruction to overlap its
pin by 1.6 um. This meets the notes' rule of straps "of the same net, width
and position that continue the block's". The block's GDS has 25 shapes on M9,
exactly the strap pins, and none between its outline and the pin ends, so the
extension lands on empty M9. After that, and again after fill::

    [INFO FLW-0044] joined 25 aqp M9 strap pins to top straps at both ends
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

The router accepted the extension and ended with 0 markers. The klayout DRC
deck was not run on the top.

Clock trees
~~~~~~~~~~~

``clock_tree_synthesis`` takes the insertion delay of a macro's clock pin from
``max_clock_tree_path`` of the model in the first corner, as the mean of the
rise and fall values (357.3 ps for ``clk`` at SS, against 342.2 ps for the
rising edge). It puts ``u_aqp/clk`` on a macro tree of its own, forks the
registers onto a second tree behind ``clkbuf_regs_0_clk`` and delays that tree
with 9 buffers (6 on ``ring_clk``). ``-no_insertion_delay`` turns this off.
In flat timing without derates the result was:

.. list-table::
   :header-rows: 1

   * - corner
     - ``u_aqp/clk``
     - top registers (``stat_valid_top``, ``prop_valid_top``)
     - block's port reference register
   * - SS
     - 46 ps
     - 337 to 351 ps
     - 355 ps
   * - FF
     - about 30 ps
     - 207 to 217 ps
     - 220 ps

The top registers sit 3 to 18 ps ahead of the register that the block's port
budgets count from, so the builder's use of the maximum rather than the mean
did not put them late.

Timing, model against flat
--------------------------

``flow/top_timing.tcl`` times the routed top in four OpenSTA sessions, one for
each corner and way, all on the top's netlist, its SPEF and
``constraints/aqp_top_trial.sdc`` with propagated clocks:

* through the model: ``aqp_slow.lib`` or ``aqp_fast.lib``,
* flat: ``aqp.v`` with ``read_spef -path u_aqp aqp_<corner>.spef``.

Each session reads the slack at the top end of each of the 430 boundary pins
(the driver of an input's net, the loads of an output's net), first without
derates and then with the block's 5% on-chip variation (10% on the SRAMs in
flat). ``flow/top_compare.py`` judges the pass without derates. The model may
read at most 10 ps more slack than flat at any pin, for setup or for hold.
This was fixed before the first results were read. Both ways see the same top
wires, and the model was written from the same netlist and SPEF, so only the
model's own simplifications remain. Its setup and hold arcs are single values
taken with an ideal edge at the pins, and the top's slews of up to about 40 ps
shift the first stages inside by a few ps. A model of the wrong corner moves a
clock-to-output arc by 100 ps or more. The derated pass is reported but not
judged, because the model's check arcs carry no derate at all (see below).

The 16 outputs ``qp_data[8i+7:8i+6]`` are tied low inside the block. They have
no arc in the model and a constant in flat, and the check accepts that for
exactly the tied pins that it finds in ``aqp.v``. Every other pin was timed in
both ways, and the resets have no hold check by the top's constraints.
``check_setup`` finds 18 unconstrained endpoints through the model (the 16
top registers behind the tied pins, and the ``VDD`` and ``VSS`` ports that
``write_verilog`` put in the top netlist) and 2 in flat timing (the supply
ports).

The check's lines::

    FAIL  slow setup: model optimistic by at most 10 ps, model - flat over 414 pins: min -52.2 (ring_out_data[0]), median -6.1, max 11.7 (ring_in_data[1]) ps, 205 optimistic
    FAIL  slow hold: model optimistic by at most 10 ps, model - flat over 412 pins: min -17.4 (ring_in_data[1]), median 15.8, max 256.3 (qp_data[41]) ps, 238 optimistic
    pass  fast setup: model optimistic by at most 10 ps, model - flat over 414 pins: min -29.2 (ring_out_data[0]), median -2.8, max 3.8 (ring_in_data[1]) ps, 205 optimistic
    FAIL  fast hold: model optimistic by at most 10 ps, model - flat over 412 pins: min -8.3 (qp_ready), median 10.2, max 148.9 (qp_data[41]) ps, 208 optimistic

Worst slack of each port bus in ps, without derates. The difference is model
minus flat, so a positive one is optimism of the model.

.. list-table::
   :header-rows: 1

   * - port bus
     - setup SS model / flat
     - hold SS model / flat
     - setup FF model / flat
     - hold FF model / flat
   * - ``stat_data`` (in)
     - 567.6 / 564.2 (+3.3)
     - 151.0 / 150.3 (+0.7)
     - 688.9 / 686.9 (+2.0)
     - 63.4 / 64.2 (-0.8)
   * - ``stat_valid`` (in)
     - 585.4 / 589.5 (-4.1)
     - 168.5 / 176.8 (-8.3)
     - 700.3 / 703.2 (-3.0)
     - 73.3 / 79.5 (-6.2)
   * - ``prop_ready`` (in)
     - 455.4 / 454.1 (+1.3)
     - 142.1 / 148.1 (-6.0)
     - 618.8 / 617.2 (+1.6)
     - 69.0 / 73.2 (-4.3)
   * - ``qp_ready`` (in)
     - 318.5 / 314.1 (+4.4)
     - 184.9 / 196.7 (-11.8)
     - 529.8 / 527.7 (+2.1)
     - 84.4 / 92.6 (-8.3)
   * - ``ring_in_data`` (in)
     - 4373.1 / 4368.5 (+4.6)
     - 214.8 / 222.9 (-8.2)
     - 4651.9 / 4649.4 (+2.5)
     - 112.7 / 118.7 (-6.0)
   * - ``ring_in_strobe`` (in)
     - 4370.6 / 4366.7 (+3.9)
     - 238.8 / 243.3 (-4.4)
     - 4647.5 / 4644.5 (+3.0)
     - 123.4 / 127.0 (-3.7)
   * - ``scan_in`` (in)
     - 275.6 / 274.2 (+1.4)
     - 197.1 / 197.5 (-0.5)
     - 378.6 / 376.8 (+1.8)
     - 146.2 / 147.6 (-1.4)
   * - ``rst_n`` (in)
     - 796.2 / 794.9 (+1.4)
     - none
     - 813.7 / 812.5 (+1.2)
     - none
   * - ``ring_rst_n`` (in)
     - 4933.7 / 4931.8 (+2.0)
     - none
     - 4965.4 / 4963.7 (+1.7)
     - none
   * - ``prop_data`` (out)
     - 616.8 / 624.9 (-8.1)
     - 100.8 / 73.0 (+27.8)
     - 715.9 / 720.8 (-4.9)
     - 49.6 / 34.1 (+15.6)
   * - ``prop_valid``, ``_lane``, ``_last``, ``_row_odd`` (out)
     - 647.9 / 655.7 (-7.7)
     - 102.4 / 74.2 (+28.2)
     - 727.9 / 732.8 (-4.8)
     - 51.3 / 35.5 (+15.8)
   * - ``stat_ready`` (out)
     - 635.6 / 643.2 (-7.6)
     - 126.6 / 103.9 (+22.8)
     - 722.6 / 726.9 (-4.4)
     - 66.5 / 53.2 (+13.3)
   * - ``qp_data`` (out)
     - 429.2 / 436.2 (-7.1)
     - 272.8 / 47.3 (+225.6)
     - 594.0 / 598.1 (-4.2)
     - 138.9 / 14.6 (+124.3)
   * - ``qp_last`` (out)
     - 490.0 / 497.3 (-7.3)
     - 282.0 / 76.0 (+206.0)
     - 636.2 / 640.6 (-4.4)
     - 140.5 / 34.6 (+105.9)
   * - ``qp_valid`` (out)
     - 647.8 / 654.9 (-7.1)
     - 119.9 / 98.2 (+21.7)
     - 722.7 / 726.9 (-4.2)
     - 64.5 / 51.2 (+13.4)
   * - ``ring_out_data`` (out)
     - 4804.2 / 4811.7 (-7.5)
     - 73.8 / 53.7 (+20.0)
     - 4883.5 / 4888.7 (-5.2)
     - 46.6 / 28.6 (+18.0)
   * - ``ring_out_strobe`` (out)
     - 4811.6 / 4851.3 (-39.6)
     - 105.0 / 70.1 (+34.9)
     - 4888.4 / 4908.4 (-20.0)
     - 60.1 / 34.7 (+25.3)
   * - ``scan_out`` (out)
     - 262.5 / 270.9 (-8.3)
     - 130.2 / 101.8 (+28.4)
     - 356.4 / 360.7 (-4.3)
     - 64.7 / 49.7 (+15.0)

The four prop rows are one row here, with the worst of the four. The full
table, with the derated pass and the largest difference at a single pin of
each bus, is printed by ``flow/top_compare.py`` into ``compare.log``.

Hold at the outputs
~~~~~~~~~~~~~~~~~~~

Every output reads better hold through the model than flat, by 20 to 35 ps at
SS and 12 to 25 ps at FF, and ``qp_data`` and ``qp_last`` by over 100 ps. The
model has one clock-to-output arc per output, the latest path, and OpenSTA
uses it for hold too. Where an output has paths of different length, hold at
the top is read from the long one. ``qp_data`` is the worst case, since each
bit is a select among the four entries of the mapper's output FIFO. Its
shortest path in flat timing at FF is 56 ps from the entry register's clock
pin::

    197.5 ^ u_aqp/u_mapper.u_output.entry[1].stored_fields[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    226.5 ^ u_aqp/u_mapper.u_output.entry[1].stored_fields[16]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    238.1 ^ u_aqp/_123885_/Y (AO21x1_ASAP7_75t_L)
    242.3 v u_aqp/_123888_/Y (NAND2x1_ASAP7_75t_L)
    253.0 v u_aqp/output354/Y (BUFx2_ASAP7_75t_L)
    253.3 v qp_data_top[44]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)

With the 5% derate the flat hold slack at ``qp_data_top[44]`` is -10.2 ps at
FF, while the model reads +109.2 ps there. The top was repaired against the
model, so this miss is in the built top and only flat timing shows it.

Derated pass
~~~~~~~~~~~~

``write_timing_model`` ignores derates, and the top's derate scales only the
model's delay arcs. Its setup and hold arcs are checks, which stay as written,
while in flat timing the derate acts on the block's internal data and clock
paths. The model's input setup optimism therefore grows to 38.5 ps at SS
(``qp_ready``) and 22.8 ps at FF, and its input hold optimism to 23.9 ps at SS
(``stat_data``). At the outputs the derate changes little.

.. list-table::
   :header-rows: 1

   * - corner, check
     - model - flat, no derate: min / median / max (ps)
     - with 5% derate
   * - SS setup
     - -52.2 / -6.1 / +11.7
     - -54.5 / -6.5 / +38.5
   * - SS hold
     - -17.4 / +15.8 / +256.3
     - -22.2 / +23.1 / +243.4
   * - FF setup
     - -29.2 / -2.8 / +3.8
     - -30.6 / -3.6 / +22.8
   * - FF hold
     - -8.3 / +10.2 / +148.9
     - -10.7 / +12.7 / +141.5

Input setup stays within the tolerance without derates everywhere but
``ring_in_data[1]`` at SS (+11.7 ps, on 4.37 ns of slack).

Fault case
----------

``make top-trial-fault`` hands the FF session ``aqp_slow.lib`` in place of
``aqp_fast.lib`` and compares it with this run's flat FF timing. It fails with::

    FAIL  model fast: aqp_slow.lib is characterised at 0.63 V 100 C, the kit's fast cells at 0.77 V 0 C
    FAIL  fast setup: model optimistic by at most 10 ps, model - flat over 414 pins: min -278.0 (qp_data[8]), median -132.4, max 100.4 (rst_n) ps, 194 optimistic
    FAIL  fast hold: model optimistic by at most 10 ps, model - flat over 412 pins: min -79.8 (prop_ready), median 112.7, max 413.8 (qp_data[41]) ps, 216 optimistic
    TOP TRIAL FAIL

The median hold optimism rises from 10.2 ps to 112.7 ps. Because the good views
already fail the FF hold line, the fault target looks for the line on the
model's conditions, which the good views pass.

Run times
---------

On 4 threads, beside the release run's sign-off on the same machine. The
two earlier runs on the sixth pass's views took 795 s and 845 s in all.

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
   * - synthesis of the top
     - 0
   * - physical build, of which detailed route 482 and extraction with writing 220
     - 817
   * - model sessions, SS and FF
     - 10 and 13
   * - flat sessions, SS and FF (1.0 GB each)
     - 82 and 91
   * - whole ``make top-trial``
     - 1,034
   * - ``make top-trial-fault``
     - 12 for its model session

What the top needs
------------------

* Hold at ``aqp``'s outputs must be signed off flat, or every top register behind an
  output must carry a hold margin of the table's difference (35 ps at SS and
  25 ps at FF, and 260 ps at ``qp_data`` and ``qp_last``) when timed through
  the model. ``qp_data`` at FF misses hold by 10.2 ps in this top.
* Input setup and hold through the model need about 40 ps and 25 ps of margin
  under the 5% derate, or a derate on the model's checks, because its check
  arcs carry none.
* The tree builder's balancing to the model's insertion delay left the top
  registers within 20 ps of the block's reference register at both corners,
  which needs no further balancing at this size.

Failed or unchecked
-------------------

* The check fails on the hand-off views: output hold at both corners, and
  input setup at SS by 1.7 ps over the tolerance on ``ring_in_data[1]``.
* The top's own port budgets (40% of the period, 100 ps minimum) are invented
  for the trial. Their hold minimum was raised from 0 after the first build
  ran out of hold buffers against the derate on 400 ps of register tree.
* No klayout DRC, LVS, antenna or IR-drop analysis was run on the top, and the
  GDS of the top was not written.
* Scan shift was not timed at the top, because the models cover the
  functional mode only.
* The slack is read per pin at the top end of its net, so a path that meets a
  block input through a second top cell on the same net would be missed.
  Every boundary net here has one top driver or one top load.
