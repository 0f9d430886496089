First placement of the full RTL
===============================

``make ci-flow`` took the full RTL (``WORKERS`` = 4) through synthesis, the
floorplan, global and detailed placement, the CI checks and the equivalence
check, with six threads.

==================  =====================================================
Stage               Time
==================  =====================================================
synthesis           11 s
floorplan           6 s (scan replacement and power grid included)
placement           16 s (global placement, stitching, repair, detailed)
CI checks           about 1 min (both modes and the floorplan check)
equivalence         22 min 49 s
==================  =====================================================

Results
-------

=====================================  =========================================
Figure                                 Value
=====================================  =========================================
core, die                              1,826.88 x 1,406.16 um, 1,847.04 x 1,428.84 um
starting utilization                   46.0% (468,026 um2 of cells, 712,918 of macros)
placed utilization                     49.7% (563,310 um2 of cells)
setup WNS, TNS (slow, ideal clocks)    +0.993 ns, 0.000 ns
hold WNS (not repaired yet)            -0.452 ns
trial global route                     0 overflow after 3 extra iterations, 14.6% of
                                       the tracks, tightest gcell 87%
scan                                   8 chains of 589 flip-flops, 3 lockup latches
=====================================  =========================================

The cell area grew by 20% in the flow: the scan flip-flops add 68,000 um2
(3.84 x 3.78 um each), the tie cells of the SRAMs' fixed inputs 4,000 um2, and
timing-driven repair 28,500 um2.

Worst paths
-----------

One path for each pair of start and end bus, from ``make triage``
(``flow/triage.py``).

========  =====  =========================================================================
Slack     Depth  Start -> end
========  =====  =========================================================================
0.993     0      ``g_worker[*].u_sram.u_macro/A_DOUT`` -> ``g_worker[*].read_data_held``
1.123     49     ``u_frontend.u_estimator.u_cordic.step`` -> ``u_cordic.x``
1.183     19     ``out_tready`` -> ``u_output.short_count``
1.185     34     ``u_frontend.u_estimator.u_cordic.step`` -> ``u_cordic.y``
1.280     18     ``out_tready`` -> ``u_output.packet_count``
1.345     36     ``u_cordic.y`` -> ``u_cordic.angle``
1.415     42     ``u_frontend.u_derotator.step`` -> ``u_derotator.phase``
1.525     31     ``u_frontend.u_correlator.done`` -> ``u_cordic.y``
1.601     31     ``u_frontend.u_derotator.out_tag`` -> ``u_correlator.term_re``
1.632     26     ``g_worker[*].u_acs.slot`` -> ``u_acs.slot``
========  =====  =========================================================================

The worker SRAM read is the worst path, as planned: 6.75 ns of access with
derate into a scan flip-flop, 0.99 ns to spare.
Three findings go back to the RTL:

* ``out_tready`` passes 13 to 19 levels of logic before the packet counters,
  the output word and ``u_output.busy``, although every functional input is to
  be registered at the pin. It meets timing now, but the port budget (4.78 ns)
  leaves no room once the clock tree is in.
* The CORDIC step to ``x``/``y``/``angle`` paths have 34 to 49 levels and are
  the deepest logic in the block.
* One synchronized core reset reaches every flip-flop through a 20-level
  buffer chain (5.5 ns, recovery slack 2.9 ns). A reset tree or one
  synchronizer per unit would shorten it before the clock tree adds latency.

Checks
------

The CI checks passed in both modes: no SDC query that matches nothing, a
clean ``check_setup`` (no unconstrained endpoint), legal macros, every supply
pin connected and both supply nets whole.
``scripts/check_floorplan.py`` passed its nine checks on the placed DEF, and
failed its bad case (``tests/cases/floorplan``) on the eight listed checks.

The equivalence check proved the placed netlist equal to the RTL in
functional mode (``scan_en`` and ``test_mode`` at 0, both resets named), but
took 22 min 49 s.
Without the resets it ended undecided, because the reference holds undefined
values (an index that can pass the end of its range, and an x constant),
which leave its registers free and rule out pairing them by name.
The log lines are in ``tools/logs/place_first.txt``.
An earlier RTL of the same day, without them, was proved in 22 s.

A trial of the sign-off's early run on the placed DEF (a scratch
configuration, not the project's) passed lock, exceptions and constrained,
and failed sdc only for want of ``[[timing.port]]`` entries for the drivers,
loads and the scan ports' delays, which the project's configuration has to
add.

Not run
-------

Clock tree, hold repair, routing and the sign-off timing are not run.
The trial global route ran in a scratch session on the placed database.
