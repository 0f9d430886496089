Sign-off from a clean checkout
==============================

``make signoff THREADS=8`` ran in a fresh clone of commit 7d3e169, with an
empty build folder and an empty ``HOME``.
It built every stage from synthesis to GDS and the hand-off views, ran the
whole sign-off (``signoff run signoff/pirita_demod.toml``) and then the
project's own checks, in 44 min 40 s, most of it in the kit's DRC deck.

Verdict
-------

::

  PASS  slack        39 of 39 items passed, 139 s
  PASS  gatesim      22 of 22 items passed, 288 s
  PASS  mutants      2 of 2 items passed, 591 s
  PASS  lvs          11 of 11 items passed, 980 s
  PASS  rtl          7 of 7 items passed, 985 s
          note: not a full proof: 134 of 15722 compare points rest on 20000 random cycles
  PASS  drc          3 of 3 items passed, 2518 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS pirita_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  scan-sim  44 s
  PASS  xcheck  0 s
  PASS  read-bound  13 s
  PASS  floorplan-check  3 s
  4 passed, 0 failed

The record check found every main figure within 2% of ``signoff.csv``
(run ``signoff_second``), so the clean rebuild reproduces the signed-off
layout.

Notes and what went unchecked
-----------------------------

The ``rtl`` check proved all but 134 compare points, which rest on 20,000
random cycles.
They are register bits behind the products of the derotator, the
correlator, the branch metrics and the phase estimator, not only the
correlator's, as this record first said (see ``tools/README.rst``,
Equivalence); the ``equiv``
check between the synthesized and final netlists is a full proof.
Static drop is fed over the 24 VDD and 26 VSS pin shapes on TopMetal1.
Power activity comes from a simulation without cell delays, so glitch power
is left out.
The inside of the SRAMs, metal density, crosstalk and crossings in the
``scan_shift`` mode are not checked.
