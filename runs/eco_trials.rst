ECO trials on the spare base
============================

Two trial changes went through the metal-only ECO flow on the base of run
``spares`` (6_final.def sha256 ``36118ada17d80552``) before release 2.1,
each on a scratch copy under ``build/eco/`` that is not part of the design.
Their inputs are in ``tests/cases/eco_trials/``, and ``make eco-trials``
runs both; ``make eco-signoff ECO=name`` signs each off at both grades.
The flow ran on four threads (``THREADS=4``).

==================  ===============================================  ==========================================
Trial               Change                                           Shows
==================  ===============================================  ==========================================
``status_bit23``    bit 23 of the status word, 0 until now, set      the patch cut, a spare flop, taps on a
                    from a new register that takes ``output_busy``   clock leaf and a reset net, the 140 MHz
                    when a burst starts (``status_bit23.patch``)     grade's worst path before and after
``adin_hold``       worker 0's SRAM ``A_DIN[55]``, the worst hold    fast-corner hold mended with spares only
                    end of the base, re-driven through a spare
                    ``dlygate4sd3_1`` (``adin_hold.insert``)
==================  ===============================================  ==========================================

Functional trial
----------------

The changed RTL adds one register to burst control
(``u_ctrl.output_waited``), taken with the other burst context fields, and
routes it to bit 23 of ``pkt_status``.
Resynthesis with the release's script and the patch step paired every
register by name and found one changed and one added:

::

  proofs        45891 solver calls, 659 undecided (taken as not equal), 24610 new nets equal to base nets
  mapping check passed (exhaustive)
  u_output.status[23]$_DFFE_PP0P_   changed  next_state
  u_ctrl.output_waited$_DFFE_PP0P_  added    new spare flop
  spare_c49_mux2_1_0    mux2_1    gate  c49      89.4
  spare_c45_mux2_1_0    mux2_1    gate  c45      43.7
  spare_c49_sdfrbp_1_1  sdfrbp_1  flop  c49      96.3
  renamed: spare_c49_sdfrbp_1_1 -> u_ctrl.output_waited$_DFFE_PP0P_

The patch is three cells: the new flop, the mux of its load enable, and
the mux of the status register's next state, because the status register
``u_output.status[23]`` is kept in the base (synthesis keeps every register)
and everything behind it, the output unit's word multiplexer included, is
equal to the base's.
The cut used six equal nets: the burst-start enable (9 equal base nets),
``pkt_start`` (8), the core reset (1,059), ``clk`` (361), ``u_output.busy``
and ``u_output.status[23]``; each patch input tapped the nearest equal net
with a free load.
The old next-state gate of ``status[23]`` was left unloaded, and its two
inputs moved to cluster c33's tie-low net.
The used flop is on no scan chain, so it is unscanned.

=======================  ============  ===========
Tapped or released net   Loads before  Loads after
=======================  ============  ===========
``clknet_leaf_201_clk``  7             8
``net4983`` (reset)      7             8
``net3042``              6             7
``u_output.busy``        3             4
``net1380``              5             5
``u_output.status[23]``  3             3
=======================  ============  ===========

The route step cut 12 pins off their nets, routed the two tie-low nets
that spares left (c45 and c49) again whole, and routed the new pieces in
two passes: the first left an antenna on the clock tap, which the second
mended with cluster c49's spare diode (``spare_c49_antennanp_0``).

::

  CHECK placement    PASS  142546 cells, 1 renamed
  CHECK pins         PASS  16 pins moved, 13 nets touched
  CHECK held         PASS  170 statements removed, 323 added
  CHECK connected    PASS  13 nets
  LAYER 8/0 Metal1             changed       0.4584 um2  allowed
  LAYER 10/0 Metal2            changed      99.3808 um2  allowed
  LAYER 19/0 Via1              changed       0.9918 um2  allowed
  LAYER 29/0 Via2              changed       3.5435 um2  allowed
  LAYER 30/0 Metal3            changed     214.2170 um2  allowed
  GDS COMPARE PASS

====================================  ===============  ===============
Figure (ECO report, hand-off RC)      Base             Functional ECO
====================================  ===============  ===============
``out_tready`` setup, 140 MHz, slow   +0.179 ns        +0.179 ns
``out_tready`` setup, 120 MHz, slow   +1.370 ns        +1.370 ns
worst setup, 140 MHz, slow            +0.179 ns        +0.179 ns
worst hold, fast                      +0.035 ns        +0.035 ns
patched paths, setup 140 MHz, slow    \-               +2.388 ns at least
patched paths, hold fast              \-               +0.325 ns at least
====================================  ===============  ===============

Timing trial
------------

The patch step put the nearest free ``dlygate4sd3_1`` (cluster c4, 92 um
from the pin) between ``A_DIN[55]`` and its net, whose one load it takes
over; nothing else changed.

====================================  ===============  ===============
Figure (ECO report, hand-off RC)      Base             Timing ECO
====================================  ===============  ===============
``A_DIN[55]`` hold, fast              +0.035 ns        +0.280 ns
``A_DIN[55]`` setup, 140 MHz, slow    \-               +3.411 ns
worst hold, fast                      +0.035 ns        +0.053 ns
worst setup, 140 MHz, slow            +0.179 ns        +0.179 ns
====================================  ===============  ===============

The worst hold end is now worker 1's ``A_DIN[61]`` (+0.053 ns).
Only Metal1, Via1, Metal2, Via2 and Metal3 changed (the two GDS differ by
32.5 um2 on Metal2 and 11.4 um2 on Metal3).

Sign-off
--------

Each trial's layout was signed off with ``make eco-signoff`` at both grades
(``signoff/pirita_demod_eco.toml`` and ``pirita_demod_140_eco.toml`` with
``-D eco=name``; out folders ``build/signoff/NAME_CONFIG``), with the 18
checks of ``ECO_CHECKS``.

::

  SIGNOFF PARTIAL pirita_demod_eco-adin_hold (not signed off): 18 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, macros, grid, power, ir, rebuilt, levels, goals, faults, record
  SIGNOFF PARTIAL pirita_demod_140_eco-adin_hold (not signed off): 18 passed; not run: ...
  PASS  frozen       12 of 12 items passed     (base_layers, pins, pin_order, outline: 0 changes; Via3 to TopMetal2: 0 changes)
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3 drc_violations=0
  figures: period_ns=7.142 setup_slack_ns=0.17869 hold_slack_ns=0.052729

The timing trial's runs read constraints that still carried
``set_max_fanout 7``; with the final constraints ``electrical``, ``sdc``
and ``slack`` ran again at both grades and passed (out folders
``build/signoff/adin_hold_final_*``).

The functional trial first failed ``electrical`` at both grades:

::

  FAIL  electrical   13 of 19 items passed
        fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_leaf_201_clk/X 8 (at most 7), rebuffer4991/X 8 (at most 7)

The two taps had taken a clock leaf and a reset net to eight loads, the
Liberty's limit, which the constraints then capped at seven for every
layout.
The cap moved into the layout's own copy of the constraints (the
floorplan document, Free loads), which rebuilt the same base byte for byte,
and the run was repeated.
With the final constraints 16 of the 18 checks passed at each grade,
``frozen``, ``equiv``, ``rtl``, ``electrical``, ``clocks``, ``slack``,
``antenna`` and ``lvs`` among them:

::

  PASS  electrical   19 of 19 items passed
  PASS  equiv        6 of 6 items passed
  PASS  frozen       12 of 12 items passed
  PASS  rtl          7 of 7 items passed
  PASS  lvs          11 of 11 items passed

``routing`` and ``drc`` were stopped when the machine ran short of memory
beside the release's sign-off, and ran again on their own
(``build/signoff/status_bit23_layout_*``).
Both passed at each grade, so each configuration passed all 18 checks
across its two runs.

The checks left out of both trials' runs, and why:

* ``lock``, ``design``, ``bench``, ``coverage``, ``mutants`` and
  ``gatesim``: the functional trial changes the status word, which the
  locked testbench and the model check, so the bench can't pass on it; the
  timing trial leaves the RTL and the netlist's function as in the base,
  whose runs passed them.
* ``power`` and ``ir``: the patches add one to three cells to 38,592.
* ``rebuilt``: no hand-off views were written for the trials.
* ``record``: trial runs are not recorded.
* ``size``, ``macros``, ``grid``, ``levels``, ``goals`` and ``faults``:
  unchanged by a metal-only change, which ``frozen`` confirms.

Decision
--------

The cluster mix, the grid and the fanout headroom stand.
One thing changed before the release: the cap of seven loads left the
constraint files, which the sign-off and the hand-off views read, for the
layout's own copy, since an ECO's tap takes a net to eight.
The functional trial needed three cells from two clusters within 96 um of
their connections, and each tap found an equal net with a free load; the
clock leaf and the reset net reached eight loads, the limit, and no net more.
The timing trial found a delay cell 92 um from the SRAM pin and gained
0.245 ns of hold.
The router took two passes of 4 and 5 minutes for the functional trial, and
its first attempts on a cluster's tie-low net failed until the net was
routed again whole: the tie-low wiring runs from pin to pin and lies over
the pins that a spare gives up.
The ECO flow's limits are listed in the ECO document; the mending of an
antenna by a layer change has not been exercised.

Layout checks of the functional trial
-------------------------------------

::

  pirita_demod_eco-status_bit23 (--only routing,drc)
  PASS  routing      6 of 6 items passed, 2775 s
  PASS  drc          3 of 3 items passed, 4026 s
  SIGNOFF PARTIAL pirita_demod_eco-status_bit23 (not signed off): 2 passed; not run: ...

  pirita_demod_140_eco-status_bit23 (--only routing,drc)
  PASS  routing      6 of 6 items passed, 1584 s
  PASS  drc          3 of 3 items passed, 2568 s
  SIGNOFF PARTIAL pirita_demod_140_eco-status_bit23 (not signed off): 2 passed; not run: ...

Trials on release 2.2's flow
----------------------------

``make eco-trials THREADS=4`` ran both trials again with the flow of release
2.2 (commit c12df23's ECO scripts): both routed and passed their layout
checks and GDS comparisons.
The functional trial's new flop is now stitched into chain 6, between
``u_output.lane[0][0]`` and ``u_output.lane[0][8]``, with hold in shift at the fast
corner of +0.186 ns into its scan input and +0.257 ns out of it; the timing
trial adds no flop.
The sign-off of the trials was not run again.

Trials on release 3.0's base after the notch fix
------------------------------------------------

On release 3.0's base the functional trial failed ``routing`` and ``drc``
at one Metal1 notch on the driver pin of net ``_03478_``
(``runs/release30.rst``).
The ECO route had left out a router via that stood beside the net's held
via, too near for cut spacing, but kept the via's Metal1 landing, which
left the notch against the held via's Metal1.
The route now removes the landing (the router's wire and patches on the
via's lower metal) with the via, and keeps the via where the landing also
reaches another pin or another new piece, so that the cut spacing
violation stops the ECO instead.
The route's own layout check now measures spaces and notches around every
added or removed shape on Metal1 to Metal3 and fails on the two new bad
cases (``make eco-cases``: a notch and a short).

``make eco-trials THREADS=8`` rebuilt release 3.0's layout from commit
21bf2c6 (``make eco-base-build``, ``6_final.def`` sha256
4ff659f07e853876, byte for byte the release's) and ran both trials on it
with that commit's RTL.
The functional trial took twelve spares from clusters c32, c33
and c43, and the splice log shows the via and its landing left out
together:

::

  vias left out on or beside a held via: 1
  left out on _03478_: Metal1 ( 1065120 1053360 ) Via1_XY
  left out on _03478_: Metal1 ( 1065120 1053360 ) RECT ( 20 105 145 160 )
  left out on _03478_: Metal1 ( 1065060 1053360 ) ( 1065120 1053360 )

Both layouts passed the route's check and the GDS comparison (only Metal1,
Via1, Metal2, Via2 and Metal3 changed), and the new flop's scan hop holds
+0.163 ns in shift at the fast corner.

Each trial then ran the 18 ECO checks in its 120 MHz configuration (runs
``eco30c_dec`` and ``eco30c_adin``, out folders
``build/signoff/eco30c_NAME_pirita_demod_eco``) and the grade's timing
checks with ``frozen``, ``equiv``, ``rtl``, ``structure`` and
``crossings`` in its 140 MHz configuration (runs ``eco30c_dec_140``
and ``eco30c_adin_140``).
The layout checks (``placement``, ``routing``, ``antenna``, ``drc``,
``lvs``) were not repeated at 140 MHz, because both grades share the one
layout.

::

  pirita_demod_eco-decision511 (run eco30c_dec)
  PASS  routing      6 of 6 items passed, 2704 s
  PASS  drc          3 of 3 items passed, 4576 s
  figures: period_ns=8.333 setup_slack_ns=1.4737 hold_slack_ns=0.033655 timed_endpoints=29113
  SIGNOFF PARTIAL pirita_demod_eco-decision511 (not signed off): 18 passed; not run: ...

  pirita_demod_140_eco-decision511 (run eco30c_dec_140)
  figures: period_ns=7.142 setup_slack_ns=0.28275 hold_slack_ns=0.033655 timed_endpoints=29113
  SIGNOFF PARTIAL pirita_demod_140_eco-decision511 (not signed off): 13 passed; not run: ...

The functional trial now passes all 18 ECO checks at 120 MHz, ``routing``
and ``drc`` among them, with 43 nets routed again and one spare flop
renamed (``frozen``: no other cell added, removed, resized or moved), and
its 13 checks at 140 MHz.
The netlist trial passes its 18 and 13 checks as well:

::

  pirita_demod_eco-adin_hold (run eco30c_adin)
  PASS  routing      6 of 6 items passed, 2869 s
  PASS  drc          3 of 3 items passed, 4486 s
  figures: period_ns=8.333 setup_slack_ns=1.4738 hold_slack_ns=0.033655 timed_endpoints=29107
  SIGNOFF PARTIAL pirita_demod_eco-adin_hold (not signed off): 18 passed; not run: ...

  pirita_demod_140_eco-adin_hold (run eco30c_adin_140)
  figures: period_ns=7.142 setup_slack_ns=0.28277 hold_slack_ns=0.033655 timed_endpoints=29107
  SIGNOFF PARTIAL pirita_demod_140_eco-adin_hold (not signed off): 13 passed; not run: ...

Both trials therefore pass every ECO check that was run, at both grades, on
release 3.0's base; the functional trial is no longer open.
The own checks of the trials' layouts (``make eco-own-checks``) were not
run again on this base.
