Clock gates and downsizing: runs gates_power and downsize
=========================================================

Release 3.0's RTL adds 34 clock gates and holds twenty front-end registers
between samples (specification, Clock gating), each change sized from the
breakdown of release 2.2's power (``power_breakdown_r22.rst``).
Two layouts of it were judged.

Run gates_power
---------------

``make gds THREADS=8`` on the gated RTL (flow of commit ac31c95 without its
downsizing step) took 1 min 45 s and met the flow's own timing (worst slack
+0.29 ns at 140 MHz).
Its first try stopped in scan stitching: the apb_clk flops now fell into
three of the eight regions, against the scan SDC's chains 3 and 6, so the
stitcher moves an apb_clk flop of a third region into the nearer of the two
regions that hold the most and gives that region's nearest ``clk`` flop in
exchange, keeping every chain at 589 or 590 flops.
The sign-off's power check alone, at each grade:

::

  PASS  power        4 of 4 items passed, 213 s
          note: activity comes from a run without cell delays, so glitch power is left out
  figures: power_mw=46.107
  figures: power_mw=53.739          (pirita_demod_140)

That is 20.0% below release 2.2's 57.6 mW at 120 MHz and 19.9% below its
67.1 mW at 140 MHz.
The same RTL passed the testbench (16 of 16), coverage (99.4% lines, 97.1%
branches) and mutants (27 of 30, 18 of 20), and its placed netlist proved
equal to it.

Run downsize
------------

The flow of commit ac31c95 adds a step after global route that downsizes
cells whose setup slack against the 140 MHz constraints passes the repair
margin (0.3 ns): 179 cells down and 48 up, 439 buffers out and 136 in,
0.2% of the cell area.
The whole sign-off of both grades, with ``--record``, gave SIGNOFF PASS at
each, 31 checks passed and the power goals met:

::

  figures: ... power_mw=46.079 period_ns=8.333 setup_slack_ns=1.466 hold_slack_ns=0.023406 ...
  SIGNOFF PASS pirita_demod: 31 passed; not applicable: frozen, levels, record
  figures: ... power_mw=53.706 period_ns=7.142 setup_slack_ns=0.27495 hold_slack_ns=0.023406 ...
  SIGNOFF PASS pirita_demod_140: 31 passed; not applicable: frozen, levels, record

The 140 MHz grade's worst setup path is now worker 1's SRAM read into its
read register (+0.275 ns); ``out_tready``, the worst path of releases 2.0
to 2.2, keeps +0.924 ns on this layout (``make check-views``), and the
tightest port is ``smp_*`` with +0.551 ns.
Worst hold is +0.023 ns at the fast corner, from the packer's ``wr_data``
into worker 3's SRAM data input (+0.035 ns on release 2.2's layout).
The own checks passed 9 of 9 on this layout (scan shift through all eight
chains, four-state reset check, read bound, floorplan, final netlist,
views, outline, spares, fanout).

The downsizing saved 0.028 mW at 120 MHz and 0.033 mW at 140 MHz against
run ``gates_power``, which differs only by that step.
A layout of the same RTL moves by more than that from any change of
placement, so the saving is below the noise, and the step was taken out
again (commit 152f46d).
The release layout is that of ``gates_power``.

Each change against its expectation
-----------------------------------

``make power-breakdown RUN=r30_120`` on this run's 120 MHz power check,
against the breakdown of release 2.2 (run ``power_r22``), by unit, with the
change numbers and expected savings of ``power_breakdown_r22.rst``:

==============================  ======  ============  ============  ============  ============
Unit                            Change  Release 2.2   After (mW)    Saved (mW)    Expected
                                        (mW)                                      (mW)
==============================  ======  ============  ============  ============  ============
output unit                     1       3.959         0.223         3.736         3.8
framer and packer               2       1.616         0.594         1.022         1.1
NCO and derotator               3       1.544         0.889         0.656         0.8
correlator                      4       0.719         0.111         0.608         0.6
CORDIC and estimator            5       0.732         0.047         0.685         0.7
burst context                   6       0.595         0.005         0.590         0.6
descriptor queue                7       0.702         0.192         0.511         0.5
APB side                        8       1.046         0.347         0.698         0.7
workers 0 to 3                  9       37.811        34.848        2.963         1.6
network logic                   \-      2.785         2.878         \-0.094        \-
banks                           \-      4.491         4.484         0.007         \-
burst control                   \-      0.482         0.562         \-0.080        \-
clock tree above units          \-      1.051         0.839         0.212         \-
core reset, decap and the rest  \-      0.063         0.060         0.003         \-
total                                   57.596        46.079        11.517        10.3
==============================  ======  ============  ============  ============  ============

By kind:

========================  ================  ============  ============
Kind                      Release 2.2 (mW)  After (mW)    Saved (mW)
========================  ================  ============  ============
SRAM                      18.010            18.009        0.001
clock tree and gates      9.889             6.605         3.284
register clock pins       18.259            10.079        8.180
register data             4.971             5.021         \-0.050
combinational             6.409             6.307         0.102
leakage                   0.058             0.058         0.000
total                     57.596            46.079        11.517
========================  ================  ============  ============

Every front-end, output and APB change landed within 0.15 mW of its
expectation.
The workers saved 3.0 mW against 1.6 expected: their register clock pins
fell by 0.36 mW a worker, as sized, but their gated clock trees also fell
by 0.23 mW a worker, which the sizing had counted at the capture and edge
groups' share alone.
Burst control, the network logic and the clock tree above the units moved
by under 0.1 mW each, by clock-buffer attribution between them.
Register data and combinational power hardly moved: the held front-end
stages save little data power, because their inputs were already still
between samples.
