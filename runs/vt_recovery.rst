Trial: RVT recovery on the routed block
=======================================

The block is built from LVT cells with a few SLVT cells on the critical
paths. The kit's RVT cells have the same footprints and pins and leak about a
tenth as much, so a cell can change to its RVT twin in place, without
placement or routing. This trial asks whether sign-off reads RVT cells and how
much standard-cell leakage at SS 100 C a swap step on the routed block gives
back with no loss of setup or hold margin. Every figure below comes from the
release 1.0.1 build of commit ``7c09fe6`` and from runs on copies of its
databases.

Sign-off with RVT cells
-----------------------

A trial script (not kept in the repository) read the release's finished database, added the RVT
LEF as a library, and swapped all 13,503 hold buffers (``BUFx2``) and the 500
combinational cells with the most setup slack (at least 300 ps at SS, 50 ps of
hold at FF) to RVT, 14,003 cells in all. ``flow/stream.py`` now reads the R
LEF and GDS as well. Sign-off ran as
``signoff run signoff/aqp.toml --only timing,placement,routing,power,lvs``
and then ``--only drc``. Every check passed.

=================== ===================== ======================================
check               release 1.0.1         14,003 cells in RVT
=================== ===================== ======================================
setup, func SS      +9.6 ps               +3.1 ps
hold, func FF / SS  +4.0 / +4.5 ps        +4.0 / +4.5 ps
leakage at TT       1.146 mW              1.133 mW (hold buffers 13.4 to 1.4 uW)
placement, routing  pass                  pass
LVS                 pass                  pass
DRC                 0, 36,318 stock       0, 36,318 stock markers
=================== ===================== ======================================

Sign-off reads the RVT Liberty at SS, TT and FF in its timing runs, and the RVT
TT Liberty for power, whether or not the block uses RVT cells. The setup loss
of 6.5 ps shows that a swap must be timing driven. Which of the swapped cells
caused it was not traced.

Recovery step
-------------

``flow/vt_recover.tcl`` reads the release's ECO database with the ECO stage's
extraction, since an in-place swap changes no wire. Extraction in the same
session would drop the router's patches from the database, as in the ECO
stage. Libraries came from a trial copy of the flow's library loop, which read RVT, LVT and
SLVT at both corners. Drivers of clock nets (1,150 cells, the ICGs and the
SRAM and leaf clock buffers among them) keep their Vt. Every other LVT cell
goes to RVT, and then every RVT cell whose worst setup slack at SS is under
15 ps goes back to LVT until no such cell is left. Cells that went back are
tried again in RVT when their slack has grown past 80, 50 and 35 ps, and only
the cells of the current try go back when it fails. SLVT cells stay SLVT.
Last, the RVT driver of any input pin whose slew at SS is above 288 ps (90% of
Liberty's 320 ps) goes back to LVT. The first sign-off of the swapped block
failed without that step::

    FAIL  electrical   11 of 13 items passed
      fail slew/func/SS: 13 pins over; worst u_config.dropped_records[9]$_SDFF_PP0_/SE 0.3229 ns (at most 0.32)

The 13 pins are ``SE`` loads of one ``scan_en`` buffer (``place6555``,
``BUFx10``) in RVT. The slew step put it and 7 other drivers back in LVT.

We compared this with the resizer's power recovery
(``repair_timing -recover_power 100 -setup_margin 15``) with the RVT cells
allowed, timed on global routes and judged on the extraction.

======================== =========== ============== ============== ===============
SS, extracted wires      release     swap, no flops swap, flops    recover_power
======================== =========== ============== ============== ===============
leakage at SS 100 C      931.7 uW    513.6 uW       268.9 uW       not measured
leakage cut              0           44.9%          71.1%          not measured
setup WNS, SS            +10.2 ps    +11.3 ps       +10.8 ps       -32.5 ps
hold WNS, FF             +4.0 ps     +3.7 ps        +4.8 ps        +2.4 ps
hold WNS, SS             +4.5 ps     +4.0 ps        +26.1 ps       +26.3 ps
cells in RVT             0           67,998         78,839         20,272 Vt only
cells resized            0           0              0              741
SLVT cells               181         181            181            not measured
run time                 n/a         853 s, 4 thr.  1,800 s, 2 thr. 2,070 s, 2 thr.
======================== =========== ============== ============== ===============

The run without flops used an earlier form of the script, with a fourth try at
25 ps after which every RVT cell under the margin went back. The run with flops
took 1,673 s and its slew step 127 s more, in a second session. The
recover_power run was not measured for leakage, because the script was edited
while it ran and stopped after its timing line. Its cell counts come from
comparing masters before and after.

Flops matter. The 12,439 ``SDFH`` flops hold 31% of the leakage, and without
them the cut stops at 45%. In RVT their slower clock-to-Q also adds hold
margin, while a swap of the logic alone leaves lighter loads on the launching
flops and takes 0.3 ps from hold at FF. With flops, 10,826 of the 12,439 flops
and 13,307 of the 13,503 hold buffers are in RVT.

The resizer's recovery failed setup on the extracted wires by 32.5 ps because
it judges slack on global routes, and it sized 741 cells down, which moves
pins and needs the block routed again. The step is not a candidate as it
stands.

Downsizing gives little. ``XOR2x1`` (0.175 um2) is larger than ``XOR2x2``
(0.160 um2), the ``XOR2xp5`` is outside the flow's cell set, ``SDFHx1`` and
``BUFx2`` are already the smallest sizes allowed, and every downsizing
changes the footprint. If every cell took its smallest allowed size, clock
buffers included, 218.6 um2 would come back, 1.9% of the 11,636 um2 of cells.

Sign-off of the recovered block
-------------------------------

The recovered database went through a copy of the finish stage with the R
fillers added (see below) and through ``flow/stream.py``. Then
``signoff run signoff/aqp.toml --only timing,power,placement,lvs`` passed all
11 checks it ran.

=========================== ===================== =====================
sign-off figure             release 1.0.1         recovered block
=========================== ===================== =====================
setup, func SS              +9.6 ps               +10.3 ps
setup, shift SS             +639.5 ps             +562.2 ps
hold, func and shift, FF    +4.0 ps               +4.8 ps
hold, func and shift, SS    +4.5 ps               +26.1 ps
slew, capacitance           pass                  pass
standard-cell leakage, TT   114.8 uW              29.9 uW
power, workload at TT       74.76 mW              74.10 mW
SLVT cells                  181 (0.2%)            181 (0.2%)
=========================== ===================== =====================

DRC, routing, antennas, IR drop and the logic checks (equivalence, gate-level
simulation) were not run on the recovered block. DRC of a GDS with RVT cells
passed in the first part, and the power check ran its workload on the
swapped netlist.

How the step entered the flow
-----------------------------

The trial ran a form of ``flow/vt_recover.tcl`` with switches for the flops,
the margin and the resizer's recovery, and with a library file of its own.
The flow took the swap with flops, at a 15 ps margin, as the ``recover``
stage between the ECO and the finish stage. These points of the trial were
settled there:

- ``flow/setup.tcl`` reads the RVT Liberty at both corners and the RVT LEF,
  so every later stage times RVT cells, and the database holds the R library
  from the floorplan on (a session that adds the RVT LEF after ``read_db``
  marks the RVT Liberty cells dont-use, ``[WARNING ORD-2056]``). RVT cells
  stay in the dont-use list and are taken only by name.
- ``filler_placement`` in the finish stage stopped with
  ``[ERROR DPL-0050] No fillers found for RVTN.``, and its list now holds the
  R fillers.
- The slew step runs before the last setup guard, and the guard falls back
  on the RVT cells of the worst path where no RVT cell reads under the margin
  at its own pins. On the release 1.1 candidate's routed database the order
  of the trial left the timing at -1,111 ps after the 50 ps retry, which only
  the slew step undid.
- With RVT read at both corners, OpenSTA warns (``STA-1111``) that the FF
  file's extra non-unate ``XOR2``, ``XNOR2`` and ``HAxp5`` arcs have no SS
  twin. Sign-off times each corner in a session of its own, so it is not
  affected.

The resizer's recovery crashed in its first swap (``Signal 11`` in
``grt::GlobalRouter::addDirtyNet``) until an incremental global route was
started. It is not in the flow.

How the trial was run
---------------------

From a clone with the release's databases copied to ``build/aqp/release``,
with the trial's form of the script::

    THREADS=2 INPUT_ODB=build/aqp/release/eco/aqp.odb \
      INPUT_SPEF=build/aqp/release/eco/aqp.spef STAGE_DIR=build/aqp/vt \
      SDC_FILE=constraints/aqp_func.sdc VT_FLOPS=1 \
      openroad -no_splash -exit flow/vt_recover.tcl
