Runs
====

Each row is one run of the flow on the real RTL.
Up to run ``release`` the flow and the sign-off ran at 8.333 ns; from run
``grade140_before`` on, the layout is built against the 140 MHz grade
(7.142 ns), and the figures are those of the 140 MHz sign-off unless the
row names the 120 MHz grade.
The runs up to placement used six threads, and the later ones eight.
Setup is timed at the slow corner (1.08 V, 125 C) and hold at the fast corner
(1.32 V, -40 C), with 5% derates and 250 ps of setup uncertainty.
Up to placement the clocks are ideal and the parasitics estimated, and hold is
not repaired yet, so its figure only shows the work ahead.
Routed runs give the sign-off's figures, from its own extraction and
propagated clocks.
DRC counts the router's violations and, where the sign-off ran, the kit's
deck.
A dash marks a figure that the stage does not produce yet.

================  ===============  =========  ========  =========  =========  =====  ==================
Run               Stage reached    WNS (ns)   TNS (ns)  Hold (ns)  Overflow   DRC    Cell area (um2)
================  ===============  =========  ========  =========  =========  =====  ==================
synth_workers     synthesis        \-         \-        \-         \-         \-     465,256 (W=4),
                                                                                     323,943 (W=2)
pdn_mesh          floorplan        \-         \-        \-         \-         \-     467,092
place_first       placement        +0.993     0.000     -0.452     0 (trial   \-     563,310 placed
                                                                   route)            (468,026 synthesized)
place_reset_4ns   placement        +0.624     0.000     -0.344     \-         \-     \-
place_reset_8ns   placement        +0.993     0.000     -0.347     \-         \-     557,427 placed
                                                                                     (462,409 synthesized)
route_first       GDS              +0.955     0.000     +0.034     0          0      579,108 routed
port_buffer       GDS              +1.026     0.000     +0.037     0          0      576,586 routed
freeze            GDS              +1.026     0.000     +0.037     0          0      576,586 routed
signoff_clean     sign-off         +1.026     0.000     +0.037     0          0      576,586 routed
handshake_reset   sign-off         +0.918     0.000     +0.029     0          0      581,354 routed
handshake_clean   sign-off         +0.918     0.000     +0.029     0          0      581,354 routed
scan_shift        sign-off, part   +0.918     0.000     +0.029     \-         \-     581,354 routed
chip_feed         sign-off, part   \-         \-        \-         \-         \-     581,354 routed
decap             sign-off, part   +0.918     0.000     +0.029     0          0      581,354 routed
closure           sign-off         +0.920     0.000     +0.022     0          0      583,094 routed
release_clean     sign-off         +0.920     0.000     +0.022     0          0      583,094 routed
release           sign-off,        +0.920     0.000     +0.022     0          0      583,094 routed
                  --release
grade140_before   sign-off, part   -0.271     -48.55    \-         \-         \-     583,094 routed
                  (release 1.0's
                  layout at
                  140 MHz)
grade140_place    placement        -0.200     -49.986   -0.337     \-         \-     \-
grade140_trial1   sign-off, part   +0.289     0.000     +0.022     \-         \-     \-
grade140_trial2   sign-off, part   +0.001     0.000     +0.051     \-         \-     \-
grade140_trial3   sign-off, part   +0.110     0.000     +0.037     \-         \-     \-
grade140          sign-off, both   +0.110     0.000     +0.037     0          0      582,789 routed
                  grades; 120 MHz
                  WNS +1.301
release2_clean    sign-off, both   +0.110     0.000     +0.037     0          0      582,789 routed
                  grades
release2          sign-off,        +1.301     0.000     +0.037     0          0      582,789 routed
                  --release,
                  120 MHz
release2_140      sign-off,        +0.110     0.000     +0.037     0          0      582,789 routed
                  --release
spares            sign-off, both   +0.179     0.000     +0.035     0          0      611,560 routed
                  grades; 120 MHz
                  WNS +1.370
eco_status_bit23  ECO sign-off,    +0.179     0.000     +0.035     0          0      \-
                  part, both
                  grades
eco_adin_hold     ECO sign-off,    +0.179     0.000     +0.053     0          0      \-
                  part, both
                  grades
release21_clean   sign-off, both   +0.179     0.000     +0.035     0          0      611,560 routed
                  grades
release21         sign-off,        +1.370     0.000     +0.035     0          0      611,560 routed
                  --release,
                  120 MHz
release21_140     sign-off,        +0.179     0.000     +0.035     0          0      611,560 routed
                  --release
no_preamble       ECO sign-off,    +1.377     0.000     +0.035     0          0      611,560 routed
                  120 MHz, whole
no_preamble_140   ECO sign-off,    +0.186     0.000     +0.035     0          0      611,560 routed
                  140 MHz, whole
release22_clean   sign-off, four   +0.186     0.000     +0.035     0          0      611,560 routed
                  configurations
release22         ECO sign-off,    +1.377     0.000     +0.035     0          0      611,560 routed
                  --release,
                  120 MHz
release22_140     ECO sign-off,    +0.186     0.000     +0.035     0          0      611,560 routed
                  --release
power_r22         power by unit,   \-         \-        \-         \-         \-     611,560 routed
                  120 MHz (run
                  no_preamble's
                  power check)
gates_power       sign-off, part   \-         \-        \-         0          \-     \-
                  (power, both
                  grades: 46.107
                  / 53.739 mW)
downsize          sign-off, both   +0.275     0.000     +0.023     0          0      612,061 routed
                  grades; 120 MHz
                  WNS +1.466
release30_v1      sign-off,        +0.283     0.000     +0.034     0          0      615,243 routed
                  --release, both
                  grades; own
                  checks 8 of 9
release30         sign-off,        +0.283     0.000     +0.034     0          0      615,243 routed
                  --release, both
                  grades; 120 MHz
                  WNS +1.474
release30_drc     sign-off, part   \-         \-        \-         \-         0      615,243 routed
                  (DRC with the
                  kit's extra
                  rules)
power_r30         power by unit,   \-         \-        \-         \-         \-     615,243 routed
                  both grades
                  (release30_v1's
                  power checks)
eco30_dec511      ECO sign-off,    +1.474     0.000     +0.034     0          3      \-
                  120 MHz;
                  routing and drc
                  fail
eco30_dec511_140  ECO sign-off,    +0.283     0.000     +0.034     \-         \-     \-
                  140 MHz, timing
eco30_adin        ECO sign-off,    +1.474     0.000     +0.034     0          0      \-
                  120 MHz
eco30_adin_140    ECO sign-off,    +0.283     0.000     +0.034     \-         \-     \-
                  140 MHz, timing
w4_resign         sign-off, both   +0.288     0.000     +0.035     0          0      614,572 routed
                  grades, layout
                  with the macro
                  generate scope;
                  120 MHz WNS
                  +1.479
eco30c_dec        ECO sign-off,    +1.474     0.000     +0.034     0          0      \-
                  120 MHz, after
                  the notch fix
eco30c_dec_140    ECO sign-off,    +0.283     0.000     +0.034     \-         \-     \-
                  140 MHz, timing
eco30c_adin       ECO sign-off,    +1.474     0.000     +0.034     0          0      \-
                  120 MHz
eco30c_adin_140   ECO sign-off,    +0.283     0.000     +0.034     \-         \-     \-
                  140 MHz, timing
w2_synth          synthesis,       \-         \-        \-         \-         \-     319,231
                  derivative
w2_place          placement,       +0.095     0.000     -0.341     0          \-     319,231
                  derivative,                                                        synthesized
                  120 MHz
w2_first          sign-off,        +0.763     0.000     +0.025     0          0      414,414 routed
                  derivative,
                  120 MHz; record
                  fails
link_rec          sign-off, both   +0.303     0.000     +0.015     0          0      614,926 routed
                  grades, with
                  --record; 120
                  MHz WNS +1.494
link_w2_rec       sign-off,        +0.709     0.000     +0.045     0          0      413,357 routed
                  derivative,
                  with --record;
                  mutants fail
link_reset        sign-off, both   +0.303     0.000     +0.015     0          0      614,926 routed
                  grades; 120 MHz
                  WNS +1.494
link_reset_w2     sign-off,        +0.709     0.000     +0.045     0          0      413,357 routed
                  derivative,
                  120 MHz
================  ===============  =========  ========  =========  =========  =====  ==================

Records
-------

* ``synth_workers.rst``: first synthesis at ``WORKERS`` 4 and 2.
* ``pdn_mesh.rst``: the core's Metal5 straps and the rail stacks.
* ``place_first.rst``: first placement of the full RTL, with its worst paths.
* ``reset_bound.rst``: the bound on the reset pins after the RTL's change.
* ``route_first.rst``: first run through the clock tree and routing to GDS.
* ``signoff_first.rst``: the whole sign-off on that layout.
* ``port_buffer.rst``: the scan input buffer that timing repair removed.
* ``signoff_second.rst``: the whole sign-off on the mended layout, which
  passed.
* ``freeze.rst``: the outline fixed at RTL freeze, which reproduces the
  signed-off layout byte for byte.
* ``signoff_clean.rst``: ``make signoff`` from a clean checkout, which
  passed.
* ``handshake_reset.rst``: the shared reset of the crossing handshakes, the
  whole sign-off with ``--record`` on that layout, and ``make signoff`` from
  a clean checkout (``handshake_clean``), which both passed.
* ``scan_shift.rst``: both shift clocks timed together, with the lockup
  latches and scan inputs at both corners.
* ``chip_feed.rst``: the static drop fed at the crossings with the chip's
  TopMetal2 grid, against the block-pin feed.
* ``decap.rst``: decap cells before detailed routing, and the M1.b rule
  that did not break.
* ``closure.rst``: the whole sign-off with ``--record`` on the layout with
  these changes and the committed views, which passed.
* ``release.rst``: release 1.0, ``make signoff`` from a clean checkout
  (``release_clean``) and ``signoff run --release`` (``release``), which
  both passed.

* ``grade140.rst``: the 140 MHz grade from release 1.0's outline: release
  1.0's layout timed at 140 MHz, the first placement, the trials of the
  read branch, port buffers and repair margin, the arrivals and slacks of
  the read branch and the banks at both corners, before and after.

* ``release2.rst``: release 2.0, ``make signoff`` from a clean checkout
  (``release2_clean``) and ``signoff run --release`` for each grade
  (``release2``, ``release2_140``), which all passed.
* ``spares.rst``: the base of release 2.1, with 53 spare clusters and at
  most seven loads on every net, signed off at both grades with
  ``--record``.
* ``release21.rst``: release 2.1, ``make signoff`` from a clean checkout
  (``release21_clean``) and ``signoff run --release`` for each grade
  (``release21``, ``release21_140``), which all passed, and CI on a fresh
  clone.
* ``eco_trials.rst``: the two trial ECOs on that base, a status bit from a
  new register and a spare delay cell before a worker SRAM data input,
  through the metal-only flow and the sign-off of both grades.
* ``no_preamble.rst``: release 2.2's change, status bit 23, as a metal-only
  ECO on release 2.1's database: the patch, the taps proved in every mode,
  the scan stitching and the hop that needed a delay cell, the route that
  first left 38 violations, and the sign-off of both grades (``no_preamble``,
  ``no_preamble_140``).
* ``release22.rst``: release 2.2, ``make signoff`` from a clean checkout
  (``release22_clean``) and ``signoff run --release`` for each ECO
  configuration (``release22``, ``release22_140``), and CI on a fresh
  clone.
* ``power_breakdown_r22.rst``: release 2.2's power at 120 MHz by unit and
  by kind (run ``power_r22``), recomputed from the power check of run
  ``no_preamble``, with the register groups and clock trees that clock
  gating would act on.
* ``power_gates.rst``: the first layout of release 3.0's gated RTL (run
  ``gates_power``), the first whole sign-off with the downsizing step (run
  ``downsize``), why the step was taken out, and each change's saving
  against its expectation.
* ``release30.rst``: release 3.0's sign-off from a clean checkout (runs
  ``release30_v1``, whose hand-off SDCs missed the own port check, and
  ``release30``), the kit's extra DRC rules on its layout
  (``release30_drc``), the power before and after by unit and kind (run
  ``power_r30``), and the ECO trials on the new base.

* ``w4_resign.rst``: both grades signed off again on the four-worker layout
  with the macro generate scope (run ``w4_resign``).
* ``w2_synth.rst``, ``w2_place.rst`` and ``w2_first.rst``: the two-worker
  derivative's first synthesis, its floorplan and placement, and its first
  full pass with every sign-off check, the own checks and the read branch.
* ``freeze.rst`` also holds the derivative's RTL freeze and outline, and
  ``eco_trials.rst`` the trials on release 3.0's base after the notch fix
  (runs ``eco30c_*``).
* ``link_reset.rst``: review finding R14, the handshakes' link resets taken
  in each end's own clock, in two steps, with the crossing bench's edge and
  order checks, the second top-level bench's ``link_resets`` and the timing
  simulation of the layout (``make reset-edge-sim``), and the sign-off of
  both blocks on the new layouts.

``signoff.csv`` is written by ``signoff run signoff/pirita_demod.toml
--record`` and ``signoff run signoff/pirita_demod_140.toml --record``, one
row a figure and configuration, and the sign-off's record check compares
later runs with it (within 2%, a slack within 2% of the period).
All its rows, of both grades and of the derivative
(``pirita_demod_w2``), were written by the whole sign-off with
``--record`` on the layouts with the handshakes' new link resets (runs
``link_rec`` and ``link_w2_rec``, commit f62957f), which the
runs ``link_reset`` and ``link_reset_w2`` then matched.
Release 2.2's rows stay in its own commit.
