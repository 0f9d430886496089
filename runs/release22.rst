Release 2.2
===========

Release 2.2 is commit c12df23.
A fresh clone of it, with an empty build folder, ran these on one clean
build at eight threads:

* run ``release22_clean``: ``make signoff THREADS=8``, which builds release
  2.1's database and views, runs ``signoff run`` of the two frozen
  configurations side by side while ``make eco-no-preamble`` builds the ECO
  beside them, then writes the ECO's views, runs the ECO's two
  configurations side by side, and then the own checks of both layouts;
* runs ``release22`` and ``release22_140``: ``signoff run
  signoff/pirita_demod_no_preamble.toml --release`` and the same for
  ``pirita_demod_140_no_preamble``, on the same build, started while the
  ECO's configurations of ``release22_clean`` were in DRC.

The clean build gave release 2.1's ``6_final.def`` (sha256
``36118ada17d805529c1716c2d675a85aff1db00536951b1cdac01a634f7076d5``) and
the ECO's ``6_eco.def`` of run ``no_preamble`` (sha256
``1cc8629d869e4ec551fd608b709641cfa5e4751a1231d56050fca712c7fa30c3``), and
every committed text view in ``views/`` and ``views/no_preamble/`` was
byte-equal to the one built.
The lock check had no lock to compare in the clone and was not applicable
in every run; ``signoff lock`` passed in the working copy.

Run ``release22_clean``
-----------------------

The frozen configurations, beside the ECO's build:

::

  PASS  rebuilt      12 of 12 items passed, 2 s
  PASS  drc          3 of 3 items passed, 3645 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS pirita_demod: 30 passed; not applicable: lock, frozen, levels, faults
  PASS  rebuilt      12 of 12 items passed, 2 s
  PASS  drc          3 of 3 items passed, 3616 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS pirita_demod_140: 30 passed; not applicable: lock, frozen, levels, faults
  sign-off: 2 of 2 configurations SIGNOFF PASS

The ECO's build took the same route as run ``no_preamble`` (a repeat on
``x[15]``) and met hold on its five scan hops:

::

  ECO ROUTE PASS  build/eco/no_preamble/route/eco.def, 573.7 s in all
  scan hops: 5, 0 failing

The ECO's configurations:

::

  PASS  rebuilt      13 of 13 items passed, 1 s
  PASS  frozen       12 of 12 items passed, 469 s
  PASS  drc          3 of 3 items passed, 3852 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       2 of 2 items passed, 90 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS pirita_demod_no_preamble: 32 passed; not applicable: lock, levels
  PASS  rebuilt      13 of 13 items passed, 1 s
  PASS  frozen       12 of 12 items passed, 471 s
  PASS  drc          3 of 3 items passed, 3850 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       2 of 2 items passed, 84 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS pirita_demod_140_no_preamble: 32 passed; not applicable: lock, levels
  sign-off: 2 of 2 configurations SIGNOFF PASS

Every figure of the four runs equalled the recorded one (record 16 of 16
and 17 of 17).

The own checks of both layouts closed the run, which took 144 min 9 s in
all and exited 0:

::

  PASS  scan-sim  56 s
  PASS  xcheck  1 s
  PASS  read-bound  12 s
  PASS  floorplan-check  5 s
  PASS  equiv-final  19 s
  PASS  check-views  262 s
  PASS  check-outline  65 s
  PASS  check-spares  20 s
  PASS  fanout-report  8 s
  9 passed, 0 failed
  PASS  eco-scan-sim  77 s
  PASS  eco-floorplan-check  14 s
  PASS  eco-equiv-final  71 s
  PASS  eco-check-views  180 s
  PASS  eco-check-outline  2 s
  PASS  eco-check-spares  11 s
  PASS  eco-fanout-report  6 s
  7 passed, 0 failed

The ECO's four-state reset check (``make eco-xcheck``) was added to its own
checks after the release commit and passed in the working copy
(``runs/no_preamble.rst``).

Runs ``release22`` and ``release22_140``
----------------------------------------

Both release runs passed every check that applies, the release bars
included (coverage and mutants by the design's own bench alone, nothing
open):

::

  PASS  rebuilt      13 of 13 items passed, 1 s
  PASS  coverage     3 of 3 items passed, 461 s
  PASS  frozen       12 of 12 items passed, 470 s
  PASS  mutants      2 of 2 items passed, 982 s
  PASS  drc          3 of 3 items passed, 1671 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  routing      6 of 6 items passed, 2223 s
  PASS  faults       2 of 2 items passed, 33 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS pirita_demod_no_preamble: 32 passed; not applicable: lock, levels
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS pirita_demod_140_no_preamble: 32 passed; not applicable: lock, levels

The kit's extra rules, which the release runs left out, ran and passed in
the ECO configurations of run ``release22_clean``.

=================================  =============================  =============================
Figure                             ``release22``                  ``release22_140``
=================================  =============================  =============================
setup WNS, slow corner             +1.377 ns                      +0.186 ns
hold WNS, fast corner              +0.035 ns                      +0.035 ns
synthesized cells (ECO netlist)    31,144                         same netlist
wire length                        1,803,363 um                   same layout
power on the workload              57.6 mW                        67.1 mW
frozen: cells resized / moved      0 / 0                          same layout
DRC markers                        0                              0
=================================  =============================  =============================

CI
--

``.ci/run`` with an empty ``HOME`` on a fresh clone of commit c12df23,
beside run ``release22_clean`` and a release run, passed 14 of 14 steps in
44 min 57 s: the model's tests, the ECO patch tests and check cases, the
function checks of the frozen configuration, the testbench at two workers,
the ECO sources with their function checks (``lock``, ``design``,
``bench``, ``coverage``, ``mutants`` and both planted faults) and their
testbench at two workers, the flow through placement with its checks and
equivalence, the floorplan case, the own checks and their bad cases, and
``--early`` for each grade.
It took longer than its 20-minute aim, because the ECO's function checks
add about ten minutes and the machine ran two sign-offs beside it.
