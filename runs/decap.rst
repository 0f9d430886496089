Decap before detailed routing
=============================

The block had no decoupling capacitance: ``FILL_CELLS`` held the fill cells
alone, and ``DONT_USE_CELLS`` the decap cells, because decap cells were said
to break rule M1.b next to some cells.
No run of this project had shown that.

Cause
-----

``scripts/decap_abutment.py`` places every kit cell beside both decap cells
in both flips (672 pairs) and runs the kit's Metal1 rules on them.
No pair breaks M1.b, and the main deck finds nothing else either.
The kit's cells keep their Metal1 at least 0.105 um from their edges and the
decap cells at least 0.13 um (0.155 um for ``sg13g2_decap_8``), which leaves
0.235 um against the rule's 0.18 um.
The script was seen to fail on pairs pushed into each other by 0.06 to
0.14 um, where the deck marks exactly the two expected pairs:

::

  'M1.b' pair_0 edge-pair: (1.965,0.405;1.965,0.96)|(1.79,0.935;1.79,0.363)
  'M1.b' pair_1 edge-pair: (3.35,0.22;3.35,0.935)|(3.185,0.99;3.185,0.22)
  Violated rules are : {'M1.b'}

Decap as fill after routing, as the stock platform would add it (86,540
``sg13g2_decap_8`` and 5,839 ``sg13g2_decap_4``), also left the kit's Metal1
rules clean on the whole block, since the router draws no Metal1 wires here,
only via pads inside the cell pins.
It was not kept, because the router would not see those cells.

Fix
---

``flow/decap.tcl`` runs before detailed routing.
It fills the rows in front of each SRAM's pin edge (``A_CLK`` and the
``VDD!`` band, 30 um either side), then the rows around every clock buffer
and clock gate, then the narrowest free gaps, until the block holds 2.2 nF,
the charge of a third of one cycle at 56.6 mW, 1.2 V and 120 MHz within a 5%
droop.
``insert_decap`` was not used: it refuses a block that already holds spacer
cells (``DPL-0054``) and filled empty rows far from any logic.
The capacitance per cell comes from ngspice on the kit's cell netlists
(``tests/cases/decap/decap_cap.sp``): 35.5 fF for ``sg13g2_decap_8`` and
17.9 fF for ``sg13g2_decap_4`` at 1.2 V, typical, and 34.3 to 36.5 fF and
17.3 to 18.5 fF over the slow and fast models from 1.08 to 1.32 V.

Report lines
------------

Run ``decap`` is this stage on the layout of run ``handshake_reset``, four
threads, in a build folder of its own:

::

  [INFO FLW-0941] decap: 2201.9 pF in all, against 2200.0 pF aimed at
  PASS  lvs          11 of 11 items passed, 944 s
  PASS  routing      6 of 6 items passed, 1534 s
  PASS  drc          3 of 3 items passed, 2675 s
          note: density was not checked

======================  =========================  =========================
Figure                  ``handshake_reset``        ``decap``
======================  =========================  =========================
decap cells             0                          58,481 + 7,031 (2.20 nF)
setup WNS, func slow    +0.918456 ns               +0.918456 ns
hold WNS, func fast     +0.029381 ns               +0.029381 ns
setup WNS, shift slow   +1.621451 ns               +1.621451 ns
hold WNS, shift fast    +0.029377 ns               +0.029377 ns
router violations       0                          0
kit deck markers        0                          0 (862 rules)
======================  =========================  =========================

The routed wires are the same, and the sign-off's extraction gives the same
net capacitances; the flow's own extraction sees the decap Metal1 under
Metal2 and adds 0.94% of net capacitance.
The layout of run ``closure`` carries the stage at eight threads (2.2013 nF).

Unchecked
---------

Metal density was not checked.
The droop itself was not simulated, so the 2.2 nF target is an estimate.
