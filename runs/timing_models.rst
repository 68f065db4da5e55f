Early and late timing models
============================

Release 1.0 handed off one timing model per corner, written by OpenSTA's
``write_timing_model``. The trial top level showed that it read hold at the
block's outputs up to 256 ps better than flat timing, because each output had
a single clock-to-output arc from its longest path, and that its check arcs
carried none of the block's derates. Release 1.0.1 replaces it with an early
and a late model per corner, generated from the block's own timing by
``flow/model.tcl`` and ``flow/model_lib.py`` (integration notes, Hand-off
views). The layout does not change.

This record covers the runs that shaped the generator and the trial top's
check, all made with the generator of commit ``b7a4f82`` (unchanged since) or
the versions just before it, and with the trial's flat reference of commit
``001ce3f``. Two sets of views were used:

* a dry run on the global-route database of a clean rebuild of commit
  ``d8f15bd`` on this host, with parasitics estimated from global routes and
  an abstract written from that database,
* the finished block of the same rebuild, whose views were written by the
  committed ``make views`` scripts by hand, one session per view. Its layout
  differs from that of the run of ``b7a4f82`` from global routing on (run record
  "Rebuilds that differ from global routing on").

Generator
---------

``flow/model.tcl`` loads one corner, ``aqp.v`` and that corner's SPEF, the
block's derates and a plain set of constraints: both clocks propagated from
their pins, every port delay at zero against its own clock, no uncertainty,
and the two clocks asynchronous to each other. At each of 15 table points
(clock pin transition by data transition and output load) it reads the rise
and fall slack of every port. For an input the setup arc is the period less
the setup slack and the hold arc is the hold slack negated; for an output the
late delay is the period less the setup slack and the early delay the hold
slack. In the block session these port slacks equal the slack of the worst
path that ``report_checks`` finds from or to the port (checked on
``stat_valid``, ``qp_ready``, ``stat_data[91]``, ``prop_ready``,
``qp_data[41]`` and ``qp_valid``, setup and hold). A session takes about 40 s
a corner on 4 threads.

``make readback`` now times both models of each corner under a wrapper at
every table point and compares each arc with the slack it was written from.
On the finished block's views all 37,320 values of each corner read back
exactly (largest difference 0.000 ps). Its fault case gives the fast late
model as the early one, and the check then fails::

    FAIL  aqp_fast_early.lib and aqp_fast_late.lib: 37320 values at the table points read back
          within 0.01 ps of the measurement (largest difference 197.459 ps, early qp_data[44]
          rise at point 2,4)

Findings on the way
-------------------

**Clock pin load.** The first models gave the clock pins no capacitance.
The top's last clock buffer then drove only its wire, and it reached
``u_aqp/clk`` 5.9 ps earlier and with a sharper edge than in flat timing,
where it drives the block's 11 fF clock net. With the top's derates the
models read up to 16.7 ps of setup and 13.3 ps of hold more than flat timing
on the dry-run views. The generator now writes the capacitance of every
connected input, ``clk``, ``ring_clk`` and ``scan_en`` included, and the same
comparison fell to at most 3.6 ps.

**Pin slack in flat timing.** The trial's check read each boundary pin's
slack from the slack property of the top pin on its net, as in release 1.0.
In flat timing that property disagreed with the worst path through the same
pin: at ``_523_/Y``, which drives ``u_aqp/stat_valid``, it gave 206.1 ps of
hold without derates and 190.1 ps with them, while ``report_checks`` and
``find_timing_paths`` through the pin gave 197.9 ps and 148.3 ps. Through the
model both ways agreed. ``flow/top_timing.tcl`` now judges each pin by the
worst path through ``u_aqp/<pin>`` found by path search, which takes about
2.5 minutes a flat session against 20 s before.

**Hold buffers at the top.** OpenROAD's tree builder balances the top's
registers against the mean of the rise and fall ``max_clock_tree_path``
(401.2 ps fall and 364.9 ps rise for ``clk`` at SS), which put them up to
453 ps after the clock port. The block's outputs launch from registers near
the mean arrival, so the top's hold repair on the early models hit
OpenROAD's default buffer limit (``RSZ-0060`` after 816 buffers). The trial
now allows up to as many buffers as cells, and its build ends with 920 hold
buffers.

**Boundary nets in flat timing.** With the rebuild's views the models
bound flat timing within 5.3 ps with derates everywhere but at two outputs,
``ring_out_data[0]`` and ``ring_out_strobe``, where they read hold 27.3 and
17.4 ps better than flat timing. These two nets run the length of the ring
registers to the west edge, and most of their capacitance sits on the SPEF
node of the port itself (for ``ring_out_data[0]``, 15.2 of the net's 17.6 fF,
7.4 fF of it coupling to one neighbour). Read by the block alone, as
sign-off reads it, ``ring_out_data[0]`` carries 16.1 fF of wire. The flat
session of the top, which reads the top's SPEF and then the block's with
``-path u_aqp``, puts 5.7 fF of wire on the whole net, the top's 0.95 fF
included, and reading the two files in the other order leaves it with none.
So at these two pins the flat reference, not
the model, left out part of the block's wire, and the models agreed with the
block's own timing.

The trial's flat sessions now read one SPEF file per corner, written by
``flow/top_spef.py`` (commit ``001ce3f``): each boundary net is one ``D_NET``
under the top's net name, whose nodes are the top's, the block's, and one
node for the block's pin where the two wires meet. On the same views and the
same routed top, ``ring_out_strobe``'s stitched net carries 13.9 fF
(0.84 fF of it the top's) and the 1.41 kohm of the block's wire, and the
model's hold at this output reads 0.1 ps less than flat timing at SS with
derates (it read 27.3 ps more before). ``make top-spef`` runs the stitch on a
small case written by hand (``tests/cases/top_spef``) and checks the joined
net line by line; ``make top-spef-fault`` gives it a block SPEF without the
``D_NET`` of its port ``q``, and the stitch then stops with
``top_spef: 1 ports of u_aqp on no D_NET of aqp's SPEF, first q`` and writes
no file.

Results on the finished block
-----------------------------

The trial's timing sessions of ``001ce3f`` on the rebuild's finished views
and the same routed top (4 threads; the flat sessions each took about 130 s,
the stitch about 20 s). Model less flat, in ps, over the timed boundary pins
(414 for setup, 412 for hold; the 16 tied outputs and the resets' hold have no
check). A positive value is optimism of the models, a negative one
pessimism.

.. list-table::
   :header-rows: 1

   * - corner and pass
     - setup, largest optimism
     - setup, largest pessimism
     - hold, largest optimism
     - hold, largest pessimism
   * - SS, no derates
     - -5.7 (none optimistic)
     - 34.4 (``qp_data[41]``)
     - -6.4 (none optimistic)
     - 25.5 (``scan_in[14]``)
   * - SS, derates
     - 4.2 (``ring_out_data[4]``)
     - 2.7 (``ring_in_data[1]``)
     - 4.1 (``ring_in_data[1]``)
     - 2.3 (``scan_in[15]``)
   * - FF, no derates
     - -3.9 (none optimistic)
     - 21.0 (``qp_data[41]``)
     - -2.6 (none optimistic)
     - 15.3 (``scan_in[14]``)
   * - FF, derates
     - 3.0 (``ring_out_data[4]``)
     - 4.4 (``ring_in_data[1]``)
     - 4.0 (``ring_in_data[1]``)
     - 1.7 (``ring_out_data[4]``)

With the top's derates the models read within 4.4 ps of flat timing at every
pin, both corners, both checks. Without derates at the top they are
pessimistic by about 5% of each path, since they carry the block's derates:
every pin beyond the aim of 30 ps is a ``qp_data`` output in setup at SS
(46 pins, up to 34.4 ps, on paths about 700 ps long) or ``qp_ready``
(31.5 ps). With the top's own 5% the pessimism is gone, because the top then
derates its own part and the model carries the block's. Flat timing of the
repaired top, every endpoint inside the block included, has no violation
with derates: worst setup +38.7 ps and hold +8.0 ps at SS, +318.3 ps and
+3.2 ps at FF.

The same scripts as ``make top-trial`` (building the top anew) on the views of
the run of ``b7a4f82``, whose layout differs from the rebuild's from global
routing on, ended with ``TOP TRIAL PASS``: with derates the models read
within 4.1 ps (SS) and 4.0 ps (FF) of flat timing, without derates the
largest pessimism was 34.2 ps (``qp_data[41]``, SS setup, 45 pins beyond
30 ps), and flat timing of the repaired top gave setup +21.6 ps and hold
+12.6 ps at SS, +322.6 ps and +3.8 ps at FF. Its fault case failed as it
should. The trial took 12 minutes, 369 s of it the top's build.

Not done
--------

The klayout DRC deck was not run on the top.
