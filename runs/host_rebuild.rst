Rebuilds that differ from global routing on
===========================================

Release 1.0 claimed that the flow rebuilds exactly at a fixed thread count,
because the release run had rebuilt the sixth pass byte for byte. A clean
rebuild of the release layout on a 15-core AMD EPYC host at 8 threads did
not: it matched through synthesis, placement and the clock-tree stage
(79,405 placed cells, 13,301 tree hold buffers, +7.4 / +4.4 ps after the
tree), and left the release run from global routing on. That looked like a
dependence on the host. Two clean runs on one host show that it is not.

Two clean runs on one host
--------------------------

Both runs were made on the same 15-core AMD EPYC virtual machine (family 25,
FMA and AVX2, no AVX-512, Debian glibc 2.41, OpenROAD 26Q2) at 8 threads,
each in a fresh clone with an empty build folder: a rebuild of commit
``d8f15bd`` in the morning, and the release 1.0.1 run of commit ``b7a4f82``
(run record "Release 1.0.1") from 10:33. The stage inputs of both are those
of release 1.0 up to the finish stage.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 run
     - rebuild of ``d8f15bd``
     - release 1.0.1 run
   * - global route, hold WNS at FF before repair
     - -17.2 ps
     - -19.3 ps
     - -17.2 ps
   * - global-route repair
     - 91 + 41 hold buffers
     - 32 buffers by ``repair_design``, 210 + 76 hold buffers
     - 91 + 36 hold buffers
   * - hold ECO
     - 70 cells
     - 83 cells
     - 78 cells
   * - placed cells
     - 87,293
     - 87,457
     - 87,296

The rebuild of ``d8f15bd`` gave exactly the figures of the other AMD EPYC
host, and the release 1.0.1 run gave release 1.0's first global-route
figures on the same machine.

Where they part
---------------

The synthesized netlists and the placed and stitched databases of the two
runs here are the same files. Every report of the clock-tree stage is the
same byte for byte apart from run times, but its databases differ. A dump of
every instance (name, master, location, orientation, status) and every net
(name, type, rule, pins) in database order shows exactly one difference::

    rebuild of d8f15bd     I hold14511 BUFx2_ASAP7_75t_L 136026 6210 R180 PLACED
    release 1.0.1 run      I hold14511 BUFx2_ASAP7_75t_L 136026 6210 MX PLACED

One hold buffer of the 13,301 that the stage inserts is mirrored about the
other axis, at the same place. Both orientations are legal in its row. The
stage ends with ``detailed_placement`` and ``optimize_mirroring``, which
flips cells to shorten their nets, so the choice is most likely a tie there
that is not decided the same way in every run. Global routing then sees the
buffer's pins at other positions, its routes differ, and every later stage
follows.

Host properties ruled out
-------------------------

Before the second run showed this, we had searched the host for the cause.
The global-route stage's first part (``pin_access``, ``global_route``,
``repair_antennas`` and the first timing report) was run on a copy of the
rebuild's clock-tree database at 4 threads, and runs were compared by the
timing report, the route guides before and after the antenna step, every
preferred access point and the congestion table. Each run took 8 to 11
minutes.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold WNS fast
     - against the first run
   * - base
     - none
     - -19.3 ps
     - reference, and equal to the 8-thread stage
   * - repeat
     - none
     - -19.3 ps
     - identical
   * - FMA and AVX2 masked
     - ``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA``, seen to switch glibc's
       ``exp`` to its non-FMA code
     - -19.3 ps
     - identical
   * - processor count
     - ``hardware_concurrency()`` made to return 8 by a preloaded library
     - -19.3 ps
     - identical
   * - affinity
     - ``taskset -c 0-3``, so that libgomp sees 4 processors
     - -19.3 ps
     - identical
   * - no address randomisation
     - ``setarch x86_64 -R``
     - -19.3 ps
     - identical

So from a given clock-tree database, global routing repeats exactly, at 4 or
8 threads, whatever the processor features seen by libm, the processor count
or the address layout. During global routing FastRoute called ``exp`` with
3,048 distinct arguments, and only two of them (``exp(-488)`` and
``exp(-286)``) give different results with and without FMA, both far too
small to change a cost once 1 is added.

What follows
------------

A rebuild of this flow can differ from global routing on, on any host,
because one cell's orientation after the clock-tree stage is not decided the
same way in every run. The flow has no setting that removes this without
changing the layout, which release 1.0.1 must not do. Removing it (for
example by a fixed tie-break after ``optimize_mirroring``, or by leaving the
mirroring step out) is left to a later release, which would then rebuild
every stage from the clock tree on.

The release 1.0.1 run's sign-off run ended with SIGNOFF PASS (29 checks,
the record judged). Its report (``report.json``) gives setup +11.2 ps in
``func`` at SS (release 1.0: +9.6), hold +3.8 ps at FF and +12.6 ps at SS
(+4.0 and +4.5), static IR drop 1.30% (1.29%), clock slew 41.0 ps (41.0),
``clk`` port skew 38.4 ps (38.3), 74.8 mW (74.8), 486,401 um of wire
(486,393) and 87,296 placed cells (87,293). The tie in the clock-tree stage was not yet confirmed by repeating that
stage alone. Against the other host's rebuild of release 1.0 (setup
+12.4 ps, hold +3.2 / +5.3 ps, worst lane stage +44.9 ps) release 1.0 moved
by a few ps of slack, about a hundred hold buffers and 0.2% of the cells,
with every limit met in every layout seen.
