Handshake link resets in each end's own clock
=============================================

Review finding R14: either reset reached the link reset of both handshake
ends through ``reset_sync``, whose assertion is asynchronous.
An APB reset alone therefore cleared the core end's ``copy`` flop at any
moment of ``clk``, while ``copy`` is the load enable of the core's
``CONFIG`` copy, which only the core reset clears.
A core reset alone did the same to the APB side's status copy, where
``copy`` also enables the clock gate in front of the 80-bit register.
Zero-delay simulation showed nothing, so every bench passed.

Fix, in two steps
-----------------

The first step (commit a584aa5) gave each end a ``link_reset_leader``
(core end) or ``link_reset_follower`` (APB end): a ``reset_sync`` catches
either reset, a ``sync_2ff`` passes its assertion and its release to the
end's flops in the end's own clock, and the core end asks the APB end into
reset and leaves its own reset only once the APB end answers from inside
it.
A sender no longer loads its held word while its end is in reset.

The timing simulation below then found a second fault in that step's
layout.
A side's own reset still reaches its end at once, so dropping
``apb_rst_n`` just before the ``apb_clk`` edge at which the ``CONFIG``
sender loads tore ``held`` and flipped the toggle; the core end, not yet in
reset, copied the torn word (0x3f, 0x2f, 0x27 or 0x3d against 0x38 and
0x07) and kept it until the resend.
The second step (commit cdd2cab) makes each receiver load, and open its
clock gate, only while its end's reset request is high, one edge ahead of
the link reset.
A toggle changed by the other side's reset is sampled about when the reset
is and loads on the third edge after, while the request falls after the
second, so the torn copy is stopped unless the reset reaches the end a
whole receiving cycle after the toggle.

Both blocks share ``apb_regs``, so both were laid out again from the RTL of
commit cdd2cab with the frozen outlines and the flow unchanged (``make
views``, ``THREADS=8``): four workers, ``6_final.def`` sha256
f0058da8e80d070d; the derivative, 7152e1733e08ea3b.

.. image:: link_reset.png
   :width: 480

.. image:: link_reset_w2.png
   :width: 400

Tests
-----

``crossing_tb`` now fails whenever a receiving end's copy or load enable,
reset request or link reset changes between edges of its own clock while
its own side's reset is high, and whenever the core end leaves its reset
while the APB end is out of it.
Its new test ``reset_edges`` drops the other side's reset at a random point
of the cycle before a load.
On the RTL before the fix every reset phase failed (``reset_edges`` 100 of
100, ``long_resets`` 14 of 14, ``short_resets`` 300 of 300):

::

  ERROR 9159.066 ns [APB reset at the core's CONFIG load]: core end of the
    handshakes changed at 9154.823 ns, between clk edges (last at 9154.899 ns)
  100 errors in 100 phases of test reset_edges, seed 1
  BENCH FAIL

The sign-off runs ``crossing_tb`` only for coverage and mutants, and a
failing run there is an error rather than a caught fault, so the planted
fault ``link_reset_at_once`` (either reset at the link resets at once
again) is checked by ``make crossing-case``, which passed for both blocks.
The mutant check builds only benches of the top, so the second top-level
bench, ``pirita_extra_tb``, runs test ``link_resets`` (200 resets at the
pins, at a 20.07 and a 250 ns ``apb_clk``) with the same checks bound into
``apb_regs`` and the status receiver's clock gate; it catches the two
mutants of the link resets that survived the first recording run.

``make reset-edge-sim`` simulates the routed netlist with the layout's
delays (an SDF per corner from the views' SPEF) and the cells' timing
checks, which report a violation without making the flop unknown.
It drops each reset over one receiving period before the other side's load
(901 and 2,071 points of 10 ps), and over the edge at which its own side's
sender loads (2,001 and 835 points), with every offset that tore ``held``
run again at 84 to 100 phases of the receiving clock:

=====================================  ==============  ==============  ===========================================
Layout                                 Slow corner     Fast corner     Result
=====================================  ==============  ==============  ===========================================
before the fix (layout of 3977aab)     FAIL            FAIL            27 and 34 torn ``CONFIG`` and status words
                                                                       at the slow corner, 11 and 12 at the fast;
                                                                       setup violations at the receivers'
                                                                       ``data_out`` and the status gate
first step (a584aa5)                   FAIL            FAIL            torn ``CONFIG`` copies in the send sweep
                                                                       (2 points and 56 phase points slow, 5 fast)
four workers, cdd2cab                  PASS            PASS            no torn word, no violation at a receiver
derivative, cdd2cab                    PASS            PASS            the same
=====================================  ==============  ==============  ===========================================

::

  slow_send_config: 2001 points from -19400 to 600 ps, sender loads 3 edges
    after the reference, held took the new word at 175, kept the old at 1784,
    took the reset word at 0, torn at 42, 62360 receiving cycles checked, a word
    neither old, new nor reset at 0 points
  RESET EDGE PASS

The simulation models no metastability, drops one reset at a time, sweeps
no release, runs in functional mode only, and leaves the SRAMs' timing
checks unannotated (their conditional form in the SDF does not match the
models).

Sign-off
--------

All three configurations ran every check at commit ee1c01c, on the
layouts above and the committed ``runs/signoff.csv``, and each gave
SIGNOFF PASS:

::

  pirita_demod (120 MHz, run link_reset, out folder build/signoff/final_pirita_demod)
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      12 of 12 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 8 s
  PASS  structure    7 of 7 items passed, 27 s
  PASS  placement    3 of 3 items passed, 120 s
  PASS  crossings    10 of 10 items passed, 128 s
  PASS  antenna      1 of 1 items passed, 161 s
  PASS  parasitics   3 of 3 items passed, 191 s
  PASS  equiv        6 of 6 items passed, 193 s
  PASS  electrical   19 of 19 items passed, 194 s
  PASS  bench        16 of 16 items passed, 197 s
  PASS  corners      12 of 12 items passed, 199 s
  PASS  slack        39 of 39 items passed, 199 s
  PASS  coverage     3 of 3 items passed, 217 s
  PASS  grid         7 of 7 items passed, 318 s
  PASS  constrained  19 of 19 items passed, 404 s
  PASS  clocks       16 of 16 items passed, 405 s
  PASS  exceptions   3 of 3 items passed, 421 s
  PASS  sdc          21 of 21 items passed, 421 s
  PASS  gatesim      24 of 24 items passed, 482 s
  PASS  macros       11 of 11 items passed, 522 s
  PASS  power        4 of 4 items passed, 583 s
  PASS  mutants      2 of 2 items passed, 850 s
  PASS  rtl          7 of 7 items passed, 1053 s
  PASS  lvs          11 of 11 items passed, 1107 s
  PASS  ir           2 of 2 items passed, 1249 s
  PASS  routing      6 of 6 items passed, 1529 s
  PASS  drc          3 of 3 items passed, 2038 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       6 of 6 items passed, 88 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS pirita_demod: 32 passed; not applicable: frozen, levels

  pirita_demod_140 (140 MHz, run link_reset), the checks whose figures depend on the grade
  PASS  rebuilt      12 of 12 items passed, 1 s
  PASS  electrical   19 of 19 items passed, 239 s
  PASS  slack        39 of 39 items passed, 270 s
  PASS  clocks       16 of 16 items passed, 412 s
  PASS  power        4 of 4 items passed, 589 s
  PASS  ir           2 of 2 items passed, 1234 s
  PASS  routing      6 of 6 items passed, 1525 s
  PASS  drc          3 of 3 items passed, 2020 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS pirita_demod_140: 32 passed; not applicable: frozen, levels

  pirita_demod_w2 (120 MHz, run link_reset_w2)
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 11 s
  PASS  structure    7 of 7 items passed, 33 s
  PASS  crossings    10 of 10 items passed, 105 s
  PASS  placement    3 of 3 items passed, 107 s
  PASS  equiv        6 of 6 items passed, 115 s
  PASS  antenna      1 of 1 items passed, 135 s
  PASS  bench        16 of 16 items passed, 166 s
  PASS  grid         7 of 7 items passed, 203 s
  PASS  parasitics   3 of 3 items passed, 255 s
  PASS  electrical   19 of 19 items passed, 256 s
  PASS  corners      12 of 12 items passed, 256 s
  PASS  slack        39 of 39 items passed, 257 s
  PASS  constrained  19 of 19 items passed, 463 s
  PASS  clocks       16 of 16 items passed, 463 s
  PASS  exceptions   3 of 3 items passed, 464 s
  PASS  sdc          21 of 21 items passed, 464 s
  PASS  macros       11 of 11 items passed, 496 s
  PASS  coverage     3 of 3 items passed, 557 s
  PASS  power        4 of 4 items passed, 560 s
  PASS  gatesim      24 of 24 items passed, 590 s
  PASS  rtl          7 of 7 items passed, 987 s
  PASS  routing      6 of 6 items passed, 999 s
  PASS  lvs          11 of 11 items passed, 1014 s
  PASS  ir           2 of 2 items passed, 1068 s
  PASS  mutants      2 of 2 items passed, 1092 s
  PASS  drc          3 of 3 items passed, 1698 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  PASS  faults       6 of 6 items passed, 69 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS pirita_demod_w2: 31 passed; not applicable: frozen, rebuilt, levels

On the same layouts, the four-worker block passed its own checks 9 of 9
(``make own-checks``) and failed each on its bad input (``make own-check-cases``, which now holds
``make crossing-case``); the derivative passed 7 of 8, and its bad cases
failed as they must.

Before and after
----------------

==========================================  ==========================  ==========================  ==========================
Figure                                      Four workers, before        Four workers, after         Derivative, before / after
                                            (run ``w4_resign``)         (run ``link_reset``)        (``w2_first`` / ``link_reset_w2``)
==========================================  ==========================  ==========================  ==========================
synthesized cells                           31,190                      31,204                      20,997 / 21,049
setup, slow corner, 120 MHz                 +1.479 ns                   +1.494 ns                   +0.763 / +0.709 ns
setup, slow corner, 140 MHz                 +0.288 ns                   +0.303 ns                   (one grade)
hold, fast corner                           +0.035 ns                   +0.015 ns (``scan_in[1]``   +0.025 / +0.045 ns
                                                                        to its first flop)
power on the workload, 120 / 140 MHz        45.94 / 53.54 mW            46.16 / 53.79 mW            29.56 / 29.30 mW
of which in the clock tree                  6.36 / 7.40 mW              6.57 / 7.65 mW              (not compared) / 3.92 mW
static IR drop, worst rail, 120 / 140 MHz   0.086% / 0.100%             0.129% / 0.151%             0.19% / 0.080%
port skew, ``clk`` and ``apb_clk``          0.290 and 0.007 ns          0.341 and 0.017 ns          0.231 and 0.013 / 0.150
                                                                                                    and 0.005 ns
cell area, wire length                      614,572 um2, 1.853 m        614,926 um2, 1.847 m        414,414 / 413,357 um2,
                                                                                                    1.095 / 1.054 m
excepted endpoints                          9,712                       10,100                      6,722 / 7,110
scan chains                                 588 (three) and 589         590 (seven) and 591         402 and 403 / 404 (six)
                                                                                                    and 405
DRC, router, antennas, LVS                  0, 0, 0, clean              0, 0, 0, clean              clean / clean
==========================================  ==========================  ==========================  ==========================

The excepted endpoints are the sign-off's count of endpoints that an
exception covers; their growth was not traced endpoint by endpoint beyond
the two link synchronizers' first stages added to the scan-shift
constraints.
The worst hold path is now a scan input's port budget into the first flop
of chain 1 (+15.5 ps at the fast corner) rather than the request switch
into a bank SRAM; the chains were stitched again on the new placement.

What failed or stays open
-------------------------

- The first attempt at the three sign-offs, at commit a584aa5, was stopped:
  the derivative missed hold in scan shift by 0.280 ns at the slow corner,
  from ``u_link_apb.answer_n`` into the core end's ``u_answer_sync.stage1``,
  because both shift clocks are timed together and the kit's Liberty gives
  the ``D`` check no ``scan_en`` condition (review finding R11); the two new
  first stages joined the other handshake ``D`` pins' bound without hold
  (commit 8a555be), and ``--only slack,exceptions,constrained`` then passed
  for both blocks.
  A second attempt failed ``rebuilt`` at once, because the views were
  committed after it started, and was stopped for the second step of the
  fix.
- The run with ``--record`` at commit f62957f (``link_rec``,
  ``link_w2_rec``) passed every check of both grades, and every check
  of the derivative but ``mutants`` (25 of 30 caught, bar 85%): two
  survivors lay in the link resets, and the crossing bench, which catches
  both, does not count, because the mutant check builds only benches of the
  top.
  The second top-level bench's test ``link_resets`` now catches both
  (commit 56399cc), and writing it found the core reset's resend bounds one
  ``apb_clk`` cycle short with a slow ``apb_clk``; they were derived again.
- ``[[fault]]`` entries cannot use ``crossing_tb`` for the same reason; the
  planted fault ``link_reset_at_once`` runs in ``make crossing-case``.
- The derivative's own views check fails: its hand-off SDCs give every
  slow-corner port slack 2.15 to 2.37 ps from the project's SDCs on the
  final netlist (limit 1.0 ps); its Liberty models alone passed (up to
  9.33 ps above and 28.95 ps below the sign-off, limits 15 and 50).
  Its other seven own checks passed.
- The link resets rest on one timing assumption, that the other side's reset
  reaches a receiving end no more than about one receiving cycle after a
  toggle that it changes; no constraint bounds that difference, and only
  the timing simulation above checks it, with the limits stated there.
- The ECO trials' configurations on release 3.0's base share the crossing
  entries and benches, which now follow the new link resets; they were not
  run again.
