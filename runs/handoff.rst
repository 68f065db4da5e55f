Hand-off views read back
========================

The views of the sixth pass (stage inputs of commit ``4f8b4fe``) were built by
``make views`` on the finished block and read back by ``make readback``, each
in a fresh session of the tool that the top level would use. Every session
ended with its summary and without a warning or an error::

    READBACK PASS: every view read in its own session

The same run on a copy with three views cut short (the abstract at half its
bytes, the slow SPEF before its middle net, the functional SDC at 1,200 lines)
fails, which ``make readback-fault`` checks in ``make own-checks``.

Views
-----

=================== ============ ============ ===========================================
file                size (MB)    session      what was read and found
=================== ============ ============ ===========================================
``aqp.v``           10.8         OpenROAD     87,301 instances of 88 cells, each with a
                                              LEF master and a Liberty cell. 433 port
                                              bits, every cell input connected,
                                              12,439 scan flops, and each of the 16
                                              scan inputs drives a cell.
``aqp_pg.v``        14.0         OpenROAD     ``VDD`` and ``VSS`` ports, 94,259
                                              instances with 6,958 taps, every supply
                                              pin on ``VDD`` or ``VSS``.
``aqp.lef``         0.07         OpenROAD     Macro ``aqp`` of class BLOCK, 276.480 x
                                              138.240 um, 433 signal pins against the
                                              netlist's 433, supply pins ``VDD``
                                              (POWER) and ``VSS`` (GROUND). A top
                                              ``aqp_top`` instantiates it and links all
                                              433 signal pins.
``aqp_slow.lib``    0.35         OpenROAD     440 ports and buses against the netlist,
                                              supply pins, insertion delay on a rising
                                              edge ``clk`` 196.4 to 342.2 ps and
                                              ``ring_clk`` 95.3 to 151.5 ps.
``aqp_fast.lib``    0.35         OpenROAD     The same at FF: ``clk`` 125.0 to 218.1 ps,
                                              ``ring_clk`` 65.6 to 103.8 ps.
``aqp_slow.spef``   122          OpenSTA      Read onto ``aqp.v`` with ``aqp_func.sdc``.
                                              567 drivers stay unannotated, all without
                                              a load (550 dummy clock loads, 17
                                              others). Worst setup +10.2 ps, worst
                                              hold +4.5 ps.
``aqp_fast.spef``   122          OpenSTA      The same at FF: worst setup +157.7 ps,
                                              worst hold +4.0 ps.
``aqp_func.sdc``    0.20         OpenSTA      Read with no message, ``clk`` 841.7 ps
                                              and ``ring_clk`` 5,000 ps,
                                              ``check_setup`` clean, 1,339 lines
                                              ending with the design rule section.
``aqp_shift.sdc``   0.18         OpenSTA      Read with no message, both clocks at
                                              10,000 ps. ``check_setup`` finds 16,257
                                              unconstrained endpoints, all behind the
                                              34 clock gates whose ``SE`` the mode
                                              holds at 1.
``aqp.gds``         125          KLayout      One top cell ``aqp``, outline 276.480 x
                                              138.240 um at the origin as in the
                                              abstract, 435 pin labels against the
                                              abstract's 435 pins, each on its pin's
                                              layer and shape, 113 cells of which
                                              ``fakeram_256x128`` is empty.
=================== ============ ============ ===========================================

The slack that the views give agrees with sign-off's on the same block: hold
+4.0 ps at FF and +4.5 ps at SS in both, and setup +10.2 ps against
sign-off's +9.6 ps at SS. The SDC writes each port budget against one
register chosen for both corners, while sign-off chooses it for each corner
(integration notes, Hand-off views).

Not checked
-----------

A chip-level LVS with ``aqp_pg.v`` was not run. Both SPEF files come from
the one extraction, since the kit's rules hold a single model. The release run's views equal these
apart from date stamps in the GDS and SPEF headers, and ``make readback``
passed on them again in that run (``runs/release.rst``). A trial top level
was later built with them (``runs/top_trial.rst``).
