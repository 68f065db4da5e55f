Synthesis: inverters that drove only kept names
===============================================

The release 1.0.1 netlist (commit ``7c09fe6``) held 17 ``INVx1_ASAP7_75t_L``
cells whose outputs carried the names of ``bank_weight_e13`` bits and reached
no pin. They were placed, routed and signed off with the block. This run
finds where synthesis leaves them, removes them in ``flow/synth.tcl`` and adds
a check for cells without a load to ``make check-cells``.

Cause
-----

The part multiplier registers ``scaled_amount_e13`` and ``bank_weight_e13``
carry ``(* keep *)`` in ``rtl/aqp_lane.sv``, so that the flops keep the names
by which the clone record finds them. Every flop maps to ``DFFHQNx1``, which
has only a QN output, and ``dfflibmap`` puts an inverter behind it to restore
the true polarity. A kept wire stays a primary output of the logic that
``abc`` maps, so ``abc`` must drive each of the 122 kept bits in true
polarity, even where the multipliers read the QN net instead. For 17
``bank_weight_e13`` bits the inverter that drives the name has no other load,
and ``opt_clean -purge`` keeps it because its output is still a kept wire.
An example from the release netlist, where the QN net feeds the multiplier
through two buffers and only the kept name hangs on the inverter::

    DFFHQNx1_ASAP7_75t_L \u_lane0.bank_weight_e13[32]$_SDFF_PN0_  ( ... .QN(_001050_) );
    BUFx2_ASAP7_75t_L _065074_ ( .A(_001050_), .Y(_014052_) );
    BUFx2_ASAP7_75t_L _065075_ ( .A(_014052_), .Y(_014053_) );
    INVx1_ASAP7_75t_L _065076_ ( .A(_014053_), .Y(\u_lane0.bank_weight_e13[32] ) );

We confirmed this with two copies of the synthesis script. Dropping the keep
before ``dfflibmap`` lowered the output signals that ``abc`` reports from
8,634 to 8,512, which is exactly the 122 kept bits, and removed the 17
inverters, but it also let ``abc`` map the logic differently. Counts by cell
type moved by 691 cells down and 631 up (60 fewer in all, ``NOR2x1`` alone
by 113). Dropping it right after ``abc`` left
the ``abc`` result identical and removed only the 17 inverters.

Fix
---

``flow/synth.tcl`` now runs ``setattr -unset keep w:*`` after ``abc`` and
before ``splitnets`` and ``opt_clean -purge``. By then the flops are named,
and the keep has no further use. The netlist is otherwise the same. With the
auto-generated names renumbered in order, the LANES = 2 netlist differs from
the release one only by the 17 inverters and their 17 wire declarations, and
the LANES = 1 netlist by 8 inverters. Ports and the names of all 12,221 flops
are unchanged (four auto-named flops are renumbered), and ``check`` still
finds no problem.

============================== ============== ============= ============== =============
``make cells``                 LANES = 2,     LANES = 2,    LANES = 1,     LANES = 1,
                               before         after         before         after
============================== ============== ============= ============== =============
cells                          71,770         71,753        40,237         40,229
``INVx1_ASAP7_75t_L``          10,393         10,376        5,770          5,762
buffers                        3,168          3,168         1,873          1,873
ties                           38             38            36             36
flops                          12,221         12,221        6,931          6,931
clock gates                    34             34            21             21
SRAMs                          8              8             4              4
cell area (``stat``)           20,325.81 um2  20,325.07 um2 not compared   not compared
============================== ============== ============= ============== =============

The before columns come from the committed script on commit ``d13577d``,
whose LANES = 2 netlist is byte for byte the release 1.0.1 netlist. The after
columns are this change on the same commit. No other cell type changed in
count.

Check
-----

``flow/check_cells.py`` now fails on any standard cell none of whose output
nets reaches an input pin or an output port. Tie cells and the clock tree
builder's dummy loads (``clkload*``, 550 in the release database) are held to
the same rule, and the clock-tree stage no longer inserts dummy loads
(``clock_skew.rst``). Taps, fillers, decaps and the SRAMs are left out, as in
the other two checks of the script. ``make check-cells-fault`` adds
``idle_inverter``, whose output net ``u_lane0.idle_e13`` has no load, to the
broken copy and requires it in the list.

=============================================== ======================================
database                                        result
=============================================== ======================================
floorplan of this change (``make floorplan``)   pass, 0 cells
release 1.0.1 floorplan                         FAIL, 17 cells
release 1.0.1 final                             FAIL, 567 cells (17 inverters, 550 dummy loads)
clock-tree stage of the release 1.1 candidate   pass, 0 cells
broken copy of release 1.0.1 final              FAIL, ``idle_inverter`` listed
=============================================== ======================================

::

    pass  0 standard cells drive no load pin or port
          clkload99  CKINVDCx11_ASAP7_75t_L  -
    FAIL  567 standard cells drive no load pin or port

The broken copy also lists the 30 inverters that its fanout fault adds,
because their outputs are left open.

Commands
--------

::

    make synth THREADS=4 BUILD=build/before        # committed script
    make synth THREADS=4
    make cells THREADS=4
    make floorplan THREADS=4
    openroad -no_splash -python -exit flow/check_cells.py build/aqp/floorplan/aqp.odb
    make check-cells FINAL_ODB=<copy of the release 1.0.1 final database>
    make check-cells-fault FINAL_ODB=<copy of the release 1.0.1 final database>

Not run
-------

Nothing after the floorplan was built from the new netlist, and sign-off was
not run on it, so ``make check-cells`` on a new final database has not been
seen to pass. ``make check-cells`` fails on the release 1.0.1 database until
the block is rebuilt with this synthesis. The auto-generated instance names
after the first removed inverter move by up to 17, so a rebuild is not
expected to repeat the release layout exactly.
