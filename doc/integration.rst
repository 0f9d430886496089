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
The views that the chip reads stand in ``views/`` (one LEF and one pair of
Liberty models for the layout, and an SDC for each grade, mode and corner,
committed) and ``build/views/`` after ``make views`` (GDS, netlist and
SPEF).
The figures below come from run ``grade140`` unless another run is named.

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
``out_tready`` reaches the output unit's packet and short-packet counters
through up to 19 gates (the placement triage in run ``grade140``); that
path is the worst setup path of the 140 MHz grade.
The scan ports have a buffer beside the pin too.
The LEF gives each pin its drawn shape, and the obstructions on Metal1 to
TopMetal1 leave a gap of one spacing around each pin.

Clocks
------

=============================  ====================  ==========  ============================  ============================
Clock                          ``func``              Shift       Insertion delay, slow (ns)    Insertion delay, fast (ns)
=============================  ====================  ==========  ============================  ============================
``clk``                        8.333 or 7.142 ns     40 ns       1.529 early, 1.690 late       0.611 early, 0.676 late
``clk``, worker SRAM read      (as ``clk``)          40 ns       1.79 to 2.15 late             0.70 to 0.86 late
registers (``read_clk_*``)
``apb_clk``                    20 ns                 40 ns       0.468 early, 0.517 late       0.199 early, 0.220 late
=============================  ====================  ==========  ============================  ============================

The insertion delay is the arrival at the register that lies nearest the
mean of the tree's arrivals, at each corner; the tree is the same in both
grades.
The worker SRAM read registers (``read_data_held``, 64 in each worker) sit
on a clock branch of their own, 0.65 to 0.80 ns after their SRAM's
``A_CLK`` at the slow corner (0.22 to 0.28 ns at the fast), because at
140 MHz the SRAM's access leaves them short otherwise (specification, Speed
grades); only their insertion delay rises.
They lie on no port path, so the chip need not balance against them.
Against release 1.0 the mean ``clk`` arrival moved from 1.525 to 1.690 ns
late at the slow corner and from 0.633 to 0.676 ns at the fast (the
hand-off SDCs give both), so a chip that balanced its clock to release 1.0
must move it by that difference.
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
5.4 ns on ``smp_*`` becomes an input delay of 7.090 ns after the edge at the
``clk`` pin at the slow corner, and an output budget of 5.4 ns an output
delay of 3.710 ns, in either grade.
A chip whose clock reaches the block's pin earlier or later than its own
registers must move the budgets by the difference.
The budgets are the same nanoseconds in both grades, because they come from
the neighbours' logic and wires; at 140 MHz the block keeps 1.49 ns of
the 7.142 ns period for ``smp_*`` (design review S3).

=================  ============  ===========  ==========================  ==========================  ===================
Ports              Clock         Budget (ns)  Worst setup slack, 120 MHz  Worst setup slack, 140 MHz  Worst hold slack
                                              slow / fast (ns)            slow / fast (ns)            slow / fast (ns)
=================  ============  ===========  ==========================  ==========================  ===================
``smp_*`` in       ``clk``       5.4          1.469 / 2.227               0.278 / 1.036               0.592 / 0.179
``smp_ready``      ``clk``       5.4          2.279 / 2.493               1.088 / 1.302               0.295 / 0.116
``desc_*`` in      ``clk``       3.75         3.098 / 3.881               1.907 / 2.690               0.605 / 0.175
``desc_ready``     ``clk``       3.75         3.846 / 4.114               2.655 / 2.923               0.358 / 0.137
``out_tready``     ``clk``       3.3          1.301 / 3.411               0.110 / 2.220               0.992 / 0.337
``out_*`` out      ``clk``       3.3          3.386 / 4.259               2.195 / 3.068               0.497 / 0.181
``apb_p*`` in      ``apb_clk``   9.0          6.749 / 9.216               6.749 / 9.216               0.449 / 0.145
``apb_p*`` out     ``apb_clk``   9.0          10.092 / 10.489             10.092 / 10.489             0.411 / 0.137
=================  ============  ===========  ==========================  ==========================  ===================

The slacks are those of the final netlist with its SPEF and each grade's
project constraints (``make check-views``); the Liberty models alone, with
each grade's hand-off SDC, give the same within 9.5 ps at both grades.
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
  status again within six ``apb_clk`` cycles of the release.
* After a core reset, ``CONFIG`` reaches the core again within three
  ``apb_clk`` and four ``clk`` cycles of the release; a burst that starts
  in that window takes the reset value.

Outside a burst, ``smp_ready`` stays low while no descriptor is queued, so
the channelizer must be able to hold its output until the scheduler has
sent the next descriptor.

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
VDD    0.103% (1.23 mV)              0.120% (1.44 mV)              3% (36 mV)
VSS    0.077% (0.92 mV)              0.090% (1.08 mV)              3% (36 mV)
=====  ============================  ============================  ==================

These are the block's own drops at each grade's workload power, from the
TopMetal2 crossings down; the chip adds its grid's drop and must keep the
sum within its own budget.
On release 1.0's layout, with the chip's straps 50 um and 100 um further
north, the drop at 120 MHz was at most 0.139% on VDD and 0.132% on VSS
(runs ``feed_offset_50`` and ``feed_offset_100``), so the block did not
depend on where the chip's grid falls; those offsets were not run again on
the new layout, whose grid and feed points are the same.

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
resets directly, and ``scan_en`` also enables every clock gate.

=====  ======  ======================================  ===========================
Chain  Length  First flip-flops                        Lockup latch
=====  ======  ======================================  ===========================
0      588     ``clk``                                 none
1      589     ``clk``                                 none
2      588     ``clk``                                 none
3      589     60 on ``apb_clk``, then 529 on ``clk``  ``scan_lockup_3``
4      588     ``clk``                                 none
5      589     ``clk``                                 none
6      588     79 on ``apb_clk``, then 509 on ``clk``  ``scan_lockup_6``
7      589     ``clk``                                 none
=====  ======  ======================================  ===========================

``scan_in[i]`` drives chain ``i`` and ``scan_out[i]`` ends it.
``scan_in[3]`` and ``scan_in[6]`` are timed against ``apb_clk`` and the
other scan ports against ``clk``, each with 10 ns of the 40 ns shift period
for the tester on either side.
Each lockup latch (``sg13g2_dllrq_1``) is open while ``apb_clk`` is low, so
the first ``clk`` flip-flop after it has half a period of setup and of hold
margin (run ``scan_shift``).
No chain begins or ends on a worker SRAM read register, and each scan hop
into a read register's branch passes the branch's own delay cells, so that
shift keeps its hold margin (run ``grade140``).
The chains were shifted in simulation through every flip-flop (own check
``scan-sim``).
No capture mode is constrained and no test patterns are delivered.

Power
-----

On the sustained workload (five bursts back to back, ``apb_clk`` at
50 MHz), at the typical corner:

=====================  ==========================  ==========================
Figure                 ``clk`` at 120 MHz          ``clk`` at 140 MHz
=====================  ==========================  ==========================
total                  56.8 mW                     66.2 mW
in the SRAMs           18.0 mW                     21.0 mW
in the clock tree      9.3 mW                      10.8 mW
internal / switching   46.5 / 10.3 mW              54.2 / 12.0 mW
leakage                0.06 mW                     0.06 mW
=====================  ==========================  ==========================

The activity comes from a simulation without cell delays, so glitch power is
left out.
The block holds 2.2 nF of decap cells.

Known limits
------------

* The frequency estimate from the 64-sample preamble limits the block to
  bursts above about 18 dB sample SNR (specification, Known limits).
* ``WORKERS`` is 4; the two-worker build is simulated but not laid out.
* Hold into a worker SRAM data input passes by 37 ps at the fast corner.
* The 140 MHz grade keeps 0.110 ns of setup at the slow corner, on
  ``out_tready`` to the output unit's packet counter; the worker SRAM read
  keeps 0.33 ns with its read registers on the late branch.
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
for each mode and corner, and ``make check-views`` checks them (own checks).
The reference model (``model/``) and its format notes (:doc:`format`,
:doc:`model`) are part of the hand-off: :doc:`model` tells how to run it on
one burst and how its packet is compared with the RTL's.
