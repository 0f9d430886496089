Closure against the frozen outline
==================================

This run signs off the layout that carries the closure changes: the locked
die-area goal, the shift clocks timed together (run ``scan_shift``), the
chip's TopMetal2 feed for the static drop (run ``chip_feed``), 2.2 nF of
decap before detailed routing (run ``decap``), the scan port buffers beside
their pins, ``scan_in[3]`` and ``[6]`` budgeted on ``apb_clk`` in both
modes, and the hand-off views committed in ``views/`` under ``[[rebuilt]]``.
The RTL is that of run ``handshake_reset``.

``make views THREADS=8`` built the layout (6_final.def sha256
44c2fd42d87ab48c) in about a minute from placement on, and ``signoff run
signoff/pirita_demod.toml --record`` ran on it from commit d7a5d6f in
45 minutes.

.. image:: closure.png
   :width: 480

Verdict
-------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      7 of 7 items passed, 1 s
  PASS  size         2 of 2 items passed, 12 s
          note: the design has 28901 of the 62000 cells planned
  PASS  bench        16 of 16 items passed, 48 s
  PASS  slack        39 of 39 items passed, 151 s
  PASS  coverage     3 of 3 items passed, 194 s
  PASS  constrained  19 of 19 items passed, 272 s
  PASS  power        4 of 4 items passed, 536 s
  PASS  mutants      2 of 2 items passed, 686 s
  PASS  ir           2 of 2 items passed, 1003 s
          note: static, with ideal supplies: VDD at the 168 points of power.sources; VSS at the 170 points of power.sources
  PASS  rtl          7 of 7 items passed, 1019 s
          note: not a full proof: 133 of 15710 compare points rest on 20000 random cycles (u_frontend.u_correlator.term_im[10], ...)
  PASS  lvs          11 of 11 items passed, 1111 s
  PASS  drc          3 of 3 items passed, 2655 s
          note: density was not checked
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pirita_demod: 30 passed; not applicable: frozen, levels, faults, record

  goals die_area_um2 | 2.6378e+06 (at most 2.6378e+06)
  slack hold/func/fast_1p32V_m40C | 0.0224 ns, u_frontend.u_packer.wr_data[39]$_DFFE_PP0P_/Q to g_worker[0].u_worker.u_sram.u_macro/A_DIN[39]
  ir drop/VDD | 0.13442 % (at most 3), 1.61 mV at _35770_ (908.161, 650.58)
  ir drop/VSS | 0.10342 % (at most 3), 1.24 mV at _27429_ (1209.04, 775.584)

``make own-checks THREADS=8`` on the same build passed 6 of 6 (scan-sim,
xcheck, read-bound, floorplan-check, equiv-final, check-views), and ``make
own-check-cases`` saw every own check fail on its bad case, the two view
checks included.

``make scan-report`` on this layout (flow extraction, as in run
``scan_shift``) keeps the same chains and lockup latches:

=====================  ===================  ===================
Lockup latch           Setup D / Q (ns),    Hold D / Q (ns),
                       slow / fast          slow / fast
=====================  ===================  ===================
``scan_lockup_3``      19.305 / 19.261,     0.431 / 19.915,
                       19.562 / 19.581      0.149 / 19.901
``scan_lockup_6``      19.350 / 19.403,     0.374 / 19.790,
                       19.583 / 19.636      0.125 / 19.857
=====================  ===================  ===================

``scan_in[3]`` and ``scan_in[6]``, now with their buffers beside the pins,
keep 0.558 and 0.572 ns of hold at the slow corner and 0.190 and 0.197 ns
at the fast.

=========================  ====================  ====================
Figure                     ``handshake_reset``   ``closure``
=========================  ====================  ====================
setup WNS (slow)           +0.918 ns             +0.920 ns
hold WNS (fast)            +0.029 ns             +0.022 ns
die area                   2,637,753 um2         2,637,753 um2 (goal
                                                 at most 2,637,800)
cell area                  581,354 um2           583,094 um2
decap                      none                  2.20 nF
power on the workload      56.6 mW               57.2 mW
static IR drop, VDD / VSS  0.10% / 0.09%,        0.134% / 0.103%, at
                           over all pins         the TopMetal2 crossings
coverage, lines/branches   99.6% / 99.0%         99.6% / 99.0%
mutants, all/control       86.7% / 85%           86.7% / 85%
RTL points on random       130 of 15,710         133 of 15,710
cycles
DRC, LVS                   0, clean              0, clean
=========================  ====================  ====================

Setup did not move.
The worst hold end is again a data input of a worker SRAM at the fast
corner, now worker 0's, at 22 ps.
Placement changed with the scan port buffers, and the 7 ps lost against run
``handshake_reset`` were not traced further.
The drop on VDD rose to 0.134%, with its worst point now beside the bank
cluster at (908, 651); it stays below a twentieth of the limit, and its
cause was not analysed.

Unchecked
---------

Metal density, crosstalk and the inside of the SRAMs are not checked.
The sign-off does not search ``scan_shift`` for crossings.
133 register bits behind products rest on random cycles in the sign-off's
RTL comparison; the own check ``equiv-final`` proves the final netlist
against the RTL in full.
