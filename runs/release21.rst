Release 2.1
===========

Release 2.1 is commit 6ca16ce.
A fresh clone of it, with an empty build folder, ran these sign-offs on one
clean build at eight threads:

* run ``release21_clean``: ``make signoff THREADS=8``, which builds synthesis
  to the views, runs ``signoff run`` of ``signoff/pirita_demod.toml`` and
  ``signoff/pirita_demod_140.toml`` side by side, and then the own checks;
* runs ``release21`` and ``release21_140``: ``signoff run
  signoff/pirita_demod.toml --release --out build/signoff/release`` and
  ``signoff run signoff/pirita_demod_140.toml --release --out
  build/signoff/release_140``, on the same build, started beside
  ``make signoff`` while it was in DRC.

The clean build gave the layout of run ``spares`` again (6_final.def sha256
``36118ada17d805529c1716c2d675a85aff1db00536951b1cdac01a634f7076d5``), and
every committed text view in ``views/`` (LEF, both Liberty models, eight
SDCs and the spare list) was byte-equal to the one built.
``make eco-base-build ECO_BASE_COMMIT=6ca16ce`` in another clone gave the
same DEF.
The lock check had no lock to compare in the clone and was not applicable
in every run; it passed in run ``spares``.

Run ``release21_clean``
-----------------------

``make signoff THREADS=8`` took 91 min 11 s, beside the last ECO trial runs
and, from its DRC on, the two release runs:

::

  PASS  rebuilt      12 of 12 items passed, 2 s
  PASS  drc          3 of 3 items passed, 4504 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: ... power_mw=57.555 period_ns=8.333 setup_slack_ns=1.3697 hold_slack_ns=0.034962 ...
  SIGNOFF PASS pirita_demod: 30 passed; not applicable: lock, frozen, levels, faults

  PASS  rebuilt      12 of 12 items passed, 2 s
  PASS  drc          3 of 3 items passed, 4486 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: ... power_mw=67.053 period_ns=7.142 setup_slack_ns=0.17869 hold_slack_ns=0.034962 ...
  SIGNOFF PASS pirita_demod_140: 30 passed; not applicable: lock, frozen, levels, faults
  sign-off: 2 of 2 configurations SIGNOFF PASS

  PASS  scan-sim  86 s
  PASS  xcheck  2 s
  PASS  read-bound  22 s
  PASS  floorplan-check  8 s
  PASS  equiv-final  31 s
  PASS  check-views  408 s
  PASS  check-outline  118 s
  PASS  check-spares  38 s
  PASS  fanout-report  12 s
  9 passed, 0 failed

Every figure equalled run ``spares``'s, so the record check found all 16
of each grade within 2% of ``signoff.csv``.
This run ran the kit's extra DRC rules too, which a release run leaves out.

Runs ``release21`` and ``release21_140``
----------------------------------------

Both release runs were started about 60 minutes into ``make signoff``,
one a minute after the other, and gave SIGNOFF PASS:

::

  release21 (signoff/pirita_demod.toml --release)
  PASS  rebuilt      12 of 12 items passed, 2 s
  PASS  rtl          7 of 7 items passed, 1908 s
          note: not a full proof: 130 of 15710 compare points rest on 20000 random cycles (...)
  PASS  drc          3 of 3 items passed, 2322 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  record       16 of 16 items passed, 0 s
  figures: ... power_mw=57.555 period_ns=8.333 setup_slack_ns=1.3697 hold_slack_ns=0.034962 ...
  SIGNOFF PASS pirita_demod: 30 passed; not applicable: lock, frozen, levels, faults

  release21_140 (signoff/pirita_demod_140.toml --release)
  PASS  record       16 of 16 items passed, 0 s
  figures: ... power_mw=67.053 period_ns=7.142 setup_slack_ns=0.17869 hold_slack_ns=0.034962 ...
  SIGNOFF PASS pirita_demod_140: 30 passed; not applicable: lock, frozen, levels, faults

Lock, frozen, levels and faults were not applicable: there is no lock in a
clone, and nothing is frozen, hardened or planted in the base.
As releases of over 10,000 cells they left out the kit's extra DRC rules,
which run ``release21_clean`` ran and passed.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of commit bc1f576, whose flow and checks equal
the release's, with an empty ``HOME``, passed 11 of 11 steps in 27.6
minutes, beside two ECO sign-off runs: the model tests, the ECO logic tests
and the ECO check cases, the function checks, the testbench at two workers,
the flow through placement with its checks and equivalence, the floorplan
check's bad case, the own checks (9 of 9), their bad cases, and
``--early`` at both grades.

A second run on a fresh clone of the records commit 17d3bc2 passed the same
11 steps in 19.3 minutes.
