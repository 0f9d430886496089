Floorplan and placement of the two-worker derivative
====================================================

``make place DESIGN=pirita_demod_w2 THREADS=8`` built the derivative's
floorplan and placement from the synthesis of run ``w2_synth`` (commit
719f411's RTL), with scan flip-flops, the 34 clock gates, 5% on-chip
variation and 250 ps of uncertainty, against the 120 MHz constraints
(run ``w2_place``).
The same scripts build the four-worker block, and with release 3.0's RTL
they rebuild its ``6_final.def`` byte for byte (sha256 4ff659f0...).

.. image:: w2_place.png
   :width: 480

Floorplan
---------

The worker macros sit flush with the west ends of the north (worker 1, R0,
pins south) and south (worker 0, MX, pins north) edges; the banks stand in
one column 40.16 um east of the worker macros' ends, pins facing a switch
channel of 140.46 um at the die's middle height (``doc/floorplan.rst``,
Two-worker derivative).
Centred on the north edge, the 83 APB pins would start at x = 706.08 um,
over worker 1's macro and its keep-out, which end at 804.56 um (design
review D1).
The pin script starts each group at the nearest place clear of a macro
flush with its edge, so the north group spans x = 804.96 to 1,041.12 um and
the south group x = 804.96 to 859.68 um; the west and east groups stay
centred.

.. image:: w2_pins_north.png
   :width: 480

.. image:: w2_pins_south.png
   :width: 480

``make checks DESIGN=pirita_demod_w2`` (the database check and the
floorplan check) passed, 10 of 10 floorplan items with the pin windows;
``make pin-check-case DESIGN=pirita_demod_w2`` moved one pin over worker
1's macro, and the floorplan check failed on ``pins`` alone.

Placement
---------

Placed utilization is 49.7%.
Setup at the slow corner with ideal clocks:

::

  setup WNS 0.095 ns, TNS 0.000 ns, hold WNS -0.341 ns
    0.095 clk    0  u_core.g_worker[*].u_worker.g_memory.u_sram.u_macro -> u_core.g_worker[*].u_worker.read_data_held[*]
    0.688 clk   52  u_core.u_frontend.u_estimator.u_cordic.step[*] -> u_core.u_frontend.u_estimator.u_cordic.x[*]
    0.869 clk   20  out_tready -> u_core.u_output.short_count[*]
    0.901 clk    2  u_core.u_network.g_bank[*].g_memory.u_bank.u_macro -> u_core.u_network.read_llr[*]

The worst path is the worker macro's read into its read registers, before
the late branch that the tree stage adds; the hold figure is before
repair.
After the tree the read registers are clocked 0.796 ns (worker 0) and
0.740 ns (worker 1) after their macro's ``A_CLK``, and the worst setup
slack is +0.678 ns on the same read, then the CORDIC step (+0.716 ns),
``out_tready`` (+0.933 ns) and the bank read (+1.126 ns); hold is +0.100
ns.
No path called for an RTL change.

The global route of the same layout overflowed 791 tracks on 658 gcell
edges in its first routes and none after four extra iterations; its
tightest area, over bank 1, is filled to 84% of what detailed routing can
take, and no part of the die is above 100%.
The logic lies along the worker macros' pin edges, around the banks and in
the north-east; the front end is split between the band and the north-east,
so its sample registers are not beside the west pins, and the south-east
quarter holds fill and spares only, because the outline rule sizes the core
for 46% and the placer packs the cells at its target density.
Neither costs timing here; it is left for the derivative's closure.
