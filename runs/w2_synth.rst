First synthesis of the two-worker derivative
============================================

``make synth DESIGN=pirita_demod_w2 THREADS=8`` synthesized the derivative's
RTL of commit 719f411 (``pirita_demod_w2``, ``WORKERS`` = 2, one 1024x64
macro a worker, one 512x16 macro a bank) with the flow's script against the
120 MHz constraints and the free load of seven (run ``w2_synth``).
Counts are those of ``flow/cell_count.py``.

==========================  =================  =====================================
Figure                      ``pirita_demod_w2``  Release 3.0's build at two workers
                                                 (eight macros, run ``synth_workers``)
==========================  =================  =====================================
all cells, macros included  21,001             20,810
standard cells              20,997             20,802
logic cells                 19,529             19,581
buffers                     1,458              1,211
flip-flops                  3,222              3,357
clock gates                 34                 10
macros                      4                  8
standard-cell area (um2)    319,231            323,943
macro area (um2)            618,511            712,918
==========================  =================  =====================================

The flip-flops are 135 fewer than the eight-macro build's: the 64 read
registers and the selects of each worker's second macro and the bank's
high-half selects are gone, and the clock gates of release 3.0 add none.
The 34 clock gates are the 24 of release 3.0 outside the workers and the
banks, one for each worker's logic, captures and memory (6), one for each
edge that a worker sends to its neighbour (2, against 6 at four workers)
and one for each bank (2), as the plan expected (design review D3).
With 3,222 flip-flops the eight chains hold about 403 each.

Synthesis met 8.333 ns by its own estimate with 0.009 ns to spare, on the
CORDIC step (``u_cordic.step`` to ``u_cordic.x``, 52 levels); the next
paths are the derotator's phase accumulator (0.152 ns) and ``out_tready``
into the output unit's counters (0.217 ns).

The specification's planned size for the derivative becomes 21,000 cells,
the count of this synthesis rounded to the hundred, against the plan's
estimate of about 21,000; the locked ``cells`` setting of 42,000 is twice
it and stays a ceiling, not the plan.
The outline that ``flow/outline.py`` derives from this netlist at 46% and
1.3:1 is a core of 1,628.16 x 1,254.96 um and a die of 1,648.32 x
1,277.64 um (2.106 mm2), against the plan's 1.63 x 1.26 mm.
The outline is not frozen by this run.
