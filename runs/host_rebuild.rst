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
``d8f15bd`` in the morning, and a first release run of commit ``b7a4f82``
from 10:33 (the run of ``b7a4f82`` below). The stage inputs of both are those
of release 1.0 up to the finish stage.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 run
     - rebuild of ``d8f15bd``
     - run of ``b7a4f82``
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
host, and the run of ``b7a4f82`` gave release 1.0's first global-route
figures on the same machine. The release 1.0.1 run of commit ``7c09fe6``
(run record "Release 1.0.1 run"), later on the same machine, gave release
1.0's figures through to the end: -17.2 ps, 91 + 41 hold buffers, 70 ECO
cells and 87,293 placed cells, and every sign-off figure of release 1.0.

Where they part
---------------

The synthesized netlists and the placed and stitched databases of the two
runs here are the same files. Every report of the clock-tree stage is the
same byte for byte apart from run times, but its databases differ. A dump of
every instance (name, master, location, orientation, status) and every net
(name, type, rule, pins) in database order shows exactly one difference::

    rebuild of d8f15bd     I hold14511 BUFx2_ASAP7_75t_L 136026 6210 R180 PLACED
    run of b7a4f82         I hold14511 BUFx2_ASAP7_75t_L 136026 6210 MX PLACED

One hold buffer of the 13,301 that the stage inserts is mirrored about the
other axis, at the same place. Both orientations are legal in its row. The
stage ends with ``detailed_placement`` and ``optimize_mirroring``, which
flips cells about the vertical axis to shorten their nets. Global routing
then sees the buffer's pins at other positions, its routes differ, and every
later stage follows.

The clock-tree stage repeated
-----------------------------

The stage alone (``flow/cts.tcl``, 8 threads) was then run five times on
this machine from the stitched database of the run of ``b7a4f82``, each in
a fresh OpenROAD process, and each result dumped as above. Two of the runs
had one unused environment variable added (1 and 100 characters long) to
move the process's memory layout. The stitched database of the release
1.0.1 run (commit ``7c09fe6``) is the same file. Orientation of the two hold
buffers that differed anywhere (every other instance and net was the same in
all these databases):

.. list-table::
   :header-rows: 1

   * - database
     - ``hold14511``
     - ``hold7721``
   * - rebuild of ``d8f15bd`` (make)
     - R180
     - MY
   * - run of ``b7a4f82`` (make)
     - MX
     - MY
   * - repeats 1 and 2, back to back
     - MX
     - R0
   * - repeats 3 and 4, with the added variable
     - MX
     - R0
   * - repeat 5, without it
     - R180
     - R0
   * - release 1.0.1 run of ``7c09fe6`` (make)
     - MX
     - R0
   * - four repeats at 1 thread, side by side
     - R180
     - MY

Repeats 1 and 2 gave the same file byte for byte, and repeat 5, run just
like them, did not. The stage's result therefore varies from run to run on
one machine with the same input, the same thread count and the same
environment: it is not a dependence on the host. Running
``optimize_mirroring`` once more on the database of repeat 1, six times in
separate processes at one thread, gave six identical results (4,449 cells
flipped, both buffers unchanged), so the mirroring step itself decides the
same way on the same input; what varies is earlier in the stage and shows
only in these two orientations.

The release 1.0.1 run's clock-tree database is the same file as repeats 1
and 2. Four more repeats with ``THREADS=1`` (about 6 minutes each, run side
by side, against about 3 minutes at 8 threads) gave four identical files,
and that file is the rebuild of ``d8f15bd``'s clock-tree database byte for
byte. So at one thread the stage repeated in every run tried, and at 8
threads it did not: some step of the stage that runs on several threads
leaves a result that depends on how the threads meet, and it shows only in
these two mirror choices. Which step was not found. Running the clock-tree
stage at one thread is the likely cure, for about 3 more minutes a run; it
changes the layout and is left to a later release.

Host properties ruled out
-------------------------

Before the second run showed this, the host was searched for the cause.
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
because at 8 threads the clock-tree stage does not decide the orientation of
every hold buffer the same way in every run. The flow has no
setting that removes this without changing the layout, which release 1.0.1
must not do. Removing it (running the stage at one thread, or a fixed
orientation rule applied after it, and rebuilding from the clock tree on) is
left to a later release. What a rebuild may move is
given in the README, from the layouts listed here.

The run of ``b7a4f82``'s sign-off run ended with SIGNOFF PASS (29 checks,
the record judged). Its report (``report.json``) gives setup +11.2 ps in
``func`` at SS (release 1.0: +9.6), hold +3.8 ps at FF and +12.6 ps at SS
(+4.0 and +4.5), static IR drop 1.30% (1.29%), clock slew 41.0 ps (41.0),
``clk`` port skew 38.4 ps (38.3), 74.8 mW (74.8), 486,401 um of wire
(486,393) and 87,296 placed cells (87,293). Against the other host's rebuild of release 1.0 (setup
+12.4 ps, hold +3.2 / +5.3 ps, worst lane stage +44.9 ps) release 1.0 moved
by a few ps of slack, about a hundred hold buffers and 0.2% of the cells,
with every limit met in every layout seen.

Since commit ``4c64bfa`` the clock-tree stage sets one thread itself,
whatever ``THREADS`` the other stages take, and since ``1a5c78c`` the GDS is
written without timestamps. Two clean builds of ``1a5c78c`` at ``THREADS=8``
then gave the same files at every stage, apart from the date line in the
SPEF headers (run record "Release 1.1 run").
