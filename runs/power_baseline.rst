Power baseline of release 1.0.1
===============================

The next release is meant to recover power and area, and every saving has to
be shown in the group where it was made. This record splits the power of the
release 1.0.1 block (commit ``7c09fe6``) by cell group at TT and gives the
standard-cell leakage at SS, from ``flow/power_report.tcl`` (``make
power-report``). The SRAM figures rest on the typical-only
``fakeram_256x128`` view, so they are estimates.

Inputs and method
-----------------

The script read the release build's finished database and the flow's own
SPEF (``build/aqp/final/aqp.odb`` and ``aqp.spef`` of the release 1.0.1 run,
copied into a build folder of its own), and the activity of the sign-off
workload run (``test=workload``, 32,356 ns of gate-level simulation) from that
run's ``activity/activity.tcl``. Power is computed with the TT NLDM views
(0.7 V, 25 C) of LVT, SLVT and RVT, and leakage with the SS views (0.63 V,
100 C) in a second scene. The ports take the functional SDC's drivers
(``BUFx4``) and loads (4 fF).

Every one of the 286,909 activity entries was applied with
``set_power_activity -density``, which takes transitions per unit of time of
the command line (ps here), so each rate in transitions per second is scaled
by 1e-12. The script then checks that each of the 286,135 connected signal
pins and input ports carries the value that was set. Two details of the
timer had to be worked around before that check passed:

- With the SDC's clocks defined, the timer gives every pin of a clock network
  two transitions per period, whatever was set, so the gated clocks would
  toggle at the full rate. Power is therefore computed with no clocks
  defined. The functional SDC is read afterwards, with propagated clocks,
  only to find the clock network.
- The timer carries activity through logic and registers but not across a
  clock-to-output arc, and the SRAM is no register to it. The 1,024
  ``rd_out`` pins and 2,164 pins behind them kept no activity. The script
  reads a copy of the SRAM view (in the report folder) whose read arc is
  combinational, and disables that arc again before the clocks are traced.

The groups are taken in this order: SRAMs (block masters), the clock network
(every cell with an output that carries a clock in STA), registers
(``all_registers``, which leaves out the clock gates), hold buffers
(``hold<n>``, inserted by ``repair_timing``) and other logic.

Power by group at TT
--------------------

.. list-table:: Release 1.0.1, workload activity, TT, in mW
   :header-rows: 1

   * - group
     - cells
     - area (um2)
     - internal
     - switching
     - leakage
     - total
   * - SRAMs (Liberty view)
     - 8
     - 11,235.8
     - 25.646
     - 0.186
     - 1.031
     - 26.863
   * - clock network
     - 1,700
     - 326.8
     - 1.848
     - 2.130
     - 0.011
     - 3.989
   * - registers
     - 12,451
     - 4,546.1
     - 5.831
     - 0.796
     - 0.036
     - 6.663
   * - hold buffers
     - 13,503
     - 984.4
     - 0.389
     - 0.164
     - 0.013
     - 0.566
   * - other logic
     - 59,639
     - 5,779.2
     - 1.870
     - 2.754
     - 0.055
     - 4.680
   * - all but the SRAMs
     - 87,293
     - 11,636.5
     - 9.938
     - 5.845
     - 0.115
     - 15.898
   * - block
     - 87,301
     - 22,872.3
     - 35.581
     - 6.030
     - 1.146
     - 42.757

Area is the cells' own, without taps and fillers (423,257 of them, which
have no Liberty view and no signal pin). The line that the next release is
judged on is "all but the SRAMs", 15.90 mW.

Against the sign-off's figures
------------------------------

The sign-off's power check of the same run reports 74.76 mW in all, 58.86 mW
for the SRAMs, and 3.99, 6.66 and 5.25 mW for its clock, sequential and
combinational groups. Our figures give the same numbers:

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - this script
   * - SRAMs
     - 58.86 mW
     - 26.863 mW from Liberty, plus 8 x 4.0 mW = 58.863 mW
   * - clock
     - 3.99 mW
     - 3.989 mW (clock network)
   * - sequential
     - 6.66 mW
     - 6.663 mW (registers)
   * - combinational
     - 5.25 mW
     - 5.246 mW (hold buffers and other logic)
   * - all but the SRAMs
     - 15.90 mW
     - 15.898 mW
   * - leakage
     - 1.146 mW
     - 1.146 mW
   * - total
     - 74.76 mW
     - 42.757 + 32.0 = 74.757 mW

The only difference is the SRAMs' 32.0 mW, which is the specification's
estimate of 4 mW per SRAM that the sign-off adds to what the Liberty view
states. We expected the parasitics to differ too, since the sign-off
extracts its own TT SPEF, but its ``parasitics/TT.spef`` is the same as the
flow's ``final/aqp.spef`` apart from the date line (both come from the same
rules on the same database). Cell by cell, our table and the sign-off's
``power/instances.tsv`` agree to within 5 nW, which is the rounding of our
table. The sign-off also runs its power without clocks, and its SRAM view
has the same combinational read arc, so both treat the clock pins and the
``rd_out`` cones the same way.

Leakage at SS
-------------

.. list-table:: Standard cells, SS 0.63 V 100 C, in uW
   :header-rows: 1

   * - group
     - cells
     - leakage at SS
     - leakage at TT
   * - clock network
     - 1,700
     - 88.72
     - 10.53
   * - registers
     - 12,451
     - 311.30
     - 35.72
   * - hold buffers
     - 13,503
     - 115.63
     - 13.37
   * - other logic
     - 59,639
     - 558.21
     - 55.18
   * - standard cells
     - 87,293
     - 1,073.87
     - 114.79

By threshold voltage, the 87,112 LVT cells leak 1,054.27 uW at SS and the
181 SLVT cells 19.60 uW. The block has no RVT cell.

Where the power goes
--------------------

Of the 15.90 mW outside the SRAMs, the registers take 6.66 mW, and most of
it is clock-pin internal power. A least-squares fit of the internal power of
the 12,081 ``SDFHx1`` flops against their clock and output rates gives
0.60 uW per GHz of clock-pin transitions and 1.52 uW per GHz of output
transitions, so 4.21 mW of their 5.48 mW internal power comes with the clock
edges. The clock gates already do much of the work: 11,308 registers are on
gated clocks (4.92 mW), 1,012 on the free-running ``clk`` (1.74 mW) and 131
saw no clock edge in the workload. A flop whose output never toggled still
costs about 0.26 uW (1,410 such registers, 0.368 mW).

The clock network takes 3.99 mW, of which 2.13 mW is switching power on the
clock nets. By role and size:

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - total (mW)
   * - leaf buffers (``clkbuf_leaf_*``, ``BUFx8``)
     - 877
     - 2.510
   * - upper tree buffers (``clkbuf_*``, 84 ``BUFx12`` and 130 ``BUFx24``)
     - 214
     - 0.848
   * - delay buffers (``delaybuf_*``, ``BUFx24``)
     - 16
     - 0.300
   * - SRAM clock buffers (``BUFx12``)
     - 4
     - 0.147
   * - load-balancing inverters (``clkload*``)
     - 550
     - 0.138
   * - clock gates (``ICGx1``)
     - 34
     - 0.032
   * - named leaf buffers (``clock_leaf_buffer_*``, ``BUFx4``)
     - 5
     - 0.013

By cell type, the 921 ``BUFx8`` take 2.53 mW, the 88 ``BUFx12`` 0.71 mW and
the 146 ``BUFx24`` 0.59 mW.

The 13,503 hold buffers (all ``BUFx2``) cost little power, 0.566 mW at TT,
but they are 15% of the cells, 984 um2 of area, and 115.6 uW (10.8%) of the
standard-cell leakage at SS. 1,543 of them never toggled in the workload. The
other logic, 4.68 mW, is spread thinly, its largest type being the 6,213
``XOR2x2`` of the lanes' arithmetic (0.84 mW).

What each lever could be worth
------------------------------

These are upper bounds read from the table above, not results of any run.

- Clock gating of the free-running registers. The 636 registers on ``clk``
  whose outputs toggle in fewer than 1% of the cycles take 0.94 mW. Gating
  them would remove most of their clock-pin power (about 0.6 uW per GHz of
  clock edges, so about 1.4 uW each at 1.188 GHz), and up to 0.9 mW in all.
- A leaner clock tree. The leaf buffers and their nets take 2.51 mW. Each 10%
  fewer leaf buffers, or 10% less clock-net capacitance, saves about 0.25 mW,
  and the 550 load-balancing inverters add 0.14 mW of their own.
- Fewer hold buffers. Removing them all would save 0.57 mW at TT, 984 um2 and
  116 uW of leakage at SS, so every 1,000 buffers fewer saves about 42 uW,
  73 um2 and 8.6 uW at SS.
- Leakage recovery with RVT. In the SS views, the mean leakage over states of
  ``BUFx2`` and ``SDFHx1`` is about one seventh of LVT's for RVT (0.94 against
  6.45 nW, and 1.86 against 12.67 nW). Moving cells with setup slack to RVT
  can thus cut up to about 85% of their leakage, which is up to about 0.9 mW
  at SS but only about 0.1 mW at TT. The flow reads no RVT view today.
- The SRAMs' Liberty figure (26.9 mW) and the specification's estimate
  (32 mW) are outside the reach of the flow.

Commands
--------

::

    git clone /work/main /work/h-power
    mkdir -p /var/cache/aqp-h-power && ln -s /var/cache/aqp-h-power /work/h-power/build
    cp <release build>/aqp/final/{aqp.odb,aqp.spef} build/aqp/final/
    cp <release build>/signoff/aqp/activity/activity.tcl build/signoff/aqp/activity/
    make -o build/aqp/final/aqp.odb power-report
    make -o build/aqp/final/aqp.odb power-report-fault

``-o`` keeps make from rebuilding the flow from synthesis, since the copied
database has no stage stamps. ``make power-report`` writes
``build/aqp/reports/power.rpt`` and ``power_instances.tsv`` (one line a cell,
for comparing the next release cell by cell) in 2 min 38 s on 4 threads.
The fault case ran the script on two broken copies of the activity file,
and each stopped as it should::

    FAIL  no activity on _124332_/CLK (propagated)
    FAIL  1 of 286135 signal pins have no activity from build/checks/power_report_fault/dropped.tcl

    FAIL  build/checks/power_report_fault/duty.tcl line 2: cannot parse 'set "::so::activity(prop_lane)" {9.30265e+06 1.5}'

What was not checked
--------------------

The activity comes from a simulation without cell delays, so glitch power is
left out, as in the sign-off. The SRAM power is what the typical-only
``fakeram_256x128`` view states, at both corners. Internal power at SS and
dynamic power at FF were not computed. The per-lever figures are taken from
this one run's table and were not tried in the flow.
