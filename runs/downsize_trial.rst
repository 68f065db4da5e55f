Trial: downsizing after the Vt recovery
=======================================

Release 1.1 misses its power target (at most 14.3 mW outside the SRAMs at
TT) by 0.47 mW. The Vt recovery takes most of the leakage, so we tried
whether downsizing data cells on paths with slack would close the rest.
``flow/trial_downsize.tcl`` reads the recovery stage's database of the
release 1.1 build (commit ``1a5c78c``, run record "Release 1.1") with the
ECO stage's parasitics, keeps every cell that drives a clock net, and runs
``repair_timing -setup -recover_power 100 -setup_margin 15`` with only RVT
cells free. It is a trial and not a stage: the resized cells are neither
legalized nor routed again, so the figures are estimates at the routed
block's parasitics. ``make power-report``'s script then ran on the recovery
stage's database and on the trial's, both with the same parasitics and the
sign-off workload's activity of that build.

The first run crashed in ``RecoverPower::downsizeDrvr``, inside the global
router's callback on ``swapMaster``, because the database had no global
routes loaded. The script therefore loads them with ``global_route
-start_incremental`` and the ECO stage's layer settings, and the second run
finished::

    TRIAL before  setup WNS slow    15.1 ps  hold WNS fast    5.9 ps  slow   24.0 ps  core cell area 10932.5 um2
    TRIAL after   setup WNS slow     7.6 ps  hold WNS fast    7.8 ps  slow   24.7 ps  core cell area 10909.0 um2
    TRIAL cells resized: 2199, cells added: 0

======================================= ============== ==============
figure                                  release 1.1    after the trial
======================================= ============== ==============
power less the SRAMs, TT                14.771 mW      14.718 mW
clock network                           3.846 mW       3.843 mW
registers                               6.458 mW       6.419 mW
other logic                             4.358 mW       4.347 mW
standard-cell leakage, SS 100 C         265.99 uW      236.25 uW
area of the standard cells              10,933.4 um2   10,910.0 um2
setup WNS, SS (flow's timer)            +15.1 ps       +7.6 ps
======================================= ============== ==============

Downsizing 2,199 cells saved 0.053 mW, a ninth of what the target needs,
and took setup below both the flow's 15 ps guard and release 1.0.1's
+9.6 ps, although the margin was given. The power that is left sits in the
registers' clock pins and the clock tree, which no sizing of data cells
reaches. The trial is not in the flow.

Not run: legalization, routing and sign-off of the downsized block.
