Integration notes
=================

``pirita_demod`` is delivered as a hard block of 1,846.08 x 1,428.84 um
with its pins on the four edges, its supply pins on TopMetal1 and nothing
drawn on TopMetal2.
One layout serves two speed grades: ``clk`` at 120 MHz (8.333 ns), as in
release 1.0, and at 140 MHz (7.142 ns).
The channelizer's clock is twice its sample rate: 120 MHz for 60 Msample/s
or 140 MHz for 70 Msample/s.
The outline, the pins (edge, layer, order and place) and the macros are
those of release 1.0 (``make check-outline`` compares the LEF's pin shapes
and the macro placements with release 1.0's), so a chip floorplan made for
release 1.0 holds.
Release 2.1 keeps release 2.0's RTL, outline, pins and macros.
Its layout adds 53 clusters of spare cells in the base layers and leaves one
load free on every net, so that a later fix can be made in metal alone
(see Spare cells and Metal-only ECOs).
Release 2.2 added bit 23 of the status word as a metal-only change of
release 2.1's layout (see Preamble-absent flag).
Release 3.0 is a new base with release 2.2's function, the same outline,
pins, macro places and spare clusters, and clock gates on every register
group that loads in only some cycles, which cut the power on the workload
by a fifth (see Power and Release 3.0 layout).
Every mask of release 3.0 is new.
The views that the chip reads stand in ``views/`` (one LEF and one pair of
Liberty models for the layout, an SDC for each grade, mode and corner, and
the spare list, committed) and ``build/views/`` after ``make views`` (GDS,
netlist and SPEF).
The figures below come from run ``release30``, the layout of release 3.0
(``6_final.def`` sha256 ``4ff659f07e853876``, named in the header of every
hand-off SDC), unless another run is named.
Both grades were signed off on it.

Pins
----

Signal pins sit in the middle of their edges, at a pitch of six routing
tracks, in the order below (west to east on the north and south edges,
south to north on the west and east edges).
Coordinates are those of the pin centres from the block's lower left
corner.

=====  =======  ==========  =====================  ===============================================================
Edge   Layer    Pitch (um)  Span (um)              Order
=====  =======  ==========  =====================  ===============================================================
north  Metal2   2.88        x 804.96 to 1,041.12   ``apb_clk``, ``apb_rst_n``, ``apb_psel``, ``apb_penable``,
                                                   ``apb_pwrite``, ``apb_paddr[0:11]``, ``apb_pwdata[0:31]``,
                                                   ``apb_pready``, ``apb_pslverr``, ``apb_prdata[0:31]``
south  Metal2   2.88        x 895.68 to 950.40     ``scan_in[0:7]``, ``test_mode``, ``rst_n``, ``clk``,
                                                   ``scan_en``, ``scan_out[0:7]``
west   Metal3   2.52        y 647.64 to 781.20     ``desc_data[0:31]``, ``desc_valid``, ``desc_ready``,
                                                   ``smp_data[0:15]``, ``smp_sob``, ``smp_eob``, ``smp_valid``,
                                                   ``smp_ready``
east   Metal3   2.52        y 671.58 to 757.26     ``out_tdata[0:31]``, ``out_tvalid``, ``out_tlast``,
                                                   ``out_tready``
=====  =======  ==========  =====================  ===============================================================

Every functional output comes from a register, and every functional input
reaches registers, through a buffer beside the pin.
``out_tready`` reaches the output unit's data word and counters as their
load enable, behind gates that it takes no part in; at 140 MHz it keeps
1.010 ns of setup at the slow corner, and the grade's worst path is a
worker SRAM's read (see Known limits).
The scan ports have a buffer beside the pin too.
The LEF gives each pin its drawn shape, and the obstructions on Metal1 to
TopMetal1 leave a gap of one spacing around each pin.

Clocks
------

=============================  ====================  ==========  ============================  ============================
Clock                          ``func``              Shift       Insertion delay, slow (ns)    Insertion delay, fast (ns)
=============================  ====================  ==========  ============================  ============================
``clk``                        8.333 or 7.142 ns     40 ns       1.705 early, 1.884 late       0.693 early, 0.766 late
``clk``, worker SRAM read      (as ``clk``)          40 ns       1.96 to 2.47 late             0.80 to 0.99 late
registers (``read_clk_*``)
``apb_clk``                    20 ns                 40 ns       0.701 early, 0.774 late       0.287 early, 0.317 late
=============================  ====================  ==========  ============================  ============================

The insertion delay is the arrival at the register that lies nearest the
mean of the tree's arrivals, at each corner; the tree is the same in both
grades.
The worker SRAM read registers (``read_data_held``, 64 in each worker) sit
on a clock branch of their own, 0.65 to 0.86 ns after their SRAM's
``A_CLK`` at the slow corner (0.25 to 0.31 ns at the fast, ``make
branch-report``), because at 140 MHz the SRAM's access leaves them short
otherwise (specification, Speed grades); only their insertion delay rises.
They lie on no port path, so the chip need not balance against them.
Release 3.0's clock gates sit at the centre of their registers, with the
tree built below each one; a gate adds its own delay to the registers
behind it, and the tree balances the branches.
Against release 2.2 the mean ``clk`` arrival moved from 1.721 to 1.884 ns
late at the slow corner and from 0.689 to 0.766 ns at the fast, and the
``apb_clk`` arrival from 0.539 to 0.774 ns late at the slow corner (the
hand-off SDCs give each).
Against release 1.0 (1.525 and 0.633 ns) ``clk`` moved by 0.359 and
0.133 ns.
A chip that balanced its clock to an earlier release must move it by the
difference.
The registers that take or drive ports are clocked within 0.249 ns of
their mean arrival at the slow corner for ``clk`` (the sample pins'
registers, behind their own gate, earliest) and within 0.017 ns for
``apb_clk``, against the sign-off's limits of 0.5 and 0.6 ns.
``clk`` must come from the channelizer's clock source at twice its sample
rate: 120 MHz for 60 Msample/s, or 140 MHz for 70 Msample/s with the
140 MHz grade's views.
``apb_clk`` may be any clock up to 50 MHz and is asynchronous to ``clk`` in
``func``; the block's crossings work at any ratio of the two.
In scan shift the tester drives both clocks in phase.

Port budgets
^^^^^^^^^^^^

Each budget is the share of the clock period that the chip takes outside
the block, counted from the clock's arrival at the block's registers, not
at its pin.
The hand-off SDCs write that arrival into each delay, so an input budget of
5.4 ns on ``smp_*`` becomes an input delay of 7.121 ns after the edge at the
``clk`` pin at the slow corner, and an output budget of 5.4 ns an output
delay of 3.679 ns, in either grade.
A chip whose clock reaches the block's pin earlier or later than its own
registers must move the budgets by the difference.
The budgets are the same nanoseconds in both grades, because they come from
the neighbours' logic and wires; at 140 MHz the block keeps 1.49 ns of
the 7.142 ns period for ``smp_*`` (design review S3).

=================  ============  ===========  ==========================  ==========================  ===================
Ports              Clock         Budget (ns)  Worst setup slack, 120 MHz  Worst setup slack, 140 MHz  Worst hold slack
                                              slow / fast (ns)            slow / fast (ns)            slow / fast (ns)
=================  ============  ===========  ==========================  ==========================  ===================
``smp_*`` in       ``clk``       5.4          1.755 / 2.324               0.564 / 1.133               0.351 / 0.099
``smp_ready``      ``clk``       5.4          1.991 / 2.390               0.800 / 1.199               0.572 / 0.210
``desc_*`` in      ``clk``       3.75         3.333 / 3.953               2.142 / 2.762               0.319 / 0.080
``desc_ready``     ``clk``       3.75         3.685 / 4.061               2.494 / 2.870               0.510 / 0.185
``out_tready``     ``clk``       3.3          2.201 / 3.775               1.010 / 2.584               0.774 / 0.269
``out_*`` out      ``clk``       3.3          3.332 / 4.249               2.141 / 3.058               0.621 / 0.228
``apb_p*`` in      ``apb_clk``   9.0          6.531 / 9.106               6.531 / 9.106               0.460 / 0.147
``apb_p*`` out     ``apb_clk``   9.0          10.079 / 10.483             10.079 / 10.483             0.433 / 0.146
=================  ============  ===========  ==========================  ==========================  ===================

The slacks are those of the final netlist with its SPEF and each grade's
project constraints (``make check-views``), which the hand-off SDCs give
within 1 ps.
Hold does not depend on the grade.
The resets are bounded from the pins to every flip-flop by one core period
in ``func`` (8.0 ns at 120 MHz, 7.1 ns at 140 MHz) and by 10 ns in shift,
and have no hold relation; the crossings between ``clk`` and ``apb_clk``
keep the same one-period bound.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer on their own clock, and each must be held low for at
least two cycles of its own clock.
The interface specification (Resets) states what each does alone; the rules
for the chip are these:

* ``rst_n`` must be asserted together with the MF-TDMA scheduler's and the
  channelizer's burst outputs, because the block pairs bursts with
  descriptors by order and a core reset alone empties its descriptor queue.
* The packet processor's stream input must be reset together with
  ``rst_n``, and must discard a packet that has not ended with
  ``out_tlast``, because the block drops a packet in progress and starts
  the next one at word 0.
* ``apb_rst_n`` may be asserted alone.
  The core keeps running and keeps its configuration until the APB side
  resends ``CONFIG`` after release, and the APB side shows the core's
  status again within the resend bound of the interface specification
  (Resets).
* After a core reset, ``CONFIG`` reaches the core again within the resend
  bound of the interface specification (Resets); a burst that starts in
  that window takes the reset value.

Outside a burst, ``smp_ready`` stays low while no descriptor is queued, so
the channelizer must be able to hold its output until the scheduler has
sent the next descriptor.

Preamble-absent flag
--------------------

From release 2.2, bit 23 of the status word (``no_preamble``) tells the
packet processor that the block found no burst in the slot: both halves of
the preamble correlation were below the threshold given in the
specification (Preamble-absent flag).
An empty or lost MF-TDMA slot, or a descriptor for a terminal that did not
transmit, gives this result.
In release 2.1 the bit is always 0.

The block does not drop such a slot.
A flagged burst is decoded in full and its packet is sent with all 17 words
in the usual order, so packets still pair with descriptors by order and
``PACKETS`` counts it as any other.
Its decisions are decoded noise.
The packet processor can discard a flagged packet without running its own
checks on it, and can count flagged slots by terminal or by carrier to find
terminals that have stopped transmitting or slots lost before the block.
``LAST_STATUS`` gives the flag of the last packet sent.

A clear flag does not make a packet valid, and every packet without the
flag must still pass the packet processor's own checks.
A real burst below about 10 dB sample SNR, or with a frequency offset
beyond 0.003 cycles per sample, may be flagged, a slot with a strong
interferer is not flagged, and a noiseless burst cut to 10 samples or fewer
is flagged, one of 12 or more is clear, and one of 11 may be either
(specification, Known limits).
Where a weak burst must not be lost, the packet processor can keep flagged
packets and check them as it did with release 2.1.

Supplies and the TopMetal2 feed
-------------------------------

The block has one supply, VDD at 1.2 V, and VSS.
Its supply pins are the TopMetal1 straps, 2.2 um wide, upright and the full
height of the core, 24 on each net, VDD from x = 23.68 um and VSS from
x = 61.48 um, each net every 75.6 um.
VSS has two more pin shapes, short TopMetal1 pieces at x = 922.58 um over
the bank cluster, which the SRAM grid adds.

The chip feeds the block from its TopMetal2 grid, which runs across the
block (east to west) and must have straps 10 um wide at least, VDD and VSS
alternating every 100 um, so that each net repeats every 200 um.
The block's static drop was computed with feed points where these straps
cross the TopMetal1 straps of their net, with the first VDD strap 100 um and
the first VSS strap 200 um above the block's south edge: 168 points on VDD
and 170 on VSS (``signoff/pirita_demod.feed.toml``, written by ``make
power-sources``).

=====  ============================  ============================  ==================
Rail   Static drop, 120 MHz          Static drop, 140 MHz          Limit (block)
=====  ============================  ============================  ==================
VDD    0.134% (1.61 mV)              0.156% (1.87 mV)              3% (36 mV)
VSS    0.128% (1.53 mV)              0.149% (1.79 mV)              3% (36 mV)
=====  ============================  ============================  ==================

These are the block's own drops at each grade's workload power, from the
TopMetal2 crossings down; the chip adds its grid's drop and must keep the
sum within its own budget.
The worst points of both rails lie at clock buffers in the middle of the
core, between the workers' SRAMs.
Against release 2.2 (run ``no_preamble``) the VDD drop fell from 0.139% to
0.134% at 120 MHz and from 0.163% to 0.156% at 140 MHz, and the VSS drop
rose from 0.074% to 0.128% and from 0.086% to 0.149%.
On release 1.0's layout, with the chip's straps 50 um and 100 um further
north, the drop at 120 MHz was at most 0.139% on VDD and 0.132% on VSS
(runs ``feed_offset_50`` and ``feed_offset_100``), so the block did not
depend on where the chip's grid falls.
Those offsets were not run again on the later layouts, whose grid and feed
points are the same.

Over the block, TopMetal2 belongs to the chip: the block draws nothing on
it and its LEF claims nothing there, so the chip may route signals and its
grid across the block on TopMetal2.
Metal1 to TopMetal1 are obstructed over the whole block, except at the
pins.

Scan
----

Scan shift is entered with ``test_mode`` and ``scan_en`` at 1 and both
clocks at 25 MHz from the tester, in phase, with both resets held high.
``test_mode`` bypasses both reset synchronizers, so the tester controls the
resets directly, and ``scan_en`` also opens every clock gate: each of the 46
``sg13g2_slgcp_1`` takes ``scan_en`` on its test enable, so shift passes
through every gated register (specification, Clock gating).
In a capture cycle with ``scan_en`` at 0 the gates follow their functional
enables, so a test program that captures into a gated group must set up
its enable.

=====  ======  ==========================================  ===========================
Chain  Length  First flip-flops                            Lockup latch
=====  ======  ==========================================  ===========================
0      589     ``clk``                                     none
1      589     ``clk``                                     none
2      589     ``clk``                                     none
3      589     111 on ``apb_clk``, then 478 on ``clk``     ``scan_lockup_3``
4      589     ``clk``                                     none
5      589     ``clk``                                     none
6      590     28 on ``apb_clk``, then 562 on ``clk``      ``scan_lockup_6``
7      589     ``clk``                                     none
=====  ======  ==========================================  ===========================

``scan_in[i]`` drives chain ``i`` and ``scan_out[i]`` ends it.
The ``apb_clk`` flip-flops fall into chains 3 and 6 wherever placement puts
them, because the scan SDC times those two chains' inputs from ``apb_clk``.
``scan_in[3]`` and ``scan_in[6]`` are timed against ``apb_clk`` and the
other scan ports against ``clk``, each with 10 ns of the 40 ns shift period
for the tester on either side.
Each lockup latch (``sg13g2_dllrq_1``) is open while ``apb_clk`` is low, so
the first ``clk`` flip-flop after it has half a period of setup and of hold
margin (run ``scan_shift``).
No chain begins or ends on a worker SRAM read register, and each scan hop
into a read register's branch passes the branch's own delay cells, so that
shift keeps its hold margin (at least 0.175 ns into a read register's scan
input at the fast corner, ``make branch-report`` on release 3.0's layout).
The chains were shifted in simulation through every flip-flop (own check
``scan-sim``).
No capture mode is constrained and no test patterns are delivered.

Power
-----

On the sustained workload (five bursts back to back, ``apb_clk`` at
50 MHz), at the typical corner (run ``release30``):

=====================  ==========================  ==========================
Figure                 ``clk`` at 120 MHz          ``clk`` at 140 MHz
=====================  ==========================  ==========================
total                  46.1 mW                     53.7 mW
in the SRAMs           18.0 mW                     21.0 mW
in the clock tree      6.6 mW                      7.7 mW
internal / switching   37.3 / 8.8 mW               43.4 / 10.2 mW
leakage                0.06 mW                     0.06 mW
=====================  ==========================  ==========================

The activity comes from a simulation without cell delays, so glitch power is
left out.
Release 2.2 drew 57.6 and 67.1 mW, of which 9.9 and 11.5 mW were in the
clock tree; the clock gates of release 3.0 took a fifth off at both grades
(specification, Power).
The block holds 2.2 nF of decap cells.

Spare cells
-----------

The base layers hold 53 clusters of spare cells for fixes made in metal
alone (see Metal-only ECOs).
Every cluster contains the same 23 cells: one tie-low cell, one tie-high
cell and 21 spares.

========================  =======  ======  ========================================
Cell                      In each  In all  Use
                          cluster
========================  =======  ======  ========================================
``sg13g2_nand2_1``        2        106     logic
``sg13g2_nor2_1``         2        106     logic
``sg13g2_inv_2``          2        106     logic
``sg13g2_buf_4``          2        106     logic, or a net that needs two new loads
``sg13g2_mux2_1``         2        106     logic, register enables
``sg13g2_nand3_1``        1        53      logic
``sg13g2_nor3_1``         1        53      logic
``sg13g2_a21oi_1``        1        53      logic
``sg13g2_o21ai_1``        1        53      logic
``sg13g2_xor2_1``         1        53      logic
``sg13g2_xnor2_1``        1        53      logic
``sg13g2_dlygate4sd3_1``  1        53      hold delay
``sg13g2_sdfrbp_1``       2        106     registers
``sg13g2_antennanp``      2        106     antenna diodes for new wiring
``sg13g2_tielo``          1        53      drives the cluster's tie-low net
``sg13g2_tiehi``          1        53      a constant 1 for an ECO
all                       23       1,219
========================  =======  ======  ========================================

Of the clusters, 37 sit on a grid of 220 x 200 um whose alternate rows are
shifted by half a pitch, one is placed in the network's switch channel, and
15 were added where cells were left farther than 180 um from a cluster.
The picture in :doc:`floorplan` (Spare cells) shows them on the final
layout.
Every logic cell lies within 180.7 um (Manhattan) of a cluster centre.

The cells of cluster ``cN`` (``c0`` to ``c52``) are named
``spare_cN_KIND_M``, for example ``spare_c12_mux2_1_0``, and the ties
``spare_cN_tielo`` and ``spare_cN_tiehi``.
Every spare input, each flop's ``D``, ``SCD``, ``SCE``, ``CLK`` and
``RESET_B`` included, is on the cluster's tie-low net ``spare_cN_lo``, so
every spare sees constant inputs and draws no clock power.
The tie-high output is left free, and the antenna diodes are unconnected
until an ECO needs them.
The spare flops are tied off and on no scan chain, so the chains keep the
lengths given under Scan.
The spares are part of the netlist, the SPEF and the GDS like any other
cell, and their outputs drive nothing.

Every net of the block drives at most seven loads, one below the cells'
Liberty limit of eight, so that an ECO can tap any data, reset, scan-enable
or clock net once (``make fanout-report``).
The hand-off SDCs keep the Liberty's limit of eight, which an ECO's tap
may reach.
The tie-low nets (45 loads each) are constants and exempt.

The spare list ships as ``views/pirita_demod_spares.json``:

================  ==================================================================
Field             Meaning
================  ==================================================================
``kinds``         the spare kinds and their count in each cluster
``clusters``      for each cluster its name, centre (``x_um``, ``y_um``), origin
                  (``grid``, ``region`` or ``reach``), tie cells and tie-low net,
                  and each spare's instance, cell, kind, inputs and outputs
``pitch_um``      the grid's pitch along a row
``row_pitch_um``  the pitch between the grid's rows
``reach_um``      the greatest distance allowed from a logic cell to a cluster
                  centre
================  ==================================================================

Metal-only ECOs
---------------

A fix after the base masks is built from spare cells and new wiring on
Metal1 to Metal3, so an ECO changes five masks only: Metal1, Via1, Metal2,
Via2 and Metal3.
Everything else stays as in the base: the base layers, the pins and their
order, the outline and every layer from Via3 up.
The sign-off's frozen check compares each ECO layout with the base on these
points, and the ECO's GDS is compared with the base's layer by layer.
The LEF and the chip floorplan therefore stay valid through an ECO, and the
chip's use of TopMetal2 over the block is not affected.
The Liberty models and the hand-off SDCs change only by the timing of the
patched paths, and are issued again with each ECO, together with the GDS,
the netlist and the SPEF.
A register added by an ECO takes a spare flop, which is stitched in metal
into a shortest chain, so the chain lengths change (:doc:`eco`, Trials on
the base).
:doc:`eco` describes the flow and the checks that an ECO must pass before
release.

Release 3.0 layout
------------------

Release 3.0 is laid out again from its RTL, so every mask is new; the
outline, the pins and their order and place, the macros' places and
orientations, the spare clusters, the decap and the power grid's plan are
those of release 2.1 and 2.2, and the LEF's pins and obstructions are
unchanged (``make check-outline`` against release 1.0 passes).
A chip that took release 2.2 takes release 3.0 as a new full mask set with
the same floorplan.
Release 2.2's five-mask change is part of the new base, so its views in
its own commit (c12df23) no longer apply.

The new clock gates change the tree (see Clocks): the mean ``clk``
arrival at the slow corner moved from 1.721 to 1.884 ns late, and the
port registers behind the sample pins' gate are clocked earliest, 0.249 ns
before the mean at the slow corner (0.086 ns at the fast), against the
sign-off's 0.5 ns limit on skew at the port registers; ``apb_clk``'s port
registers lie within 0.017 ns of their mean.
The hand-off SDCs give the arrivals that the budgets count from.

Known limits
------------

* The frequency estimate from the 64-sample preamble limits the block to
  bursts above about 18 dB sample SNR (specification, Known limits).
* ``no_preamble`` (from release 2.2) is specified for noise-only slots at the
  test cases' noise level and for bursts of 64 samples or more at 10 dB or
  better, within 0.003 cycles per sample of frequency offset
  (specification, Known limits).
* ``WORKERS`` is 4; the two-worker build is simulated but not laid out.
* Hold into a worker SRAM data input passes by 34 ps at the fast corner
  (from the front end's packer's ``wr_data``).
* The 140 MHz grade keeps 0.283 ns of setup at the slow corner, on a
  worker SRAM's read into its read register on the late branch;
  ``out_tready``, the worst path of releases 2.0 to 2.2, keeps 1.010 ns.
* The worker SRAM read registers' late branch is built after the tree by
  the project's own script; the sign-off sees it as ordinary clock tree.
* The Liberty models cover ``func`` only; shift is timed from the netlist
  with its SPEF and the shift SDC.
* Both Liberty models and both SPEFs come from one parasitic extraction with
  the kit's nominal rules, scaled by 1.12 for the slow corner and 0.88 for
  the fast, because the kit gives no extraction for each corner.
* Metal density, crosstalk and the inside of the SRAMs were not checked.

Hand-off views
--------------

``make views`` builds the GDS, the LEF abstract, the Liberty models at the
slow and fast corners, the netlist with a SPEF for each corner and an SDC
for each mode and corner, copies the spare list, and ``make check-views``
checks them (own checks).
The reference model (``model/``) and its format notes (:doc:`format`,
:doc:`model`) are part of the hand-off: :doc:`model` tells how to run it on
one burst and how its packet is compared with the RTL's.
