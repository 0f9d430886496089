Release 3.0: runs release30_v1, release30 and release30_drc
============================================================

Release 3.0 is the new base of ``pirita_demod``: release 2.2's function in
the RTL, 46 clock gates, and a layout in release 1.0's outline, pins and
macro places, signed off at both grades on the one layout.

.. image:: release30.png
   :width: 600

Run release30_v1
----------------

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in a fresh clone of
commit 28feb24 with an empty build folder rebuilt every stage (layout
``6_final.def`` sha256 ``4ff659f07e853876``, byte for byte that of run
``gates_power``) and gave SIGNOFF PASS for both grades with the release
bars, 32 checks passed each, the power goals and the record check among
them:

::

  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       5 of 5 items passed, 102 s
  PASS  record       16 of 16 items passed, 0 s
  figures: ... power_mw=46.107 period_ns=8.333 setup_slack_ns=1.4738 hold_slack_ns=0.033655 ...
  SIGNOFF PASS pirita_demod: 32 passed; not applicable: frozen, levels
  figures: ... power_mw=53.739 period_ns=7.142 setup_slack_ns=0.28277 hold_slack_ns=0.033655 ...
  SIGNOFF PASS pirita_demod_140: 32 passed; not applicable: frozen, levels

The own checks then passed 8 of 9.
``check-views`` failed: the port slacks that the hand-off SDCs give at the
slow corner differed from the project SDCs' by 1.17 to 2.31 ps, beyond the
check's 1 ps, in 80 of 160 figures (the fast corner agreed within 0.09 ps):

::

  func        slow   clock  apb    input   setup      6.5308     6.5285    -2.31  FAIL
  160 figures compared, 80 beyond 1.0 ps
  PORT SLACK FAIL

The hand-off SDCs count each port budget from the clock arrival at the
register nearest the mean arrival, which the router's timer picked when it
wrote them, while the check, like the sign-off, times with OpenSTA.
The two timers read the arrivals 0.4 ps apart on this layout's tree, and
OpenSTA took ``u_branch.llr_first[1]`` of worker 1 where the router's timer
took ``u_channel.raw[0][9]``, 1.2 ps apart for ``clk`` and 2.3 ps for
``apb_clk``.
On run ``downsize``'s layout the two timers had picked the same registers.
Commit d5a9227 writes the hand-off SDCs in OpenSTA on the final netlist and
its SPEF; on the same layout ``make check-views`` then gave 0 of 160
figures beyond 1 ps and VIEWS PASS, and the views of ``views/`` were
written again.

Run release30
-------------

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in a fresh clone of
commit 21bf2c6, the release commit, rebuilt the same layout (sha256
``4ff659f07e853876``) and views, whose text views equal those committed,
and gave SIGNOFF PASS for both grades with the same figures as run
``release30_v1``; the own checks passed 9 of 9, in 58.5 minutes in all:

::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS pirita_demod: 32 passed; not applicable: frozen, levels
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS pirita_demod_140: 32 passed; not applicable: frozen, levels
  sign-off: 2 of 2 configurations SIGNOFF PASS
  PASS  check-views  343 s
  9 passed, 0 failed

=============================  ===================  ===================
Figure                         120 MHz              140 MHz
=============================  ===================  ===================
power on the workload (goal)   46.107 mW (51.8)     53.739 mW (60.3)
in the clock tree              6.599 mW             7.683 mW
setup WNS, slow corner         +1.474 ns            +0.283 ns
hold WNS, fast corner          +0.034 ns            +0.034 ns
static IR drop, VDD / VSS      0.134% / 0.128%      0.156% / 0.149%
cell area                      615,243 um2          same layout
wire length                    1,850,205 um         same layout
=============================  ===================  ===================

The 140 MHz grade's worst setup path is worker 1's SRAM read into its read
register on the late branch, and its worst hold path the packer's
``wr_data`` into a worker SRAM's data input.
The power check's figures equal run ``gates_power``'s, whose layout this
is.

Run release30_drc
-----------------

A release of over 10,000 cells leaves out the kit's extra DRC rules.
``signoff run signoff/pirita_demod.toml --only drc`` on the same layout,
without ``--release``, ran them:

::

  PASS  drc          3 of 3 items passed, 3381 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
          note: density was not checked

ECO trials on the new base
--------------------------

``make eco-trials THREADS=8`` built both trials on this layout, after the
ECO flow was mended for it (commits 57aef46 and b7bbcbe).
The functional trial ``decision511`` takes 12 spares in clusters c32, c33
and c43 and a spare antenna diode, taps ``clknet_leaf_84_clk`` (3 to 4
loads) and a core reset net (7 to 8 loads), and joins chain 3 (589 to
590 flops) with hold in shift of +0.163 ns on its hop; only Metal1 to
Metal3 change, and the worst slacks of both grades stay as in the base.
It passed its own checks 8 of 8 on its layout (``make eco-own-checks``).
The netlist trial ``adin_hold`` takes one spare delay cell (c4) ahead of
worker 0's SRAM data input 55, whose path then holds +0.447 ns at the fast
corner.

The ECO checks of ``make eco-signoff`` ran once for each trial's layout in
its 120 MHz configuration, and the timing checks (corners, parasitics,
slack, clocks, electrical, SDC, constraints, exceptions) again in its
140 MHz configuration (runs ``eco30_dec511``, ``eco30_dec511_140``,
``eco30_adin`` and ``eco30_adin_140``), since the layout checks do not
depend on the grade.
Both trials passed every timing check at both grades, with the base's
worst slacks (+1.474 / +0.283 ns setup, +0.034 ns hold), and ``frozen``,
``equiv``, ``rtl``, ``structure``, ``crossings``, ``placement``,
``antenna`` and ``lvs``.
``adin_hold`` also passed ``routing`` and ``drc``, 18 checks in all.
``decision511`` failed ``routing`` and ``drc`` at one place:

::

  FAIL  routing      5 of 6 items passed, 2462 s
          fail rules/Metal_Spacing/Metal1: 2 in .../routing/violations.txt: _03478_ at 1065.080 1053.452 um, _03478_ at 1065.080 1053.480 um
  FAIL  drc          3 of 4 items passed, 3906 s
          fail rule/M1.b: 1 of '5.16. M1.b: Min. Metal1 space or notch: 0.18μm.' at (1065.20, 1053.45) in pirita_demod
  SIGNOFF FAIL pirita_demod_eco-decision511 (not signed off): 16 passed; failed: routing, drc; ...

That is the driver pin of net ``_03478_``, where the ECO route left out a
router via that stood beside the net's held via, too near for cut spacing
(``doc/eco.rst``, Running an ECO): the via's Metal1 landing stays and
leaves a notch against the held via's Metal1.
The ECO flow's own check in its scratch layout did not see it.
The trial stays open with this defect; the mend is to leave out the
landing with the via, or to route that pin again elsewhere, and run the
trial again.

Power before and after
----------------------

``make power-breakdown`` on run ``release30_v1``'s power checks, against
release 2.2's (run ``power_r22``), at 120 MHz by unit:

==============================  ======  ============  ============  ============  ============
Unit                            Change  Release 2.2   After (mW)    Saved (mW)    Expected
                                        (mW)                                      (mW)
==============================  ======  ============  ============  ============  ============
output unit                     1       3.959         0.223         3.736         3.8
framer and packer               2       1.616         0.595         1.021         1.1
NCO and derotator               3       1.544         0.889         0.655         0.8
correlator                      4       0.719         0.111         0.608         0.6
CORDIC and estimator            5       0.732         0.047         0.685         0.7
burst context                   6       0.595         0.005         0.590         0.6
descriptor queue                7       0.702         0.192         0.511         0.5
APB side                        8       1.046         0.347         0.698         0.7
workers 0 to 3                  9       37.811        34.875        2.936         1.6
network logic                   \-      2.785         2.880         \-0.095        \-
banks                           \-      4.491         4.484         0.007         \-
burst control                   \-      0.482         0.562         \-0.080        \-
clock tree above units          \-      1.051         0.837         0.214         \-
core reset, decap and the rest  \-      0.063         0.060         0.003         \-
total                                   57.596        46.107        11.488        10.3
==============================  ======  ============  ============  ============  ============

By kind at 120 MHz:

========================  ================  ============  ============
Kind                      Release 2.2 (mW)  After (mW)    Saved (mW)
========================  ================  ============  ============
SRAM                      18.010            18.009        0.001
clock tree and gates      9.889             6.599         3.290
register clock pins       18.259            10.079        8.180
register data             4.971             5.013         \-0.042
combinational             6.409             6.349         0.060
leakage                   0.058             0.058         \-0.000
total                     57.596            46.107        11.488
========================  ================  ============  ============

By kind at 140 MHz (release 2.2's check of run ``no_preamble_140``):

========================  ================  ============  ============
Kind                      Release 2.2 (mW)  After (mW)    Saved (mW)
========================  ================  ============  ============
SRAM                      21.004            21.003        0.001
clock tree and gates      11.507            7.683         3.824
register clock pins       21.255            11.740        9.516
register data             5.799             5.848         \-0.049
combinational             7.477             7.407         0.070
leakage                   0.058             0.058         \-0.000
total                     67.100            53.739        13.361
========================  ================  ============  ============

The cut is 20.0% at 120 MHz and 19.9% at 140 MHz, against the 10% asked.
Almost all of it is register clock pins and clock tree: the SRAMs draw what
they drew, since every access of the schedule is used, and register data
and logic moved by under 0.1 mW.

Left out
--------

Glitch power is left out, because the activity comes from a simulation
without cell delays.
Metal density, crosstalk and the inside of the SRAMs were not checked.
Line coverage fell from 99.6% to 99.4% and branch coverage from 99.0% to
97.1%: the else branch of a load condition behind a gate that opens only
for that load (the CORDIC, queue, lanes, status word, packer flush and
worker edges) can't be reached, and the derotator's saturation, which
garbage between samples used to reach, is not reached by the valid samples
of the cases.
