First run to GDS
================

``make all`` took the RTL from synthesis through the clock tree, global and
detailed routing, fill and the final reports to a merged GDS, with eight
threads.
The stages after placement are new: ``flow/cts.mk`` with its hook
``flow/cts_post.tcl``, and ``flow/route.mk`` with ``flow/grt_pre.tcl`` and
``flow/grt_post.tcl``.

.. image:: route_first.png
   :width: 400

==================  =====================================================
Stage               Time
==================  =====================================================
synthesis           10 s
floorplan           7 s
placement           15 s
clock tree          15 s (tree, port budgets, setup and hold repair)
global route        10 s (repair, antennas)
detailed route      8 s (with fill)
final reports       9 s
GDS merge           14 s
==================  =====================================================

Results
-------

=====================================  =========================================
Figure                                 Value
=====================================  =========================================
setup WNS, TNS (slow, sign-off)        +0.955 ns, 0.000 ns
hold WNS (fast, sign-off)              +0.034 ns
global route overflow                  0, after 3 extra rounds; tightest gcell
                                       89%
router violations                      0, after 5 rounds
antennas                               34 after global route, 101 after
                                       detailed route; 0 left (7 diodes)
clock buffers                          705 on ``clk``, 29 on ``apb_clk``,
                                       8 behind the SRAM gates
hold buffers                           224 after the tree, 110 at global route
standard-cell area                     579,108 um2 (without fill), 50% of the
                                       core with the macros
=====================================  =========================================

The timing figures are those of the sign-off run ``signoff_first`` on this
layout.
The worst setup path is still the worker SRAM read into ``read_data_held``,
and the worst hold end is an SRAM data input at the fast corner.
The flow repairs hold to 0.1 ns at global route, and the detailed routes took
66 ps of it.

The repairs no longer buffer nets against switching neighbours, which no
limit asks for (``tools/README.rst``).
Every clock gate drives one clock buffer, and the tree below it.

What failed
-----------

The sign-off's electrical check found ``scan_in[2]`` wired straight to its
first scan flip-flop: timing repair after the tree had removed the port buffer
that scan stitching put there.
Run ``port_buffer`` mends it.
The log lines are in ``tools/logs/route_first.txt``.
