First synthesis at both worker counts
=====================================

``make synth-counts`` synthesized the RTL at ``WORKERS`` = 4 and 2 with the
same script and constraints as the flow (slow corner, 8.333 ns).
Counts are those of ``flow/cell_count.py`` on each netlist.
Logic cells leave out buffers and ties, as the sign-off size figure does.

==========================  ============  ============
Figure                      WORKERS = 4   WORKERS = 2
==========================  ============  ============
all cells, macros included  30,412        20,810
standard cells              30,404        20,802
logic cells                 28,940        19,581
buffers                     1,454         1,211
flip-flops                  4,712         3,357
clock gates                 12            10
macros                      8             8
standard-cell area (um2)    465,256       323,943
==========================  ============  ============

Synthesis met 8.333 ns by its own layout estimate at both counts, with
0.02 ns to spare.
The four-worker count lies within 2% of the planned 31,000 cells, so the
planned size stands and ``WORKERS`` stays at 4, the only count that meets the
throughput.
The RTL was still changing during these runs, and the counts moved by up to
3% between the day's syntheses.
