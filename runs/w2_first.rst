First full pass of the two-worker derivative
============================================

``make gds views DESIGN=pirita_demod_w2 THREADS=8`` took the derivative from
the RTL of commit 719f411 to GDS and hand-off views with the flow of commit
de62be8: scan (eight chains), 44 spare clusters, one load kept free on every
net, decap, the clock tree with the worker SRAM read branch, routing and
the GDS merge.
``signoff run signoff/pirita_demod_w2.toml`` then ran every check on the
layout (run ``w2_first``, ``6_final.def`` sha256 ee400cd552ee144a).
The freeze rebuilt the same layout byte for byte (``runs/freeze.rst``).

.. image:: w2_first.png
   :width: 480

Sign-off
--------

Every check that applies passed except ``record``:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 9 s
  PASS  structure    7 of 7 items passed, 20 s
  PASS  antenna      1 of 1 items passed, 76 s
  PASS  placement    3 of 3 items passed, 81 s
  PASS  grid         7 of 7 items passed, 98 s
  PASS  crossings    9 of 9 items passed, 104 s
  PASS  equiv        6 of 6 items passed, 113 s
  PASS  bench        16 of 16 items passed, 125 s
  PASS  parasitics   3 of 3 items passed, 137 s
  PASS  electrical   19 of 19 items passed, 137 s
  PASS  slack        39 of 39 items passed, 147 s
  PASS  corners      12 of 12 items passed, 148 s
  PASS  coverage     3 of 3 items passed, 162 s
  PASS  macros       11 of 11 items passed, 176 s
  PASS  clocks       16 of 16 items passed, 322 s
  PASS  constrained  19 of 19 items passed, 322 s
  PASS  exceptions   3 of 3 items passed, 323 s
  PASS  sdc          21 of 21 items passed, 324 s
  PASS  gatesim      24 of 24 items passed, 645 s
  PASS  power        4 of 4 items passed, 1244 s
  PASS  mutants      2 of 2 items passed, 2149 s
  PASS  rtl          7 of 7 items passed, 2245 s
  PASS  ir           2 of 2 items passed, 2279 s
  PASS  lvs          11 of 11 items passed, 2324 s
  PASS  routing      6 of 6 items passed, 2748 s
  PASS  drc          3 of 3 items passed, 4176 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  faults       6 of 6 items passed, 130 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for pirita_demod_w2: run once with --record, and commit it
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   levels       no macro is a hardened block with a gds and no netlist
  SIGNOFF FAIL pirita_demod_w2 (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

``record`` fails because the derivative had no row in ``runs/signoff.csv``;
its figures are recorded by a run with ``--record`` on the frozen layout
(run ``w2_record``).
``rebuilt`` does not apply yet, because the derivative's views are not
committed before its release.

==========================================  =============================================================
Figure (run ``w2_first``)                   Value
==========================================  =============================================================
setup, slow corner, ``func``                +0.763 ns, CORDIC step (``u_cordic.step[2]`` to ``x[19]``)
hold, every corner                          +0.025 ns at the fast corner, ``u_packer.wr_data[56]`` to
                                            worker 0's ``A_DIN[56]``
clock latency, port skew                    1.653 ns (``clk``, slow), 0.231 ns (``clk``) and 0.013 ns
                                            (``apb_clk``) at the port registers
power on the workload, typical corner       29.56 mW (13.53 mW in the macros, 4.06 mW in the clock tree)
static IR drop                              0.19% on VDD, 0.09% on VSS
burst interval (``bench_burst_cycles``)     16,900 cycles, against 18,800
cells, flip-flops                           20,997 synthesized standard cells, 3,222 flip-flops; 25,954
                                            placed, 50.6% of the core with the macros
wire length, vias                           1.095 m, 179,369; no router violation, open or short
DRC, LVS, antennas                          0 markers of 862 rules, LVS clean (macros as black boxes),
                                            0 antenna violations
coverage                                    99.4% lines, 97.6% branches (97.3% by ``pirita_tb`` alone)
mutants                                     26 of 30 (86.7%), control 19 of 20 (95%)
planted faults                              6 of 6 fail the bench
==========================================  =============================================================

The worst hold is a packer write into a worker SRAM at the fast corner, as
in the four-worker block (+0.034 ns in release 3.0).
The mutant bar of 85% is met only with the second top-level bench
``pirita_extra_tb``: ``pirita_tb`` alone catches 73.3%, and at a release
only the design's own bench counts, so the derivative's release needs
``pirita_tb`` runs that reach the survivors (``CONFIG.iter`` values other
than 8, short bursts whose last word waits).

Own checks
----------

``make own-checks DESIGN=pirita_demod_w2 THREADS=8`` passed seven of eight
(the outline check does not apply to a block without an earlier outline):

::

  N/A   check-outline  (pirita_demod_w2 has no earlier outline)
  PASS  scan-sim  63 s
  PASS  xcheck  4 s
  PASS  read-bound  33 s
  PASS  floorplan-check  7 s
  PASS  equiv-final  61 s
  FAIL  check-views  417 s  (log build/own_checks_w2/check-views.log)
  PASS  check-spares  20 s
  PASS  fanout-report  11 s

The floorplan check found eight chains of 402 to 403 flip-flops with two
lockup latches, 34 clock gates with test enable, 44 spare clusters and the
north and south pin groups clear of the worker macros (design review D1).
``make own-check-cases DESIGN=pirita_demod_w2`` passed: every own check
fails on its bad input for its reason.

``check-views`` fails on one figure: timed from the hand-off Liberty model
at the slow corner, the hold slack of the ``desc`` inputs is 21.97 ps above
the sign-off's (0.5531 against 0.5311 ns; the limit is 15 ps above).

::

  func      slow  clock/desc/input/hold      sign-off    0.5311  views    0.5531     21.97 ps
  CHECK timing func slow       FAIL  20 port figures, views up to 21.97 ps above and 25.98 ps below the sign-off (limits 15 and 50)

The worst path runs from ``desc_data[4]`` on the west edge (x = 0.36 um) to
its input buffer and the descriptor queue's port register at x = 1,139 um,
so the port net carries 134.5 fF and a slew of 0.188 ns, where the model's
linear input arc reads less delay.
The descriptor queue and the front end sit in the north-east, away from
the west pins (``runs/w2_place.rst``); the four-worker block keeps its port
registers at the pins and matches within 1 ps.
The fix, a front-end placement next to the west pins, belongs to the
derivative's closure.

Read branch
-----------

``make branch-report DESIGN=pirita_demod_w2`` on the same layout, slow
corner, ``func``:

::

  worker 0
    SRAM A_CLK                         1.232:1.362
    read registers CLK                 late 2.220 to 2.236, mean 2.228 (64 pins)
    SRAM access (A_CLK to A_DOUT)         7.679  derated; 7.314 ns without the late derate
    setup into read registers (D)         0.787
    setup from read registers             3.568
    setup at A_WEN                        4.377
  worker 1
    setup into read registers (D)         0.807
    setup at A_WEN                        3.282
  bank 0: A_CLK late 1.287, read register CLK late 1.571 to 1.614, A_CLK earlier by 0.284 ns
    setup from bank to read register      1.121
    setup around CORDIC step (x, y, step)    0.762

The 1024x64 read keeps +0.79 ns on the late branch, every control pin at
least +3.28 ns, and the bank read +1.12 ns; the worst path of the block is
the CORDIC step, as at placement.

What was not run
----------------

* An ECO trial on the derivative's layout.
* The derivative's power breakdown by unit.
