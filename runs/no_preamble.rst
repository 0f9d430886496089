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
