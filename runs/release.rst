Release 1.0
===========

Release 1.0 is commit 5b78ac4.
A fresh clone of it, with an empty build folder, ran two sign-offs on one
clean build at eight threads:

* run ``release_clean``: ``make signoff THREADS=8``, which builds synthesis
  to the views, runs ``signoff run signoff/pirita_demod.toml`` and then the
  own checks;
* run ``release``: ``signoff run signoff/pirita_demod.toml --release --out
  build/signoff/release``, started once ``make signoff`` had written the
  views, on the same build.

The clean build gave the layout of run ``closure`` again (6_final.def
sha256 44c2fd42d87ab48c), and every committed text view in ``views/`` was
byte-equal to the one built.
The lock check had no lock to compare in the clone and was not applicable
in both runs; it passed in run ``closure``.

Run ``release``
---------------

::

  PASS  rebuilt      7 of 7 items passed, 2 s
  PASS  size         2 of 2 items passed, 18 s
  PASS  coverage     3 of 3 items passed, 256 s
  PASS  slack        39 of 39 items passed, 292 s
  PASS  mutants      2 of 2 items passed, 903 s
  PASS  rtl          7 of 7 items passed, 1278 s
          note: not a full proof: 133 of 15710 compare points rest on 20000 random cycles (...)
  PASS  lvs          11 of 11 items passed, 1346 s
  PASS  ir           2 of 2 items passed, 1401 s
  PASS  drc          3 of 3 items passed, 1542 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  routing      6 of 6 items passed, 1850 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS pirita_demod: 30 passed; not applicable: lock, frozen, levels, faults

At a release, coverage and mutants count the top-level testbench alone; the
figures were the same as with the unit benches (99.6% and 99.0%, 86.7% and
85%).

Run ``release_clean``
---------------------

``make signoff THREADS=8`` took 53 min 47 s, with the release run beside it
for most of that time:

::

  PASS  rebuilt      7 of 7 items passed
  PASS  drc          3 of 3 items passed, 2881 s
          note: density was not checked
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_burst_cycles=8712 synth_cells=30564 die_area_um2=2.6378e+06 ... power_mw=57.194 period_ns=8.333 setup_slack_ns=0.92026 hold_slack_ns=0.022364
  SIGNOFF PASS pirita_demod: 30 passed; not applicable: lock, frozen, levels, faults
  PASS  scan-sim  42 s
  PASS  xcheck  0 s
  PASS  read-bound  11 s
  PASS  floorplan-check  4 s
  PASS  equiv-final  14 s
  PASS  check-views  112 s
  6 passed, 0 failed

Every figure equalled run ``closure``'s, so the record check found all 16
within 2% of ``signoff.csv``.
This run ran the kit's extra DRC rules too, which the release run leaves
out.

Port budgets of the hand-off SDCs
---------------------------------

The hand-off SDCs give the same port slack as the project's constraints on
the final netlist with its SPEF, within the stated 1 ps
(``make check-views``, 80 figures over both modes and corners, none beyond
1.0 ps), and the port figures that the sign-off prints for run ``closure``
agree with them:

==========================================  ===========  ===================
Sign-off item (run ``closure``)             Sign-off     Project SDC, same
                                                         netlist (ns)
==========================================  ===========  ===================
output_setup/func/slow, ``smp_ready``       1.5905       1.5902
output_setup/func/fast, ``smp_ready``       2.2795       2.2793
output_hold/func/slow, ``apb_pslverr``      0.40688      0.40688
output_hold/func/fast, ``apb_pslverr``      0.13329      0.13329
==========================================  ===========  ===================

The Liberty models with the LEF around an empty top timed every port group
within 15.5 ps of the netlist's figures at both corners, against limits of
15 ps above and 50 ps below (``check-views``, ``VIEWS PASS``).

Continuous integration
----------------------

``.ci/run`` on a fresh clone of commit b2936fa (the release commit with its
records) with an empty ``HOME`` passed 8 of 8 steps in 12 minutes, the
two-worker bench, the own checks through the hand-off views and their bad
cases included.
