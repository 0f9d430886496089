140 MHz grade from the released outline
=======================================

This record covers the layout that serves both speed grades: synthesized
and laid out against the 140 MHz constraints
(``constraints/pirita_demod_140_func.sdc``), in release 1.0's outline, pins
and macros, and signed off as ``pirita_demod`` (120 MHz, release 1.0's
limits) and ``pirita_demod_140`` (140 MHz, its locked limits).
The RTL and the testbench are those of release 1.0; no RTL change was
needed.
Every run here used eight threads (``THREADS=8``).

.. image:: grade140.png
   :width: 480

Release 1.0's layout at 140 MHz (before)
----------------------------------------

``signoff run --only slack,clocks`` against the 140 MHz limits, on release
1.0's layout (6_final.def sha256 44c2fd42d87ab48c, rebuilt from commit
5b78ac4), and ``make branch-report`` on the same layout with hand-off
parasitics made as ``make views`` makes them:

::

  FAIL  slack        38 of 39 items passed, 232 s
          fail setup/func/slow_1p08V_125C: -0.27074 ns (at least 0),
          g_worker[2].u_worker.u_sram.u_macro/A_DOUT[7] to g_worker[2].u_worker.read_data_held[7]$_DFF_PP0_/D;
          256 of 9804 endpoints miss, by 48.55 ns in all

All 256 missing endpoints are the worker SRAM read registers.

First placement at 7.142 ns
---------------------------

The triage of the placement (``make place``, ideal clocks, placement
parasitics, slow corner) of the signed-off layout lists the worst path of
each start and end bus:

::

  setup WNS -0.200 ns, TNS -49.986 ns, hold WNS -0.337 ns
   -0.200 clk   0  g_worker[*].u_worker.u_sram.u_macro -> g_worker[*].u_worker.read_data_held[*]
    0.128 clk  19  out_tready -> u_output.packet_count[*]
    0.151 clk  18  out_tready -> u_output.short_count[*]
    0.435 clk  40  u_frontend.u_estimator.u_cordic.step[*] -> u_frontend.u_estimator.u_cordic.x[*]
    0.575 clk  32  u_frontend.u_estimator.u_cordic.step[*] -> u_frontend.u_estimator.u_cordic.y[*]
    0.710 clk  26  g_worker[*].u_worker.u_acs.slot[*] -> g_worker[*].u_worker.u_acs.slot[*]
    0.879 clk  29  u_frontend.u_derotator.phase[*] -> u_frontend.u_derotator.phase[*]
    0.889 clk   3  u_network.g_bank[*].u_bank.u_macro -> u_network.read_llr[*]

The worker SRAM read is the only miss.
The loops of the plan (state metrics, CORDIC step, NCO accumulator) keep
one cycle with 0.44 to 0.88 ns, so none was restructured (design review
S2).

Decisions, run by run
---------------------

=====  ================================================  ==========================================================
Trial  What changed                                      Sign-off timing of the 140 MHz grade (``--only
                                                         slack,electrical,clocks``)
=====  ================================================  ==========================================================
1      read registers on their own branch after the      slack passes, setup +0.289 ns; ``electrical`` fails:
       tree (``flow/read_branch.tcl``)                   ``out_tready`` meets logic with no buffer;
                                                         ``clocks`` fails: ``read_data_held[0]`` of worker 3, at a
                                                         scan chain's end, is a port register 0.523 ns from the
                                                         mean arrival, against 0.5
2      a buffer at every port after global placement     all pass; setup +0.0007 ns, on ``out_tready`` through its
       (``flow/port_buffers.tcl``); no chain begins or   new buffer to ``u_output.short_count[15]``, while the
       ends on a read register                           flow's own final figure was +0.27 ns
3      0.3 ns setup margin in every repair after the     all pass; setup +0.110 ns (``out_tready`` to
       tree (``SETUP_SLACK_MARGIN``)                     ``u_output.packet_count[15]``), hold +0.037 ns
=====  ================================================  ==========================================================

The third layout is the one signed off below, byte for byte (its DEF was
rebuilt after the branch's delay nets were renamed apart from their cells,
with the same figures).

The read branch
---------------

``flow/read_branch.tcl`` wrote (``reports/read_branch.txt``; slow corner,
placement parasitics):

::

  worker 0: 1 delay cells, A_CLK 1.195 ns, registers 1.801 ns, later by 0.606 ns
  worker 1: 2 delay cells, A_CLK 1.256 ns, registers 1.923 ns, later by 0.667 ns
  worker 2: 3 delay cells, A_CLK 1.435 ns, registers 2.186 ns, later by 0.752 ns
  worker 3: 3 delay cells, A_CLK 1.439 ns, registers 2.176 ns, later by 0.736 ns
  worker 0: 8 leaf buffers, 2 scan hops into the branch, each behind 1 delay cells
  worker 1: 8 leaf buffers, 4 scan hops into the branch, each behind 2 delay cells
  worker 2: 8 leaf buffers, 2 scan hops into the branch, each behind 3 delay cells
  worker 3: 8 leaf buffers, 2 scan hops into the branch, each behind 3 delay cells

Arrivals and slacks on the final layout (S1, S4, S5)
-----------------------------------------------------

``make branch-report`` on the final layout with the hand-off SPEF of each
corner and the 140 MHz grade's SDC (``func_140``), and the shift SDC for
the scan hold.
Arrivals are late rising arrivals in ns; slacks in ns.

==========================================  ===============================  ===============================
Item                                        Slow corner, workers 0 / 1 /     Fast corner, workers 0 / 1 /
                                            2 / 3                            2 / 3
==========================================  ===============================  ===============================
SRAM ``A_CLK``                              1.137 / 1.198 / 1.365 / 1.346    0.483 / 0.501 / 0.580 / 0.570
read registers' clock (mean of 64)          1.791 / 1.902 / 2.138 / 2.142    0.706 / 0.755 / 0.851 / 0.851
read registers after ``A_CLK``              0.654 / 0.704 / 0.773 / 0.796    0.223 / 0.254 / 0.271 / 0.281
SRAM access at the layout's slew and load   6.449 / 6.448 / 6.453 / 6.453    (not a budget at this corner)
(without the 5% derate)
setup into the read registers               0.329 / 0.350 / 0.408 / 0.415    4.453 / 4.473 / 4.486 / 4.488
hold into the read registers                5.478 / 5.404 / 5.335 / 5.294    2.003 / 1.963 / 1.946 / 1.928
setup of paths leaving the read registers   3.181 / 2.923 / 2.571 / 2.715    5.431 / 5.350 / 5.188 / 5.255
hold of paths leaving the read registers    0.498 / 0.575 / 0.619 / 0.571    0.159 / 0.198 / 0.212 / 0.196
setup at ``A_MEN``                          4.459 / 3.036 / 3.743 / 3.791    5.941 / 5.448 / 5.735 / 5.784
setup at ``A_WEN``                          4.349 / 2.477 / 3.175 / 4.517    5.917 / 5.236 / 5.486 / 5.967
setup at ``A_REN``                          4.791 / 2.973 / 3.484 / 5.003    6.080 / 5.425 / 5.614 / 6.165
hold at ``A_MEN``                           0.667 / 0.855 / 0.882 / 1.133    0.194 / 0.271 / 0.246 / 0.330
hold at ``A_WEN``                           0.964 / 0.985 / 0.566 / 0.606    0.274 / 0.275 / 0.120 / 0.137
hold at ``A_REN``                           0.929 / 0.932 / 0.532 / 0.588    0.277 / 0.270 / 0.123 / 0.144
hold at ``A_ADDR``                          0.439 / 0.488 / 0.384 / 0.366    0.107 / 0.123 / 0.109 / 0.064
hold at ``A_DIN``                           0.312 / 0.374 / 0.356 / 0.250    0.082 / 0.085 / 0.068 / 0.037
scan shift: hold into the read registers'   0.500 / 0.575 / 0.429 / 0.305    0.171 / 0.198 / 0.176 / 0.132
scan data pins (``SCD``)
==========================================  ===============================  ===============================

The worst hold into a worker SRAM data input at the fast corner is 0.037 ns
(worker 3), against 0.022 ns in release 1.0.

Banks, 140 MHz grade:

=====  ===================================  ===================================  =================
Bank   Slow: ``A_CLK`` / read register's    Fast: ``A_CLK`` / read register's    Setup, bank read,
       clock, ``A_CLK`` earlier by          clock, ``A_CLK`` earlier by          slow
=====  ===================================  ===================================  =================
0      1.057 / 1.446 to 1.470, 0.389        0.431 / 0.606 to 0.612, 0.175        1.195
1      1.051 / 1.430 to 1.435, 0.379        0.428 / 0.596 to 0.603, 0.168        1.333
2      1.055 / 1.421 to 1.433, 0.366        0.429 / 0.596 to 0.601, 0.167        1.327
3      1.056 / 1.434 to 1.470, 0.378        0.431 / 0.598 to 0.611, 0.167        1.325
=====  ===================================  ===================================  =================

Before and after, 140 MHz, slow corner
--------------------------------------

``make branch-report`` on both layouts, same method:

=======================================  ==========================  ==========================
Item                                     Release 1.0's layout        This layout
=======================================  ==========================  ==========================
sign-off setup WNS, 140 MHz              -0.271 ns (256 endpoints)   +0.110 ns
read registers after ``A_CLK``           0.06 to 0.19 ns             0.65 to 0.80 ns
setup into the read registers            -0.271 to -0.108            +0.329 to +0.415
setup of paths leaving them              at least 2.618              at least 2.571
bank ``A_CLK`` earlier than its reader   0.209 to 0.465              0.366 to 0.389
setup, bank read                         at least 0.833              at least 1.195
state-metric loop                        +0.192                      +0.727
CORDIC step                              +0.075                      +0.533
NCO phase accumulator                    +0.169                      +0.898
=======================================  ==========================  ==========================

Release 1.0's layout was synthesized and repaired against 8.333 ns, so its
loops had little to spare at 7.142 ns; synthesis and repair against the
140 MHz constraints gave them 0.5 to 0.9 ns without an RTL change.

Verdict
-------

``make views THREADS=8`` built the layout (6_final.def sha256
cc7dd51934de4002) and the views; ``signoff run signoff/pirita_demod.toml
--record`` and ``signoff run signoff/pirita_demod_140.toml --record`` ran
on it side by side, the 120 MHz run from commit d87bf26 (when its power
setting still stood in the shared file, with the same values) and the
140 MHz run from commit c7dd1f1 (power on the workload at 7.142 ns), in
about 65 and 53 minutes.
A first 140 MHz run was stopped after 23 of its checks had passed and
``power`` had failed, because the workload ran the bench's clock at
8.334 ns while the grade signs off at 7.142 ns; ``ir``, ``rtl``, ``lvs``,
``routing`` and ``drc`` had not finished in it.
Both wrote their figures to ``runs/signoff.csv``.

::

  PASS  slack        39 of 39 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  rtl          7 of 7 items passed
          note: not a full proof: 129 of 15710 compare points rest on 20000 random cycles
  PASS  lvs          11 of 11 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
          note: density was not checked
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pirita_demod: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS pirita_demod_140: 30 passed; not applicable: frozen, levels, faults, record

  pirita_demod      slack setup/func/slow_1p08V_125C | 1.3007 ns, out_tready to u_output.packet_count[15]$_DFFE_PP0P_/D
  pirita_demod_140  slack setup/func/slow_1p08V_125C | 0.10973 ns, out_tready to u_output.packet_count[15]$_DFFE_PP0P_/D
  both              slack hold/func/fast_1p32V_m40C | 0.037066 ns, u_frontend.u_packer.wr_data[35]$_DFFE_PP0P_/Q
                    to g_worker[3].u_worker.u_sram.u_macro/A_DIN[35]
  pirita_demod      power total | 56.81 mW on the run test=workload, corner typ_1p20V_25C
  pirita_demod_140  power total | 66.19 mW on the run test=workload +period_ns=7.142, corner typ_1p20V_25C
  pirita_demod      ir drop/VDD | 0.10258 %, drop/VSS | 0.076833 %
  pirita_demod_140  ir drop/VDD | 0.11967 %, drop/VSS | 0.089667 %
  both              goals die_area_um2 | 2.6378e+06 (at most 2.6378e+06)
  both              size cells | 28927 cells (at most 93000), buffers and ties aside; 62000 planned

========================================  ==========================  ==========================
Figure                                    ``pirita_demod`` (120 MHz)  ``pirita_demod_140``
========================================  ==========================  ==========================
setup WNS, slow corner                    +1.301 ns                   +0.110 ns
hold WNS, fast corner                     +0.037 ns                   +0.037 ns
power on the workload (typical corner)    56.8 mW                     66.2 mW
static drop VDD / VSS                     0.103% / 0.077%             0.120% / 0.090%
synthesized cells                         30,347                      30,347
burst interval (cycles)                   8,712                       8,712
die area                                  2,637,753 um2               2,637,753 um2
========================================  ==========================  ==========================

Against release 1.0 at 120 MHz (run ``closure``): setup +0.920 to +1.301
ns, hold +0.022 to +0.037 ns, power 57.2 to 56.8 mW, drop 0.134% to 0.103%
on VDD, 30,564 to 30,347 synthesized cells.
The 140 MHz grade's power is 16.5% above the 120 MHz grade's, for 16.7% more
clock.

Own checks
----------

A clean clone of commit 9af3a26 (the same flow; its 6_final.def has the
same sha256) ran CI (``.ci/run`` with an empty HOME): 9 steps passed, the
140 MHz grade's early sign-off among them, in 31.5 minutes beside the two
sign-off runs.
Its own checks passed 7 of 7, ``check-outline`` among them (194 pins, 242
port shapes and 8 macros equal to release 1.0's), and ``check-views``
timed both grades from the views alone within 9.45 ps of the netlist's
port slack.
