Power of release 2.2 by unit and kind
=====================================

The sign-off's power check gives one total for the block and splits it into
four groups only (macro, clock network, sequential and combinational).
This run (``power_r22``) splits the same total by unit and by kind of
power, to size savings such as clock gating.

The figures are those of run ``no_preamble``'s power check at 120 MHz
(sign-off folder ``build/signoff/np_120_power``, the ``--only power,ir
--record`` run of configuration ``pirita_demod_no_preamble``) on release
2.2's layout (commit c12df23), at the typical corner (1.20 V, 25 C) with
the check's own parasitics, and with the activity of the testbench's
sustained workload (``case_folder=cases,test=workload``, 399 us).
The check reported:

::

  PASS  power        4 of 4 items passed, 202 s
          note: activity comes from a run without cell delays, so glitch power is left out
  figures: power_mw=57.596

Method
------

``make power-breakdown RUN=np_120_power`` (``scripts/power_breakdown.py``
with ``scripts/power_breakdown.tcl``, four threads, 81 s) reads the Liberty
files, database, parasitics, port loads and activity file that the check's
own script names, and applies the activity by pin name as that file does.
The power of every instance is computed once as the check does, and again
for the registers with the toggle rate of every pin but the clock at zero.
The duty of those pins is kept, so that the clock pin's state-dependent
tables weigh as before.
The register internal power of the second pass is given as register clock
pins, and the rest of the register power (internal and output switching)
as register data.
The power that the clock buffers spend to charge the register clock pins
is their own switching power, so it stays under the clock tree.
Leakage is one kind for every cell, the SRAMs included.

Cells named after a unit belong to it, with the clock gates, SRAMs and
their tie cells, and decap, fill, antenna and spare cells form a row of
their own (together 111,024 of 142,546 instances).
Every other cell takes the majority unit of its loads, followed through
unnamed cells to the registers and SRAMs they reach.
The 114 cells whose loads reach no unit (70 output port buffers, scan
output buffers and some repair buffers) take the majority unit of their
drivers.
A clock buffer takes the majority unit of the cells it clocks, and a
buffer above several units stays in the clock tree row (51 buffers,
1.051 mW).

The script fails, with a line that starts ``BREAKDOWN FAIL``, on a missing
input, an unparsed line, an instance without a unit, a pin without
activity, or a total or check group more than 0.5% away from the check's
figures.
Here every instance got a unit, the total was 57.596 mW against the
check's 57.596 mW, and the macro, clock, sequential and combinational
groups agreed with the report's to within 1 nW.
``make power-breakdown-case`` runs it with a hand-written activity file of
six entries (``tests/cases/power_breakdown/``), and it fails as it must:

::

  BREAKDOWN FAIL openroad stopped with code 1: NO ACTIVITY on 134452 pins (log build/power/case/openroad.log)

By unit
-------

Power in mW.
The clock tree column holds the clock buffers and gates of each unit.

============================  ========  ========  ========  ========  ========  ========  ========  =========
Unit                          SRAM      Clock     Register  Register  Comb.     Leakage   Total     Share (%)
                                        tree      clock     data
============================  ========  ========  ========  ========  ========  ========  ========  =========
descriptor queue              0.000     0.139     0.558     0.005     0.001     0.000     0.702     1.2
framer                        0.000     0.122     0.455     0.050     0.021     0.000     0.647     1.1
NCO and derotator             0.000     0.323     0.872     0.145     0.203     0.000     1.544     2.7
correlator                    0.000     0.191     0.430     0.025     0.074     0.000     0.719     1.2
CORDIC and estimator          0.000     0.191     0.538     0.001     0.001     0.000     0.732     1.3
packer                        0.000     0.257     0.585     0.050     0.077     0.000     0.969     1.7
burst context                 0.000     0.150     0.442     0.000     0.002     0.000     0.595     1.0
rest of front end             0.000     0.000     0.000     0.000     0.000     0.000     0.000     0.0
worker 0                      3.405     1.274     2.241     0.992     1.294     0.001     9.208     16.0
worker 1                      3.404     1.333     2.406     0.997     1.359     0.001     9.501     16.5
worker 2                      3.409     1.438     2.423     1.032     1.442     0.002     9.746     16.9
worker 3                      3.404     1.346     2.221     1.019     1.364     0.001     9.356     16.2
network logic                 0.000     0.556     1.179     0.583     0.467     0.000     2.785     4.8
bank 0 (SRAM)                 1.094     0.009     0.000     0.000     0.014     0.000     1.116     1.9
bank 1 (SRAM)                 1.096     0.009     0.000     0.000     0.015     0.000     1.119     1.9
bank 2 (SRAM)                 1.101     0.009     0.000     0.000     0.020     0.000     1.130     2.0
bank 3 (SRAM)                 1.097     0.009     0.000     0.000     0.021     0.000     1.126     2.0
burst control                 0.000     0.076     0.364     0.029     0.012     0.000     0.482     0.8
output unit                   0.000     1.133     2.766     0.039     0.020     0.001     3.959     6.9
APB side                      0.000     0.277     0.767     0.001     0.000     0.000     1.046     1.8
core reset                    0.000     0.000     0.010     0.002     0.000     0.000     0.013     0.0
clock tree above units        0.000     1.051     0.000     0.000     0.000     0.000     1.051     1.8
decap, fill, antenna, spares  0.000     0.000     0.000     0.000     0.001     0.049     0.050     0.1
Total                         18.010    9.889     18.259    4.971     6.409     0.058     57.596    100.0
============================  ========  ========  ========  ========  ========  ========  ========  =========

The front end takes 5.908 mW (10.3%), of which 3.880 mW are register
clock pins and 0.276 mW register data.

By kind
-------

============================  ======  =========
Kind                          mW      Share (%)
============================  ======  =========
SRAM                          18.010  31.3
clock tree and gates          9.889   17.2
register clock pins           18.259  31.7
register data                 4.971   8.6
combinational                 6.409   11.1
leakage                       0.058   0.1
Total                         57.596  100.0
============================  ======  =========

Register clock pins take more than three times the power of register data.
Most registers outside the workers load rarely on this workload, while
their clock pins toggle every cycle.

Register groups and clock trees
-------------------------------

The make target also lists groups of instances by name.
Register power is in mW, and the clock trees' power (internal, switching
and leakage of their buffers) is in the last column, with the number of
buffers in parentheses.

===========================================  =====  ==========  =====  ==========
Group (name)                                 Flops  Clock pins  Data   Buffers
===========================================  =====  ==========  =====  ==========
``u_frontend.u_framer``                      101    0.455       0.050  \-
``u_frontend.u_packer``                      142    0.585       0.050  \-
``u_frontend.u_derotator``                   208    0.872       0.145  \-
``u_frontend.u_correlator``                  103    0.430       0.025  \-
``u_frontend.u_estimator``                   123    0.538       0.001  \-
``u_frontend.u_context``                     91     0.442       0.000  \-
``u_frontend.u_queue``                       109    0.558       0.005  \-
``u_ctrl``                                   77     0.362       0.029  \-
``u_output.lane``                            510    2.115       0.031  \-
other ``u_output`` registers                 137    0.652       0.007  \-
``u_apb.u_status_receiver``                  85     0.173       0.000  \-
``u_apb.u_status_sender``                    84     0.410       0.001  \-
other APB registers, with ``u_apb_reset``    67     0.184       0.000  \-
main clock leaves (``clkbuf_leaf_*_clk``)    \-     \-          \-     3.162 (294)
main clock above the leaves                  \-     \-          \-     1.128 (66)
gated worker trees (``clkbuf_*__NNNNN_``)    \-     \-          \-     4.555 (453)
``apb_clk`` tree                             \-     \-          \-     0.190 (28)
worker SRAM read branch (``read_clk_*``)     \-     \-          \-     0.735 (60)
===========================================  =====  ==========  =====  ==========

The gated trees are those behind the four workers' logic gates, whose
outputs toggle in 88% of the cycles.
The output lanes load only when their worker shifts a decision out
(``g_worker[w].u_worker.u_sequencer.decision_valid``, which is
``dec_shift[w]``), high in 1.34% of the cycles for every worker.

Changes sized from the breakdown
--------------------------------

Each change below was sized from the tables above before it was made.
A gate saves the clock-pin power of the registers behind it and the power
of their leaf buffers in the cycles in which it is shut, so each expected
saving is the group's register clock pins and its share of the unit's clock
tree, times the fraction of cycles in which the gate is shut.
The open fractions are the duties of the enables in the check's activity
file, listed above.

===  ============================================  ==========================  ==========================  ========
#    Change                                        Registers and open          Breakdown figure (mW)       Expected
                                                   fraction                                                (mW)
===  ============================================  ==========================  ==========================  ========
1    Output lanes, each on its worker's            638 of 647 flops; lanes     2.115 + 0.609 clock pins,   3.8
     ``dec_shift``; status word on ``pkt_start``,  open 1.3% of cycles, the    1.133 tree
     data word while sending, counters on the      rest below 0.3%
     last word offered
2    Sample path: framer port registers on         93 of 101 and 134 of 142;   0.419 + 0.552 clock pins,   1.1
     ``smp_ready``, items on a sample or a cut,    open about 22%              0.379 tree
     count and drops on a transfer; packer word
     and write registers on their loads
3    NCO on a load or a sample; derotator lookup,  160 of 208; open 22%        0.671 clock pins, 0.323     0.8
     product and output stages each on its valid,                              tree, 0.35 data and logic
     holding between samples
4    Correlator terms on preamble samples (held    100 of 103; open 0.7%       0.417 clock pins, 0.191     0.6
     between), half sums on ``term_valid``                                     tree
5    CORDIC from start to its last step;           120 of 123; open 0.3%       0.525 clock pins, 0.191     0.7
     estimator results on CORDIC done and the                                  tree
     difference
6    Burst context on a start, finish, release,    91 of 91; open below 1%     0.442 clock pins, 0.150     0.6
     write or estimate                                                         tree
7    Descriptor queue entries on a descriptor      82 of 109; open below 0.1%  0.420 clock pins, 0.104     0.5
     taken                                                                     tree
8    APB status copy: the sender's held word on a  160 of 169; open below      0.553 clock pins, 0.19      0.7
     send, the receiver's copy on the handshake's  0.1%                        tree
     copy
9    Worker captures (held symbol, metric word,    128 and 48 to 96 a worker;  about 0.56 and 0.18 to      1.6
     staging word, first LLR) on their captures,   captures open about half    0.36 a worker (register
     and each sub-block edge pair on its save,     the running cycles, edges   power of run
     behind the worker's gate                      once a half-iteration       ``no_preamble``), tree
10   The gates themselves (34 ``sg13g2_slgcp_1``   \-                          12 existing gates draw      \-0.3
     with their enables)                                                       0.09 mW
11   Downsizing after global route where the 140   combinational and repair    6.409 combinational         0.2
     MHz constraints leave setup slack beyond the  cells
     repair margin
===  ============================================  ==========================  ==========================  ========

Together the changes are expected to save about 10.3 mW at 120 MHz, which
would take the block from 57.6 to about 47.3 mW, below the goal of 51.8 mW.
At 140 MHz the same cut scales with the clock, to about 12 mW of 67.1 mW.

Three more items were looked at and left:

* Worker SRAM accesses. Every access of the schedule is used on this
  workload: a CPM half reads each sample word twice (forward and backward,
  the backward branch metrics need the samples again) and writes and reads
  each metric word once, and a code half writes and reads each metric word
  once. The reads past a short burst's end, whose data the zero-sample path
  replaces, do not occur on the workload's full-length bursts, so removing
  them saves nothing here.
* Holding the worker SRAMs' data inputs while the macros are disabled. The
  inputs toggle at 2.1e7 per second a pin (0.165 pJ a toggle, about
  0.22 mW a worker), but the hold needs a 64-bit register a worker, whose
  clock pins would cost about as much. The address inputs draw under
  0.01 mW. Neither was made.
* Idle arithmetic in the workers. The branch-metric, add-compare-select
  and LLR registers already load only on their captures; the CPM branch
  metrics load in every cycle, but their input symbol holds still through
  every code half, so they do not toggle then. No worker hold was added.
  The front end's held stages (changes 2 to 4) are the idle arithmetic of
  this release.

Left out
--------

Glitch power is left out, because the activity comes from a simulation
without cell delays.
The SRAMs' power is that of their Liberty models at the typical corner, and
nothing inside them was computed here.
The 140 MHz grade's check (run ``no_preamble_140``, 67.1 mW) was not broken
down.
The attribution of unnamed cells follows connectivity only, so a cell
shared by several units counts wholly in the one that most of its loads
belong to.
