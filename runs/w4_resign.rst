Four-worker layout signed off again
===================================

The derivative's RTL (commit 719f411) puts each worker and bank SRAM of the
four-worker block in the generate scope ``g_memory`` and drops the bank's
constant ``pending_high`` register, so the four-worker netlist and layout
differ from release 3.0's (``runs/freeze.rst``).
``make gds views THREADS=8`` built the new layout, ``6_final.def`` sha256
67843f2db2bb503ac15ea38920c3bd3ba3b1bd868ee23c87d5a538ada33ab672 (release
3.0: 4ff659f07e853876), with the flow that rebuilds release 3.0's layout
byte for byte from commit 21bf2c6.
The committed hand-off views were written again from it (commit 30b3793).

Both grades were then signed off on it with every check (run ``w4_resign``,
out folders ``build/signoff/w4_resign`` at 120 MHz and
``build/signoff/pirita_demod_140`` at 140 MHz):

::

  pirita_demod (120 MHz, run w4_resign)
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      12 of 12 items passed, 2 s
  PASS  design       14 of 14 items passed, 6 s
  PASS  size         2 of 2 items passed, 20 s
  PASS  structure    7 of 7 items passed, 54 s
  PASS  placement    3 of 3 items passed, 84 s
  PASS  antenna      1 of 1 items passed, 156 s
  PASS  bench        16 of 16 items passed, 174 s
  PASS  crossings    9 of 9 items passed, 198 s
  PASS  equiv        6 of 6 items passed, 205 s
  PASS  coverage     3 of 3 items passed, 225 s
  PASS  grid         7 of 7 items passed, 316 s
  PASS  parasitics   3 of 3 items passed, 323 s
  PASS  electrical   19 of 19 items passed, 324 s
  PASS  slack        39 of 39 items passed, 336 s
  PASS  corners      12 of 12 items passed, 359 s
  PASS  macros       11 of 11 items passed, 504 s
  PASS  clocks       16 of 16 items passed, 765 s
  PASS  constrained  19 of 19 items passed, 765 s
  PASS  exceptions   3 of 3 items passed, 765 s
  PASS  sdc          21 of 21 items passed, 774 s
  PASS  gatesim      24 of 24 items passed, 822 s
  PASS  power        4 of 4 items passed, 1116 s
  PASS  mutants      2 of 2 items passed, 1378 s
  PASS  rtl          7 of 7 items passed, 1800 s
  PASS  lvs          11 of 11 items passed, 1827 s
  PASS  ir           2 of 2 items passed, 1919 s
  PASS  routing      6 of 6 items passed, 2514 s
  PASS  drc          3 of 3 items passed, 4249 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       6 of 6 items passed, 112 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS pirita_demod: 32 passed; not applicable: frozen, levels

  pirita_demod_140 (140 MHz), the checks whose figures depend on the grade
  PASS  rebuilt      12 of 12 items passed, 1 s
  PASS  electrical   19 of 19 items passed, 241 s
  PASS  slack        39 of 39 items passed, 246 s
  PASS  clocks       16 of 16 items passed, 499 s
  PASS  power        4 of 4 items passed, 882 s
  PASS  ir           2 of 2 items passed, 1874 s
  PASS  routing      6 of 6 items passed, 2715 s
  PASS  drc          3 of 3 items passed, 4491 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS pirita_demod_140: 32 passed; not applicable: frozen, levels

A first attempt at both grades was cut short.
The machine ran out of memory with five sign-offs side by side: the kernel
stopped the 140 MHz run and the router check's process of the 120 MHz run
(out folder ``build/signoff/pirita_demod``), whose ``routing`` then failed
with "openroad exited with -9"; its other checks passed but ``record``.
That ``record`` failed on one figure, ``excepted_endpoints`` 9,712 against
the 9,720 recorded for release 3.0, because the bank's constant register
is gone from each of the eight banks; the 140 MHz configuration records the
same figure.
``signoff run --only exceptions,record --record`` wrote the new count for
both configurations into ``runs/signoff.csv`` (out folders
``build/signoff/w4_record`` and ``w4_record_140``), and the two runs above
were then made from the start, with at most four sign-offs side by side.

========================================  ==============================  ==========================  ==========================
Figure                                    120 MHz                         140 MHz                     Release 3.0, 120 / 140 MHz
========================================  ==============================  ==========================  ==========================
setup, slow corner                        +1.479 ns                       +0.288 ns (worker 2 read)   +1.474 / +0.283 ns
hold, fast corner                         +0.035 ns (switch to bank 0)    +0.035 ns                   +0.034 ns
power on the workload, typical corner     45.94 mW (goal 51.8)            53.54 mW (goal 60.3)        46.11 / 53.74 mW
of which in the clock tree                6.36 mW                         7.40 mW                     6.6 / 7.7 mW
static IR drop, worst rail                0.086%                          0.100%                      0.134% / 0.156%
port skew, clk and apb_clk                0.290 and 0.007 ns              same tree                   0.249 and 0.017 ns
cell area, wire length                    614,572 um2, 1.853 m            same layout                 615,243 um2
DRC, router, antennas, LVS                0, 0, 0, clean                  same layout                 clean
scan chains                               588 (three) and 589             same layout                 589 and 590
========================================  ==============================  ==========================  ==========================

The own checks passed 9 of 9 on the same layout (``make own-checks``), and
every one failed on its bad input (``make own-check-cases``); the outline
check matched each macro with release 1.0's of the same name read without
``g_memory``.
