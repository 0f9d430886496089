Floorplan and power grid
========================

``pirita_demod`` is one flat block with eight SRAM macros.
The four worker SRAMs sit in the core corners and the four extrinsic banks
form a cluster at the centre, with the interleaver switch between their pin
edges.
Each worker's logic lies along its SRAM's pin edge, the front end at the west
middle, the output unit at the east and burst control north of the banks.
The scripts find every object by query (master name and instance pattern), so
the floorplan follows the RTL without edits.

.. image:: ../runs/place_first.png
   :width: 480

Outline
-------

The core area is the synthesized standard-cell area plus the macro area,
divided by the starting utilization of 46%.
The core is 1.3 times as wide as it is tall, and the die adds a margin of at
least 10 um on every side.
``flow/outline.py`` derives it from the netlist after every synthesis until
the outline is frozen with the RTL.

==============================  ============================================
Quantity                        Value (run ``place_first``)
==============================  ============================================
standard-cell area              468,026 um2 (30,644 cells)
macro area                      712,918 um2
core area, (cells + macros)     2.567 mm2
/ 0.46
core                            1,826.88 x 1,406.16 um (3,806 sites,
                                372 rows)
margins                         10.08 um east and west (21 sites),
                                11.34 um north and south (3 rows)
die                             1,847.04 x 1,428.84 um
starting utilization            46.0%
placed utilization              49.7% (with placement buffers)
==============================  ============================================

At RTL freeze the netlist held 466,499 um2 of cells (30,420 cells), and the
core was fixed at 1,825.92 x 1,406.16 um, the die at 1,846.08 x 1,428.84 um
(run ``freeze``, ``OUTLINE_CORE`` in the ``Makefile``).

Sizes snap up to the placement site (0.48 um) and row (3.78 um).
The core's corner lies on the site and row grid of the die, because
``initialize_floorplan`` snaps rows to that grid, and a corner off it loses a
row at each end.
The routing tracks of Metal1 to Metal5 use the cells' own pitches (0.48 um
across, 0.42 um along the rows), which the die origin then matches.

Macros
------

Pins lie on each SRAM's south edge in R0, so the lower macros are mirrored
(MX) to face north.

==========================================  ===========  ======  ====================  ===========
Instance                                    Macro        Orient  Lower left (um)       Pins face
==========================================  ===========  ======  ====================  ===========
``g_worker[0].u_worker.g_memory.u_sram``    512x64       MX      core corner, SW       north
``g_worker[1].u_worker.g_memory.u_sram``    512x64       MX      core corner, SE       north
``g_worker[2].u_worker.g_memory.u_sram``    512x64       R0      core corner, NE       south
``g_worker[3].u_worker.g_memory.u_sram``    512x64       R0      core corner, NW       south
``u_network.g_bank[0]`` bank                256x16       MX      (656.16, 525.42)      north
``u_network.g_bank[1]`` bank                256x16       MX      (953.28, 525.42)      north
``u_network.g_bank[2]`` bank                256x16       R0      (953.28, 784.56)      south
``u_network.g_bank[3]`` bank                256x16       R0      (656.16, 784.56)      south
==========================================  ===========  ======  ====================  ===========

The workers follow the chain 0, 1, 2, 3 round the die, so every edge-metric
exchange is between neighbours.
The bank cluster is centred on the core.

The switch channel between the bank rows' pin edges is 140 um.
It holds the two switch register stages in both directions, about 1,500 cells
or 25,000 um2.
The rows left after the 10 um keep-outs on both pin edges give 120 x 534 um,
so the channel fills to about 40% and leaves room for the pin escapes of
4 x 42 bank signals.
The gap between the bank columns is 60 um, so no two macros are closer than
60 um (the rule is 40 um).
On the south and north edges the two worker SRAMs lie 256.96 um apart (the
core width less two macro widths of 784.48 um).
That gap carries the APB pins in the north and the clock, reset and test pins
in the south.
The 83 north pins at a pitch of 2.88 um span 236.16 um (x from 804.96 to
1,041.12 um), which leaves 10.4 um to each macro, the width of the keep-out.
The 20 south pins span 54.72 um (x from 895.68 to 950.40 um) and leave over
85 um to either macro.
The APB register block and the pin buffers of both edges are placed in this
256.96 x 191.34 um channel, so no pin escape crosses a macro
(run ``handshake_reset``).

Keep-outs
---------

Rows stop 10 um short of every macro (``cut_rows`` halo).
The margin holds the pin escapes and the one or two hold buffers that each
SRAM input needs at the fast corner.
The two gaps between the bank columns open onto the switch channel, and carry
partial placement blockages of 50%, so that unrelated logic does not fill the
channel mouths.

Pins
----

Each interface sits in the middle of its own edge, centred on the edge's
midpoint, in the order of the table.

=========================================  ======  =========  ==========  =====
Ports                                      Edge    Layer      Pitch (um)  Count
=========================================  ======  =========  ==========  =====
``apb_*`` with ``apb_clk``, ``apb_rst_n``  north   Metal2     2.88        83
``desc_*``, ``smp_*``                      west    Metal3     2.52        54
``out_*``                                  east    Metal3     2.52        35
``scan_in``, ``test_mode``, ``rst_n``,     south   Metal2     2.88        20
``clk``, ``scan_en``, ``scan_out``
=========================================  ======  =========  ==========  =====

A pitch of six tracks leaves room for the input and output buffers beside
each pin.

Power grid
----------

=============  ===========  ==========  ===========  ===========================
Layer          Direction    Width (um)  Pitch (um)   Role
=============  ===========  ==========  ===========  ===========================
Metal1         along rows   0.44        3.78         rails of the cell rows
Metal4         upright      (macro)                  SRAM ``VDD!``, ``VDDARRAY!``,
                                                     ``VSS!`` pins
Metal5         across       2.0         30           SRAM grids, over each macro
Metal5         across       2.0         75.6         mesh over the core
TopMetal1      upright      2.2         75.6         straps and supply pins
=============  ===========  ==========  ===========  ===========================

Pitches are those of one net; VDD and VSS alternate at half the pitch.
The rails stack straight up to the TopMetal1 straps.
The core's Metal5 straps form a grid of their own, because they run parallel
to the rails, and each lies midway between two rails (an offset of 20.79 um,
half a row off the rail grid) so that it clears the landing pads of the rail
stacks.
Over every SRAM, Metal5 stripes at a 30 um pitch from 6 um cross the
macro's Metal4 supply columns.
The VDD stripes cross the ``VDD!`` band (the 38.8 um at the pin edge) twice in
either orientation, and ``VDDARRAY!`` and ``VSS!`` many times.
Nothing is drawn on TopMetal2, which belongs to the chip, and signals route on
Metal2 to TopMetal1.

Static drop
^^^^^^^^^^^

The grid is sized for 150 mW at 1.2 V (125 mA).
The placed design reads 88 mW at the typical corner with an input activity of
0.1 and no clock tree (run ``place_first``); the rest is margin for the tree and
for the workload.
The limit is 3% of the supply, 36 mV per rail.

=========================================  =============================  ========
Path                                       Estimate                       Drop
=========================================  =============================  ========
Metal1 rail, 37.8 um to the nearest        0.307 ohm/um, 2.0 uA/um at     0.4 mV
stack of its net                           full local density
rail stack Metal1 to TopMetal1             about 2.2 ohm, 150 uA          0.3 mV
TopMetal1 strap, fed at both ends only     9.5 mohm/um, 1,406 um, 5.2 mA  8.7 mV
=========================================  =============================  ========

With the block pins on every TopMetal1 strap, the block itself drops under
1 mV.
If the chip feeds the straps only at the north and south edges, the drop is
about 9 mV (0.8%), which leaves most of the 3% to the levels above.
These are estimates; the sign-off run measures the drop with the workload's
activity.

The chip feeds the block from its TopMetal2 grid (integration notes), so the
sign-off takes its feed points where those straps cross the block's
TopMetal1 straps: 168 on VDD and 170 on VSS, 200 um apart along each strap.
With that feed the drop is 0.105% on VDD and 0.100% on VSS before decap
(run ``chip_feed``), 0.134% and 0.103% on release 1.0's layout with its
decap and 57.2 mW (run ``closure``), and on the shared layout 0.103% and
0.077% at 120 MHz (56.8 mW) and 0.120% and 0.090% at 140 MHz (66.2 mW)
(run ``grade140``).

Scan
----

All flip-flops are swapped for their scan twins after the floorplan, before
the grid, keeping their names.
After global placement they are stitched into eight chains of equal length
(589 flip-flops each at run ``place_first``).
The flip-flops are split into eight regions of equal count by alternate cuts
across x and y, and each region is walked in a serpentine.
A chain that holds ``apb_clk`` flip-flops shifts them first and passes to the
``clk`` flip-flops through a lockup latch (``sg13g2_dllrq_1``, ``RESET_B``
tied high) clocked by ``apb_clk``.
No chain ends on a synchronizer's first stage, and none begins or ends on
a worker SRAM read register, because those move to a later clock branch
after the tree (below) and registers on port paths stay near their clock's
mean arrival.
``scan_en`` gets a buffer tree of fanout 8 at most, and every clock gate takes
its test enable from it.
The buffers at the ``scan_in`` and ``scan_out`` ports are kept under
dont_touch, because timing repair otherwise removes some of them.
Timing-driven placement can also fold a functional port's buffer into
logic (``out_tready`` met two gates on the first 140 MHz layout), so after
global placement every signal port whose net reaches anything but one
buffer gets a buffer again beside its pin (``flow/port_buffers.tcl``), and
every port buffer is kept from later repair.

Clock tree
----------

Both clocks get a tree from the tree builder after placement.
The 46 ``sg13g2_slgcp_1`` gates of the RTL (twelve up to release 2.2) are
part of the ``clk`` and ``apb_clk`` trees.
After global placement each gate that clocks registers is moved to the
centre of its registers (``flow/gate_place.tcl``), and the tree builder
puts the tree below it among them; a gate nested under a worker's gate
hangs on that gate's tree.
The eight SRAM gates have one load each (the macro's ``A_CLK``), which the
builder leaves bare, so the hook after the tree (``flow/cts_post.tcl``) puts
one buffer behind each of them.
No clock is left without a tree.

=======================  ========  ========  ================================
Clock                    Sinks     Buffers   Latency at the sinks, slow (ns)
=======================  ========  ========  ================================
``clk``, through gates   4,579     734       0.95 to 1.53, registers' mean
                                             1.48
``apb_clk``              143       37        0.51 to 0.52
=======================  ========  ========  ================================

The figures are those of run ``port_buffer``, the means those of the
sign-off.
Leaves drive seven sinks at most (``CTS_CLUSTER_SIZE``), because the cells'
Liberty sets a fanout limit of 8, which binds clock nets too, and one load
stays free for a metal-only ECO (see Spare cells).
The SRAM clock pins arrive at 1.04 to 1.46 ns, within the registers' range, so
the worker SRAM's read (``A_DOUT`` into ``read_data_held``) keeps the 1 ns that
it had with ideal clocks and stays the worst setup path (+1.03 ns).
The registers at the ports lie within 82 ps of their clock's mean arrival.

Worker SRAM read branch
^^^^^^^^^^^^^^^^^^^^^^^

At 7.142 ns the worker SRAM read into ``read_data_held`` is about 0.25 ns
short when the read registers are clocked with the SRAM (specification,
Speed grades).
After the tree is built, ``flow/read_branch.tcl`` takes each worker's 64
read registers off the tree's leaves and hangs them on a branch of their
own from the worker's logic clock gate: delay cells
(``sg13g2_dlygate4sd1_1``, about 0.19 ns each at the slow corner), one
trunk buffer, two middle buffers and ten leaf buffers of six or seven
registers each, placed at their centres, all named ``read_clk_*``.
It adds delay cells one at a time until the registers' mean arrival is at
least 0.6 ns (``READ_BRANCH_LATE``) after the SRAM's ``A_CLK`` at the slow
corner with placement parasitics: two cells for every worker in run
``spares`` (one, two, three and three in run ``grade140``, before the
middle level).
A leaf buffer left without loads is removed.
Each scan hop that enters a branch from a register off it gets the same
delay cells ahead of the scan data pin (``read_scan_*``), so that shift
keeps its hold margin at both corners.
Only the read registers' insertion delay rises; run ``grade140`` gives the
arrivals, the read slack, the slack of the paths that leave the registers,
setup and hold at the SRAM control pins, and the banks' clocks against
their read registers, at both corners.

The port budgets count from the mean clock arrival at the registers, which
exists only once the tree is built.
The hook therefore sets ``::clock_tree_built`` and reads the functional
constraints again (their path is passed as ``TIMING_SDC``, because the flow
clears ``SDC_FILE`` by then), and only then repairs setup and hold and
legalizes the placement.
Repair runs at the slow and the fast corner, with the SRAM views in both, and
keeps 0.1 ns of hold in hand, which the SRAM inputs need at the fast corner,
and 0.3 ns of setup, because the sign-off's slow corner read the first
140 MHz layout 0.27 ns worse than the flow's own final figure (run
``grade140``).
The detailed routes take about 60 to 80 ps of it, and the worst hold end, an
SRAM data input, keeps 22 ps at sign-off on release 1.0's layout (run
``closure``), 37 ps on the shared layout of both grades (run
``grade140``) and 35 ps on the layout with spare cells (run ``spares``).

Spare cells
-----------

The base layers hold 53 clusters of spare cells, so that a fix after the
base masks is made in metal alone (see the metal-only ECO flow).
Each cluster holds 23 cells: one ``sg13g2_tielo``, one ``sg13g2_tiehi``
and 21 spares.

=================  =====  ===========================================================
Kind               Count  Use
=================  =====  ===========================================================
``nand2_1``        2      logic
``nor2_1``         2      logic
``inv_2``          2      logic
``buf_4``          2      logic, and a split of a net that needs two new loads
``mux2_1``         2      logic, register enables
``nand3_1``        1      logic
``nor3_1``         1      logic
``a21oi_1``        1      logic
``o21ai_1``        1      logic
``xor2_1``         1      logic
``xnor2_1``        1      logic
``dlygate4sd3_1``  1      hold delay in front of an SRAM input
``sdfrbp_1``       2      registers
``antennanp``      2      antenna diodes of new wiring, unconnected in the base
=================  =====  ===========================================================

Every gate input, and each flop's ``D``, ``SCD``, ``SCE``, ``CLK`` and
``RESET_B``, is on the cluster's tie-low net (``spare_cN_lo``), so every
spare holds 0 and draws no clock power; the tie-high cell's output is free.
Spare gates and ties are ``dont_touch``.
The flops are left free, because the tree builder stops on a ``dont_touch``
flop, and the checks after routing confirm that each one survives with its
inputs tied.
The spare flops are on no scan chain, and the chains keep their lengths.
Names are ``spare_cN_KIND_M``, ``spare_cN_tielo`` and ``spare_cN_tiehi``.

``flow/spares.tcl`` creates the clusters after global placement, scan
stitching and the port buffers, ahead of repair and the tree, and writes
the spare list (``results/spares.json``, committed as
``views/pirita_demod_spares.json``) that every later script and check
reads, with a report of the places, the counts and the reach.
Clusters sit on a grid of 220 x 200 um whose alternate rows are shifted by
half a pitch, which brings every point of the open rows within about
three quarters of a pitch (Manhattan) of a cluster, where a square grid of
200 um would leave exactly 200 um at the centre of each square.
Grid points inside a macro halo or in a channel between facing macros less
than 200 um apart (the switch channel and the gaps between the bank columns)
are left out.
Each worker and the network then get a cluster among their own registers
where the grid left none (one, for the network, in the switch channel), and
further clusters go to the cell farthest from any cluster until every cell,
and every pin, is within 180 um at insertion.
Of the 53 clusters, 37 are on the grid, one is the network's and 15 were
added for reach, mostly along the worker SRAMs' pin edges and the die edges.
The clusters take 18,700 um2 (0.7% of the core) and 1,219 cells.

.. image:: ../runs/spares.png
   :width: 100%

On the final layout of run ``spares`` every placed logic cell lies within
180.7 um (Manhattan, cell centre to cluster centre) of a cluster, against
the limit of 200 um (``make check-spares``).

Free loads
^^^^^^^^^^

Every net of the base has at most seven loads, against the Liberty's limit of
eight, so that an ECO can tap any data, reset or clock net once; no buffer can
be added in metal.
The layout's own copy of the 140 MHz constraints (``build/flow/flow.sdc``,
written by the Makefile) adds ``set_max_fanout 7``, which synthesis and
every repair work to, and the tree's leaves drive seven sinks at most.
The constraints in ``constraints/``, which the sign-off and the hand-off
views use, keep the Liberty's limit of eight, because an ECO's taps take a
net to eight loads (run ``eco_trials``: the sign-off's fanout check failed
on the functional trial's two taps while the constraints carried seven).
The read branch gets a middle level for the same reason.
The tie-low nets of the clusters (45 loads each) are constants and exempt.
On the final layout of run ``spares`` the largest fanout is 7 for data,
reset, scan-enable and clock-leaf nets, and 6 inside the clock trees
(``make fanout-report``).
The headroom and the spares cost 28,800 um2 of cell area (611,560 um2
against 582,789 um2 in run ``grade140``) and 676 synthesized cells, and the
worst hold end moved from 37 to 35 ps.

Routing
-------

Signals route on Metal2 to TopMetal1, and nothing is drawn on TopMetal2.
Global routing keeps back 65% of Metal2, 50% of Metal3 and 15% of the layers
above, because a crowded Metal2 slows detailed routing most
(``flow/grt_pre.tcl``).
After global routing, antennas are repaired with 30% margin below the allowed
ratios (``flow/grt_post.tcl``), and detailed routing repairs what is left on
its own wires.
Decap cells are placed after global routing and before detailed routing
(``flow/decap.tcl``), so the router checks its vias against their Metal1.
They go first into the rows in front of each SRAM's pin edge, which holds
``A_CLK`` and the ``VDD!`` band, with 30 um either side, then around every
clock buffer and clock gate, and then into the narrowest free gaps until the
block holds 2.2 nF.
That is the charge of a third of one cycle at 56.6 mW (run ``handshake_reset``),
1.2 V and 120 MHz,
held within a 5% droop.
The Liberty gives the cells no capacitance, so it was simulated from the
kit's cell netlists (``tests/cases/decap/decap_cap.sp``, 1.2 V, typical).
The counts are those of run ``closure``.

==================  ==================  ==================  ============
Where               ``sg13g2_decap_8``  ``sg13g2_decap_4``  Capacitance
==================  ==================  ==================  ============
per cell            35.5 fF             17.9 fF
SRAM pin edges      3,071               471                 117.5 pF
clock tree          6,212               2,276               261.3 pF
narrowest gaps      49,216              4,213               1,822.6 pF
all                 58,499              6,960               2,201.3 pF
==================  ==================  ==================  ============

Every kit cell abuts both decap cells in either flip without an M1.b marker
(``scripts/decap_abutment.py``), because the kit's cells keep their Metal1
at least 0.105 um from their edges and the decap cells at least 0.13 um,
which leaves 0.235 um against the rule's 0.18 um.
The routed block with decap passes the kit's deck and the router's check
(runs ``decap`` and ``closure``).
The widest free rows, about a third of the free area, keep plain fill, and
fill after routing uses the fill cells alone (``FILL_CELLS``).
The final DEF and the SRAM and cell GDS are merged into the block's GDS by
KLayout.

Two-worker derivative
---------------------

``pirita_demod_w2`` has four macros: a 1024x64 worker memory flush with
each west corner of the core and the two 512x16 banks in one column east of
them.
The same scripts lay out both blocks.
``flow/macro_plan.tcl`` computes every macro's place from the core, the
macros' sizes and the number of worker and bank instances that the netlist
holds.
The macro placement and the pin script both read that plan, so the pins are
placed clear of the macros before the macros themselves are placed.
Every place follows the core's corners and middle, so the frozen outline
will move worker 1's macro and the banks with it.

.. image:: ../runs/w2_place.png
   :width: 480

The figures below are those of run ``w2_place``, on the trial outline that
run ``w2_synth`` derived: a core of 1,628.16 x 1,254.96 um from (10.08,
11.34) and a die of 1,648.32 x 1,277.64 um (specification, Two-worker
derivative).

Macros of the derivative
^^^^^^^^^^^^^^^^^^^^^^^^

=============================================  =======  ======  ================  =========
Instance (below ``u_core.``)                   Macro    Orient  Lower left (um)   Pins face
=============================================  =======  ======  ================  =========
``g_worker[0].u_worker.g_memory.u_sram``       1024x64  MX      (10.08, 11.34)    north
``g_worker[1].u_worker.g_memory.u_sram``       1024x64  R0      (10.08, 929.84)   south
``u_network.g_bank[0].g_memory.u_bank``        512x16   MX      (834.72, 377.16)  north
``u_network.g_bank[1].g_memory.u_bank``        512x16   R0      (834.72, 708.96)  south
=============================================  =======  ======  ================  =========

Worker 0's memory is flush with the core's south-west corner and worker 1's
with the north-west corner, its top on the core's top edge at 1,266.30 um.
Both face the core, so the workers' logic lies in the band between the two
macros, 1,254.96 - 2 x 336.46 = 582.04 um high, and the one edge-metric
exchange (worker 0 to worker 1 and back) crosses only that band.
With both macros at the west end, the east part of the core, 1,638.24 -
794.56 = 843.68 um wide, stays in one piece for the banks, burst control,
the APB side and the output unit.

The banks stand at x = 834.72 um, which is the worker macros' east end
(794.56 um) plus the 40 um macro gap, rounded up to the 0.48 um site.
Bank 0 is mirrored to face north and bank 1 faces south, so their pin edges
face a switch channel at the middle of the core's height (638.82 um).
The plan asks for 140 um, and each bank is rounded outward to the 0.42 um
track grid, which gives a channel from 568.50 to 708.96 um, 140.46 um wide.
Bank 0, the nearer to worker 0, holds coded bits 0 to 511, which are worker
0's code steps, and bank 1 holds worker 1's.
Both banks lie within the band's height (377.16 to 900.30 um, against
347.80 to 929.84 um), so each worker reaches the switch across the band
without passing a macro.
No two macros are closer than 40.16 um (a worker macro's end to the bank
column).
Every place is already on the 5 nm manufacturing grid to which
``flow/macro_place.tcl`` rounds it.

Keep-outs of the derivative
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Rows stop 10 um short of every macro, as in the four-worker block.
The half-density blockages at the mouths of the switch channel are left
out, because a single bank column has no gap between columns
(``flow/keepout.tcl``).

Pins of the derivative
^^^^^^^^^^^^^^^^^^^^^^

Every group keeps the four-worker block's edge, layer, pitch and order
(Pins).

============================  ======  =======  ==========  =====  ==========================================
Ports                         Edge    Layer    Pitch (um)  Count  Place (um)
============================  ======  =======  ==========  =====  ==========================================
``apb_*`` with ``apb_clk``,   north   Metal2   2.88        83     x = 804.96 to 1,041.12, east of worker 1
``apb_rst_n``                                                     and its keep-out
``desc_*``, ``smp_*``         west    Metal3   2.52        54     y = 572.04 to 705.60, centred
``out_*``                     east    Metal3   2.52        35     y = 595.98 to 681.66, centred
``scan_in``, ``test_mode``,   south   Metal2   2.88        20     x = 804.96 to 859.68, east of worker 0
``rst_n``, ``clk``,                                               and its keep-out
``scan_en``, ``scan_out``
============================  ======  =======  ==========  =====  ==========================================

Centred on the north edge, the 83 APB pins would span x = 706.08 to
942.24 um, while worker 1's macro ends at 794.56 um and its keep-out at
804.56 um.
About 31 pins would then sit over the macro and escape along its edge
through the few Metal2 and Metal3 tracks left beside its Metal1 to Metal4
blockage (design review D1).
Centred on the south edge, the first three pins of the south group would
fall in worker 0's keep-out.
Where a macro flush with an edge covers a group's centred span,
``flow/pins.tcl`` therefore starts the group at the nearest place on the
layer's track grid that is clear of every such macro and its keep-out.
For both groups that is x = 804.96 um, 0.40 um past the keep-out, and as
near the middle of the edge as the macros allow.
The west group lies between the worker macros' keep-outs (357.80 and
919.84 um), and the east edge has no macro, so both stay centred.

The floorplan check holds each group to its edge, layer and order, and to
the middle of its edge or, where a macro covers the middle, to the nearest
start clear of the macros, within 1.48 um for track snapping.
It fails on any pin over a macro or its keep-out.
In run ``w2_place`` it passed 10 of 10 items, and its bad case, one APB pin
moved over worker 1's macro, failed on ``pins`` alone.
The run record shows both windows in ``runs/w2_pins_north.png`` and
``runs/w2_pins_south.png``.

Placement and clock tree of the derivative
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Placed utilization is 49.7% (run ``w2_place``).
The worker read registers get their late branch as in the four-worker block
(Worker SRAM read branch): three delay cells put worker 0's registers
0.796 ns after its macro's ``A_CLK``, and two delay cells put worker 1's
0.740 ns after.
The global route overflowed in its first iterations and was clean after
four more, and its tightest area, over bank 1, is filled to 84% of what
detailed routing can take.
The placer packs the cells at its target density, so the south-east quarter
of the core holds only fill and spare cells, and the front end is split
between the band and the north-east part rather than kept beside the west
pins.
Neither cost timing at placement, and both are left for the derivative's
closure.
The power grid, the spare-cell grid, the free loads and the scan chains
follow the four-worker block's scripts, and the decap target scales with
the cell count from 2.2 nF for release 3.0's 39,242 cells.
