Spare cells and free loads in the base
======================================

This record covers the base layout of release 2.1: release 2.0's RTL,
outline, pins and macros, with 53 spare clusters in the base layers and at
most seven loads on every net.
Every run here used eight threads (``THREADS=8``), and both grades were
signed off on the layout with ``--record`` (runs ``r21_120`` and
``r21_140``, out folders ``build/signoff/r21_120`` and ``r21_140``).
The layout's DEF has sha256 ``36118ada17d80552``.

.. image:: spares.png
   :width: 480

The picture shows the final layout's standard cells in grey, the macros in
blue and the spare cells in red, each cluster's centre framed in yellow.

Cluster grid
------------

A first trial put the clusters on a square grid of 200 um and added
clusters at the farthest cell until every cell was within 175 um at
insertion: 67 clusters (39 on the grid), 1,541 cells.
With a square grid the centre of each square lies exactly one pitch from
its four clusters, so reach with margin needs an extra cluster near most
squares that a macro cuts.
Alternate rows shifted by half a pitch bring the open rows within three
quarters of a pitch.
A search over the pitch (200, 220 and 240 um), the row pitch (160 to
200 um) and the offsets, on release 2.0's placement, gave 55 or 56
clusters at best, with 220 x 200 um among the best; the stage uses that
grid and a target of 180 um.
The second trial (52 clusters) left ``scan_out_buffer_6`` at 198.5 um on
the final layout (``make check-spares``), because the port buffers are placed beside their pins
after insertion.
The stage now counts every pin as a cell where its buffer will end up,
which gave the 53rd cluster.

::

  spare clusters: 53 (37 on the 220.0 x 200.0 um grid), 1219 cells
  greatest distance from a logic cell to a cluster at insertion: 179.8 um, target 180.0 um
  CHECK reach   PASS  37371 logic cells, farthest 180.7 um (hold7832, cluster c37), limit 200 um, 53 cluster centres
  CHECK fanout_data         PASS  33544 nets, largest 7 loads on _00402_
  CHECK fanout_clock_leaf   PASS  730 nets, largest 7 loads on clknet_leaf_0__00334_

Fanout headroom
---------------

``set_max_fanout 7`` in the layout's copy of the constraints made synthesis
and every repair keep a free load (first in the three constraint files
themselves, until the functional ECO trial failed the sign-off's fanout
check at eight loads; see ``eco_trials.rst``); the tree builder's leaves take seven sinks
(``CTS_CLUSTER_SIZE``), and the worker read branch gained two middle
buffers, since its trunk would otherwise drive ten leaves.
The fanout report fails on release 2.0's layout with 798 data, 169 reset,
360 scan-enable, 229 clock-leaf and 4 clock-tree nets of eight loads; on
this one it passes.
The delay cells of the read branch went to two for every worker.

Sign-off
--------

::

  SIGNOFF PASS pirita_demod: 30 passed; not applicable: frozen, levels, faults, record
  figures: synth_cells=31023 power_mw=57.555 period_ns=8.333 setup_slack_ns=1.3697 hold_slack_ns=0.034962
  SIGNOFF PASS pirita_demod_140: 30 passed; not applicable: frozen, levels, faults, record
  figures: synth_cells=31023 power_mw=67.053 period_ns=7.142 setup_slack_ns=0.17869 hold_slack_ns=0.034962

The record check was not applicable, because ``--record`` wrote these
figures to ``runs/signoff.csv``; every later run compares against them.
These two runs read constraints that still carried ``set_max_fanout 7``.
Moving that line into the layout's own copy rebuilt the same layout byte
for byte (sha256 ``36118ada17d80552``), and only the hand-off SDCs lost the
line.
The worst 140 MHz path is now ``out_tready`` to the output unit's
short-packet counter (+0.179 ns), which the placement also put first.
The worst hold end is worker 0's SRAM ``A_DIN[55]`` from the front end's
packer (+0.035 ns at the fast corner).

==========================  ================  ================
Figure                      Release 2.0       Run ``spares``
                            (``grade140``)
==========================  ================  ================
setup, 140 MHz (ns)         +0.110            +0.179
setup, 120 MHz (ns)         +1.301            +1.370
hold, fast (ns)             +0.037            +0.035
synthesized cells           30,347            31,023
cell area (um2)             582,789           611,560
wire length (um)            1,823,180         1,793,733
power, 120 / 140 MHz (mW)   56.8 / 66.2       57.6 / 67.1
DRC, LVS                    0, clean          0, clean
largest fanout (non-tie)    8                 7
spare clusters              none              53 (1,219 cells)
==========================  ================  ================

Not checked here: the sign-off leaves out density, crosstalk and the SRAMs'
insides as before.
The spares' own inputs are constants, so they add no compare point to the
logic checks.
