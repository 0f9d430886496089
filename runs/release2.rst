Release 2.0
===========

Release 2.0 is commit f925074.
A fresh clone of it, with an empty build folder, ran these sign-offs on one
clean build at eight threads:

* run ``release2_clean``: ``make signoff THREADS=8``, which builds synthesis
  to the views, runs ``signoff run`` of ``signoff/pirita_demod.toml`` and
  ``signoff/pirita_demod_140.toml`` side by side, and then the own checks;
* runs ``release2`` and ``release2_140``: ``signoff run
  signoff/pirita_demod.toml --release --out build/signoff/release`` and
  ``signoff run signoff/pirita_demod_140.toml --release --out
  build/signoff/release_140``, on the same build.

The clean build gave the layout of run ``grade140`` again (6_final.def
sha256 cc7dd51934de4002), and every committed text view in ``views/`` (LEF,
both Liberty models, eight SDCs) was byte-equal to the one built.
The lock check had no lock to compare in the clone and was not applicable
in every run; it passed in run ``grade140``.

Run ``release2_clean``
----------------------

``make signoff THREADS=8`` took 75 min 14 s:

::

  PASS  rebuilt      11 of 11 items passed, 1 s
  PASS  drc          3 of 3 items passed, 4042 s
          note: density was not checked
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: ... power_mw=56.81 period_ns=8.333 setup_slack_ns=1.3007 hold_slack_ns=0.037038 ...
  SIGNOFF PASS pirita_demod: 30 passed; not applicable: lock, frozen, levels, faults

  PASS  rebuilt      11 of 11 items passed, 1 s
  PASS  drc          3 of 3 items passed, 4048 s
          note: density was not checked
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: ... power_mw=66.186 period_ns=7.142 setup_slack_ns=0.10973 hold_slack_ns=0.037038 ...
  SIGNOFF PASS pirita_demod_140: 30 passed; not applicable: lock, frozen, levels, faults
  sign-off: 2 of 2 configurations SIGNOFF PASS

  PASS  scan-sim  72 s
  PASS  xcheck  2 s
  PASS  read-bound  10 s
  PASS  floorplan-check  2 s
  PASS  equiv-final  24 s
  PASS  check-views  170 s
  PASS  check-outline  44 s
  7 passed, 0 failed

Every figure equalled run ``grade140``'s, so the record check found all 16
of each grade within 2% of ``signoff.csv``.
This run ran the kit's extra DRC rules too, which a release run leaves out.

Runs ``release2`` and ``release2_140``
--------------------------------------

A first pair of release runs, started beside ``make signoff``, was stopped
after about 25 minutes with every check done so far passing, because the
four sign-offs together had taken 39 of the machine's 47 GB as the first
two entered DRC.
The pair was started again 20 minutes later, with ``make signoff`` still in
its DRC, and gave these verdicts as they stand:

::

  release2 (signoff/pirita_demod.toml --release)
  PASS  rebuilt      11 of 11 items passed, 1 s
  PASS  size         2 of 2 items passed, 11 s
  PASS  coverage     3 of 3 items passed, 175 s
  PASS  slack        39 of 39 items passed, 192 s
  PASS  mutants      2 of 2 items passed, 844 s
  PASS  rtl          7 of 7 items passed, 1221 s
          note: not a full proof: 129 of 15710 compare points rest on 20000 random cycles (...)
  PASS  lvs          11 of 11 items passed, 1307 s
  PASS  ir           2 of 2 items passed, 1342 s
  PASS  drc          3 of 3 items passed, 1457 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  routing      6 of 6 items passed, 1753 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS pirita_demod: 30 passed; not applicable: lock, frozen, levels, faults

  release2_140 (signoff/pirita_demod_140.toml --release)
  PASS  rebuilt      11 of 11 items passed, 2 s
  PASS  size         2 of 2 items passed, 16 s
  PASS  coverage     3 of 3 items passed, 211 s
  PASS  slack        39 of 39 items passed, 282 s
  PASS  mutants      2 of 2 items passed, 935 s
  PASS  rtl          7 of 7 items passed, 1248 s
  PASS  lvs          11 of 11 items passed, 1325 s
  PASS  ir           2 of 2 items passed, 1346 s
  PASS  drc          3 of 3 items passed, 1465 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  routing      6 of 6 items passed, 1734 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS pirita_demod_140: 30 passed; not applicable: lock, frozen, levels, faults

At a release, coverage and mutants count the top-level testbench alone; the
figures were the same as with the unit benches (99.6% and 99.0%, 86.7% and
85%).

Continuous integration
----------------------

``.ci/run`` on a fresh clone of commit 5cda856 (the release commit with its
records) with an empty ``HOME`` passed 9 of 9 steps in 14.6 minutes: the
model's tests, the function checks, the two-worker bench, the flow through
placement with equivalence, the floorplan check's bad case, the own checks
through the hand-off views and the outline check, their bad cases (the
moved pin among them), and the early sign-off of each grade on the placed
design.
