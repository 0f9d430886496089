ECO no_preamble: release 2.2's layout
=====================================

Release 2.2 sets status bit 23, ``no_preamble``, as a metal-only ECO on
release 2.1's routed database.
``make eco-no-preamble THREADS=8`` checked the base against release 2.1's
DEF checksum (``36118ada17d805529c1716c2d675a85aff1db00536951b1cdac01a634f7076d5``),
patched copies of the RTL, testbench and cases, resynthesized the RTL
(31,152 cells), and built the patch, the route and the report in
``build/eco/no_preamble``.
The layout is ``6_eco.def`` sha256 ``1cc8629d869e4ec5``, and it served the
sign-off runs ``no_preamble`` and ``no_preamble_140`` below.

.. image:: no_preamble.png
   :width: 600

The picture shows the ECO's layout with the spare clusters in red and the
24 spares that the change uses in green.

Patch
-----

The patch step paired the registers of the new netlist with the base's by
name: ``u_output.status[23]`` changed its next state, and five registers
were added.
It proved 24,703 new nets equal to base nets with 46,030 solver calls (654
undecided, counted as not equal), and the mapped patch matched the patch.

::

  u_output.status[23]$_DFFE_PP0P_                  changed  next_state
  u_ctrl.no_preamble$_DFFE_PP0P_                   added    new spare flop
  u_frontend.u_context.no_preamble[0]$_DFFE_PP0P_  added    new spare flop
  u_frontend.u_context.no_preamble[1]$_DFFE_PP0P_  added    new spare flop
  u_frontend.u_estimator.no_preamble$_DFFE_PP0P_   added    new spare flop
  u_frontend.u_estimator.ca_weak$_DFFE_PP0P_       added    new spare flop

The patch holds 24 spare cells in clusters c23, c30, c31, c32, c33, c45 and
c49: five ``sdfrbp_1``, 17 gates (three ``inv_2``, ``mux2_1``, ``nand2_1``
and ``nand3_1`` each, two ``nor2_1``, one ``nor3_1``, ``a21oi_1`` and
``o21ai_1``), one ``buf_4`` for an input with two new loads and one
``dlygate4sd3_1`` on a scan hop.
Each cell lies 11 to 183 um from the centroid of its connections.
Two assignments took the next cluster because the nearest had run out of
the kind: the estimator's ``no_preamble`` flop went to c33 (195.5 um from
its target) after c32's two flops were taken, and the tap buffer to c30
after c31's two ``buf_4`` were taken.
Clusters c24 and c44 gave up no spare, because their tie-low nets reach
Metal4.

Clock, reset and scan
---------------------

The clock and reset taps were proved again with ``scan_en`` and
``test_mode`` free: 361 of the 361 clock nets equal to ``clk`` with scan
held stay equal in every mode, and 1,057 of the 1,059 reset nets, the two
left out being the reset synchronizer's ``stage2`` and ``net7368``, a
buffer of it that feeds a scan input, both ahead of the ``test_mode``
bypass.
Each new flop taps its own clock leaf and reset net once:

=======================================  =======================  ===========  =====
Register                                 Clock leaf               Reset net    Chain
=======================================  =======================  ===========  =====
``u_ctrl.no_preamble``                   ``clknet_leaf_200_clk``  ``net4983``  4
``u_frontend.u_context.no_preamble[0]``  ``clknet_leaf_274_clk``  ``net5164``  3
``u_frontend.u_context.no_preamble[1]``  ``clknet_leaf_259_clk``  ``net5232``  0
``u_frontend.u_estimator.no_preamble``   ``clknet_leaf_246_clk``  ``net5250``  6
``u_frontend.u_estimator.ca_weak``       ``clknet_leaf_109_clk``  ``net8189``  2
=======================================  =======================  ===========  =====

Every tapped net went from at most seven loads to at most eight.
The five flops went to the four chains of 588 first and the fifth to chain
3, so the chains hold 589 flops each, except chain 3 with 590 (release 2.1:
588 on chains 0, 2, 4 and 6, 589 on the others).
The hops lie between two ``clk`` flops, never at a chain's end or ahead of
a lockup latch.
Their added scan wire is 7.6 um for the estimator's two flops, 78.5 um
(chain 3), 332.6 um (chain 4) and 1,369 um for the context's second copy
on chain 0, which passes nowhere near the front end.

The first build of this patch missed hold in shift at the fast corner on
one hop, from ``ca_weak`` into worker 3's ``raw[0][10]``, by 23 ps, and
``scripts/eco/hop_hold.py`` failed the run.
``NO_PREAMBLE_SCAN_DELAY`` then put a spare ``dlygate4sd3_1`` ahead of that
flop's ``SCD``, and the hop reads +0.223 ns:

::

  HOP u_frontend.u_estimator.ca_weak$_DFFE_PP0P_/SCD  hold 0.303 ns  chain 2  PASS
  HOP g_worker[3].u_worker.u_channel.raw[0][10]$_DFF_PP0_/SCD  hold 0.223 ns  chain 2  PASS
  HOP u_frontend.u_context.no_preamble[1]$_DFFE_PP0P_/SCD  hold 0.455 ns  chain 0  PASS
  HOP g_worker[3].u_worker.u_sequencer.words[3]$_DFFE_PP0P_/SCD  hold 0.102 ns  chain 0  PASS
  HOP u_frontend.u_estimator.no_preamble$_DFFE_PP0P_/SCD  hold 0.248 ns  chain 6  PASS
  HOP u_output.lane[1][26]$_DFFE_PP0P_/SCD  hold 0.233 ns  chain 6  PASS
  HOP u_ctrl.no_preamble$_DFFE_PP0P_/SCD  hold 0.372 ns  chain 4  PASS
  HOP g_worker[3].u_worker.g_backward_out.code_backward[18]$_DFFE_PP0P_/SCD  hold 0.090 ns  chain 4  PASS
  HOP u_frontend.u_context.no_preamble[0]$_DFFE_PP0P_/SCD  hold 0.297 ns  chain 3  PASS
  HOP u_apb.u_status_sender.held[50]$_DFFE_PP_/SCD  hold 0.231 ns  chain 3  PASS

Route
-----

The first route joined every touched base net at its nearest held pin, as
the trials had, and the router left 38 violations (shorts and spacing on
Metal1 and Metal2) at those joins, where the held wiring of dense cells
left no clean way on.
Touched nets whose wiring lies on Metal1 to Metal3 were then laid again
whole, which left 9 violations, all on nets that reach Metal4 (two clock
leaves, ``net5983`` and ``x[15]``); joining those nets at another pin took
them to 5 and then 3 over two more attempts, never to 0.
The last build preferred taps on Metal1-to-Metal3 nets (a clock leaf and
``_04696_`` in place of ``net5983``) and routed clean after one repeat, on
``x[15]``, whose only equal net reaches Metal5.
66 nets were routed: 39 laid again whole (seven tie-low nets among them),
24 new, and three joined at held pins.

::

  CHECK placement    PASS  142546 cells, 5 renamed
  CHECK pins         PASS  97 pins moved, 66 nets touched
  CHECK held         PASS  1090 statements removed, 1826 added
  CHECK connected    PASS  66 nets

The GDS differs from release 2.1's on five layers only:

::

  LAYER 8/0 Metal1             changed       1.6735 um2  allowed
  LAYER 10/0 Metal2            changed     803.2575 um2  allowed
  LAYER 19/0 Via1              changed       4.3425 um2  allowed
  LAYER 29/0 Via2              changed      21.7379 um2  allowed
  LAYER 30/0 Metal3            changed    1713.6530 um2  allowed
  GDS COMPARE PASS

Timing
------

The ECO's own timing (the views' extraction, one corner a session) before
and after the change:

=============  ======  ====================  ====================
Grade          Corner  Setup WNS (ns)        Hold WNS (ns)
=============  ======  ====================  ====================
120 MHz        slow    +1.370 / +1.377       +0.218 / +0.218
140 MHz        slow    +0.179 / +0.186       +0.218 / +0.218
scan shift     slow    +2.893 / +2.893       +0.218 / +0.218
120 MHz        fast    +2.213 / +2.213       +0.035 / +0.035
140 MHz        fast    +1.022 / +1.022       +0.035 / +0.035
scan shift     fast    +7.303 / +7.303       +0.035 / +0.035
=============  ======  ====================  ====================

The 140 MHz grade's worst path still starts at ``out_tready`` (to
``u_output.short_count[15]``); it gained 7 ps where a rebuilt net near it
changed.
The worst setup path through any patched cell at 140 MHz has +1.921 ns
(``ctx_buffer`` through the context mux into ``u_ctrl.no_preamble``).

Sign-off
--------

``signoff run --record`` on ``pirita_demod_no_preamble`` (run
``no_preamble``) and ``pirita_demod_140_no_preamble`` (run
``no_preamble_140``) passed 30 checks each and failed ``power`` and ``ir``,
because the configuration named the power workload ``test=workload`` while
the ECO's bench names its runs ``case_folder=cases,test=workload`` (the
``+case_folder`` plusarg comes first).
With the configuration naming the run so, ``--only power,ir --record``
passed both at each grade.
``levels`` is not applicable (no hardened block), and ``record`` is written,
not compared, in a recording run.

::

  PASS  frozen       12 of 12 items passed, 568 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       2 of 2 items passed, 82 s
  PASS  mutants      2 of 2 items passed
          note: all: 90.0% by the design's own bench alone, which is what binds at a release
  PASS  rtl          7 of 7 items passed, 1539 s
          note: not a full proof: 134 of 15725 compare points rest on 20000 random cycles
  PASS  drc          3 of 3 items passed, 3214 s
  PASS  power        4 of 4 items passed, 202 s
  PASS  ir           2 of 2 items passed, 665 s

==================================  ==================  ==================
Figure                              ``no_preamble``     ``no_preamble_140``
==================================  ==================  ==================
setup WNS, slow corner              +1.377 ns           +0.186 ns
hold WNS, fast corner               +0.035 ns           +0.035 ns
cells added / removed               5 / 5 (renamed)     same layout
cells resized / moved               0 / 0               same layout
nets routed again (frozen check)    66                  same layout
synthesized cells (new netlist)     31,144              same netlist
wire length                         1,803,363 um        same layout
power on the workload               57.6 mW             67.1 mW
static IR drop, worst rail          0.139%              0.163%
coverage, lines / branches          99.6% / 99.0%       same bench
mutants, all / control              90.0% / 85%         same bench
DRC markers                         0                   0
==================================  ==================  ==================

Release 2.1's figures on the same checks were +1.370 / +0.179 ns of setup,
+0.035 ns of hold, 31,023 synthesized cells, 1,793,733 um of wire, 57.6 /
67.1 mW and 86.7% of mutants (run ``spares``).
The mutant draw of the patched RTL left three survivors of 30 (the frozen
design's ``worker_sequencer``, ``handshake_receiver`` and ``sync_2ff``
ones) and three of 20 in control logic (release 2.1's three); the one
mutant drawn in the new logic, ``ca_weak`` never reset, was proved
equivalent and redrawn.
Both planted faults, the threshold at 2^12 and the flag on either weak
half, fail the bench.

The ECO's own checks (``make eco-own-checks ECO=no_preamble``) passed 7 of
7: scan shift through all eight chains, the floorplan check with the chain
lengths of the ECO's report, the final netlist proved against the patched
RTL, the views timed alone, the outline against release 1.0, the spare list
(24 taken, 5 renamed) and the fanout with the 35 tapped nets at the loads
that the change list gives, 8 at most.

Not checked
-----------

The release commit's own checks of the ECO left out the four-state reset
check, which ``make xcheck`` runs on the frozen RTL only.
``make eco-xcheck ECO=no_preamble``, added after the release, runs it on
the patched RTL, and it passed: 3,070 ``clk`` and 1,274 ``apb_clk`` cycles,
17 output words and two APB reads checked, no unknown output.
No test distinguishes one flag copy per burst in flight from a single copy,
because the flag is taken when decoding starts.
