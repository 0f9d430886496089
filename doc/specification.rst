Pirita-DEMOD specification
==========================

Pirita-DEMOD demodulates and decodes return-link bursts of binary 2RC CPM
for the satellite gateway chip.
It is one flat IHP SG13G2 block, ``pirita_demod``, with four SISO workers,
four extrinsic banks and eight SRAM macros, in two speed grades from one
layout: 120.0 MHz (8.333 ns) and 140.0 MHz (7.142 ns), described under
Speed grades.
Each burst carries a 32-symbol preamble and 1,024 coded bits: 510
information bits and two tail bits, coded by a 4-state rate-1/2
convolutional code (generators 5 and 7 octal) and interleaved by an
almost-regular permutation.
The workers alternate between the CPM trellis and the code trellis, and
pass extrinsic LLRs between them through the banks and the interleaver
switch.

The ports, registers and packet formats are in :doc:`interface`.
The arithmetic of every unit, which the reference model defines bit for
bit, is in :doc:`format`.
The floorplan and power grid are in :doc:`floorplan`.

Units
-----

=====================  ==========================  ================================================================
Unit                   Instance                    Contents
=====================  ==========================  ================================================================
Burst front end        ``u_frontend``              port registers, descriptor queue, burst framing, preamble
                                                   correlator, one iterative CORDIC, 24-bit NCO derotator, packer,
                                                   two burst contexts
SISO worker (x4)       ``g_worker[i].u_worker``    sequencer, CPM and code branch metrics, one 4-state ACS for both
                                                   trellises and directions, LLR unit, edge-metric registers,
                                                   memory port, clock gates for the worker and its memory
Interleaver network    ``u_network``               four address generators, 4x4 switch in both directions, four
                                                   bank wrappers with clock gates
Burst control          ``u_ctrl``                  iteration and phase sequencer, memory arbitration, global stall
APB registers          ``u_apb``                   APB slave in the ``apb_clk`` domain, crossings to the core
Output                 ``u_output``                512-bit decision buffer, status word, AXI4-Stream stage
=====================  ==========================  ================================================================

SRAMs, clock gates, synchronizers and reset synchronizers are used only
through the wrappers ``sram_512x64``, ``sram_256x16`` (``sram_1024x64`` and
``sram_512x16`` at two workers), ``clock_gate``, ``sync_2ff`` and
``reset_sync``.

Worker count
~~~~~~~~~~~~

The parameter ``WORKERS`` takes the values 2 and 4.
Four is the planned value of ``pirita_demod`` and the only one that meets
its throughput target, since two workers need 4,096 / 2 = 2,048 cycles an
iteration and about 16,900 cycles a burst.
Two workers are the derivative ``pirita_demod_w2`` (see Two-worker
derivative), with one 1024x64 macro a worker and one 512x16 macro a bank.
Eight workers would keep the interleaver free of contention (see
:doc:`format`) but exceed the macro budget.
The first synthesis was run at both values (run record
``runs/synth_workers.rst``), with two 512x64 macros a worker and two
256x16 macros a logical bank at two workers, as release 3.0's build then
had them.

=============  ===================  ========================  ===========  ==================
``WORKERS``    Cells, macros in     Logic cells (no buffers   Flip-flops   Burst interval
                                    or ties)                               (cycles, simulated)
=============  ===================  ========================  ===========  ==================
4              30,412               28,940                    4,712        8,712
2              20,810               19,581                    3,357        16,900
=============  ===================  ========================  ===========  ==================

The burst interval is the testbench's ``burst_cycles`` in its ``workload``
run, the longest time between two packet ends.
The testbench runs all twelve of its runs at either count, against the
model's packets for that count (``tb/README.rst``).

The four-worker count lies within 2% of the planned 31,000 instances, so
the planned size stands.
The sign-off's ``cells`` setting of 62,000 is a ceiling on the instance
count, not the planned size: it is twice the plan because synthesis
settings alone move the count by about half.
The planned size is judged against the 31,000 here and in the README's size
row.
``WORKERS`` is 4 (design review R5).

Decoding schedule
-----------------

Worker ``w`` owns data symbols ``256w`` to ``256w + 255`` and code steps
``128w`` to ``128w + 127``.
An iteration is a CPM half-iteration followed by a code half-iteration.
Each half-iteration is a forward pass, which stores state metrics, and a
backward pass, which computes the LLRs.

=======  =============================================  ===========================================  =====================
Phase    Forward pass                                   Backward pass                                Worker memory use
=======  =============================================  ===========================================  =====================
CPM      256 cycles, one trellis step and one a-priori  256 cycles, one extrinsic LLR written a      every cycle
         read a cycle                                   cycle
Code     256 cycles, one coded bit a cycle (a step      256 cycles, one extrinsic LLR written a      every other cycle
         every two cycles)                              cycle
=======  =============================================  ===========================================  =====================

An iteration takes 1,024 cycles plus at most 64 cycles of fill, which
drains the pipelines between passes and lets the writes of one phase
retire before the reads of the next.
The state-metric update is a single-cycle loop: add, compare, select,
subtract the previous step's best metric and saturate to 6 bits.
Branch metrics are computed in pipeline stages ahead of it.

In the first CPM half-iteration the a-priori input is forced to zero, so
the banks are never cleared between bursts.
In the last code backward pass the workers also shift the 510 information
decisions into the output unit.
The edge metrics that pass between neighbouring workers, and the fixed
edges of workers 0 and 3, are given in :doc:`format`.

Throughput
~~~~~~~~~~

=======================================================  ==============
Item                                                     Cycles
=======================================================  ==============
8 iterations of at most 1,088 cycles                     8,704
sample-write stalls, at most one a written word (512)    512
burst start, buffer swap, edge initialization, packet    100
Total, against the 9,400 target                          9,316
=======================================================  ==============

Sample writes that fall in a code half-iteration use the free memory cycle
and do not stall.
A burst's samples arrive in at least 4,264 cycles (2,112 samples at one
every other cycle plus the estimation pause), so in sustained operation
the decoder sets the rate and the front end works one burst ahead.
The measured figure is ``bench_burst_cycles`` from the workload run of the
testbench: 8,712 cycles, with an iteration of 1,054 cycles (30 of fill).

Preamble-absent flag
--------------------

From release 2.2, bit 23 of the status word, ``no_preamble``, is set when a
burst's preamble correlation is too weak for a burst to be present.
Such a slot is empty or lost, or its descriptor names a terminal that did
not transmit.
The block decodes it like any other burst, and the flag lets the packet
processor tell it apart.
In release 2.1 bit 23 is always 0.

The CORDIC's ``x`` register ends each vectoring run at the magnitude of
its input times the CORDIC gain, about 1.647.
A half of the preamble is weak when this final ``x`` is below 8,192
(2^13), which the RTL tests as a NOR of ``x[19:13]``.
``no_preamble`` is 1 when both ``CA`` and ``CB`` are weak.
The result for ``CA`` is captured in the cycle in which its run is done,
because the next start loads ``CB`` into ``x``, and the flag is formed when
the run on ``CB`` is done.

The flag belongs to its burst.
It is stored in the burst context beside the phase estimate, one copy for
each burst in flight, and is taken into the status word when decoding
starts, as the phase field is, so ``LAST_STATUS`` carries it as well.
A core reset clears it with the rest of the context.
The preamble is derotated by the tilt alone, so the flag is the same for
every ``CONFIG`` setting (``freq_en`` and ``phase_en`` at 0 or 1).
A burst of fewer than 64 samples is judged on its zero-padded correlation
(:doc:`format`, Short bursts), so a one-sample burst is flagged.
A flagged burst is still decoded in full.
The decisions, the iteration count, the phase field, the throughput, the
read bound and the cycle behaviour at every port are those of release 2.1.

Threshold
~~~~~~~~~

The threshold was set with the reference model on 1,000 slots of each
generated kind, and every figure below was made by ``python3 -m
model.preamble_threshold``.
A slot is flagged exactly when ``max(x_a, x_b)`` is below the threshold,
where ``x_a`` and ``x_b`` are the final ``x`` of ``CA`` and ``CB``.
The nearest point of a set that must be flagged is therefore its largest
``max(x_a, x_b)``, and that of a set that must be clear its smallest.
The margin is the ratio between the nearest point and 8,192.

========================================  =====  ===========================  ==============  ====
Set                                       Slots  Nearest ``max(x_a, x_b)``    Margin          Flag
========================================  =====  ===========================  ==============  ====
noise only, standard deviation 9          1,000  2,290                        3.58 (11.1 dB)  1
silent, every sample 0                    1,000  0                            unbounded       1
bursts at 10 dB sample SNR                1,000  21,415                       2.61 (8.3 dB)   0
test-case bursts of 64 samples or more    22     23,268                       2.84 (9.1 dB)   0
========================================  =====  ===========================  ==============  ====

Every slot of every set lies on its own side of the threshold.
Noise is given as a standard deviation per component, and 9 is the test
cases' level.
The bursts at 10 dB have the nominal amplitude of 64, noise of standard
deviation 14.31 per component, a random carrier phase and a random
frequency offset from -0.003 to 0.003 cycles per sample.
No frequency range is stated for the estimator, so the study takes the
range of the model's noiseless decoding checks (:doc:`model`, Checks).
Noise alone keeps the flag set on all 1,000 slots up to a standard
deviation of 31.3 per component, 3.48 times the test cases' level, and the
first slot is missed at 31.4.

Bursts shorter than the preamble are not part of the clear set and take
their flag from the model.
Burst 6 of the ``malformed`` case (one sample, ``x`` of 725 and 0) is
flagged, and burst 7 (41 samples, ``x`` of 23,589 and 6,618) is clear.
A noiseless burst at the nominal amplitude crosses the threshold at 11
samples (Known limits).
The ``preamble_lengths`` test case holds one burst of 11 samples (``x_a`` =
8,043, flagged) and one of 12 (8,837, clear) at one carrier phase.

Known limits
------------

The frequency estimate rests on 64 preamble samples.
With Gaussian noise of standard deviation 9 per component (a sample SNR of
about 14 dB) its error is about 1.5e-4 cycles a sample rms, which turns the
phase by about 110 degrees across a burst, and the decoder has no phase
tracking to recover it.
Such a burst can fail at every iteration count (burst 0 of the ``noisy``
test case keeps over 200 bit errors after eight iterations), which is
within the estimator's theoretical bound for this preamble.
A longer preamble or decision-directed phase tracking would be needed to
work below about 18 dB; the block is specified for the preamble it has.
These figures come from the reference model (``python3 -m model.errors
noisy``) and a front-end sweep of 40 bursts a noise level that was not kept
as a script, so they are estimates.

The ``no_preamble`` flag of release 2.2 reports the strength of the
preamble correlation, not whether a burst is there or was decoded
correctly.
It is specified for the sets under Preamble-absent flag only.
A burst below about 10 dB sample SNR, or with a frequency offset beyond
0.003 cycles per sample, loses correlation and may be flagged or not.
A slot that holds a strong interferer is not flagged, because the
threshold is a fixed magnitude, which enough power in the preamble window
crosses whatever its source.
A noiseless burst at the nominal amplitude is flagged at 10 samples or
fewer and clear at 12 or more.
At 11 samples its ``x_a`` lies between about 7,990 and 8,230 with the
carrier phase, so its flag can take either value (reference model, 3,600
phases at zero frequency offset: 7,997 to 8,227, 66 bursts clear; offsets
within 0.003 cycles a sample keep these ranges).
The threshold is a constant of the RTL and no register changes it.

Memories
--------

Each worker has one ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784.48 x 191.34
um).

=============  ===================================================================
Words          Contents
=============  ===================================================================
0 to 127       sample buffer A, two symbols (four 16-bit samples) a word
128 to 255     sample buffer B
256 to 383     forward metrics with the stored a-priori LLRs: two CPM steps a word
               (4 x 6-bit metrics and one LLR each) or one code step a word
               (4 x 6-bit metrics and two LLRs)
384 to 511     unused
=============  ===================================================================

The front end fills one sample buffer while the workers decode from the
other.
In a CPM half-iteration every worker memory cycle is in use, so a sample
write stalls the four workers, the network, the banks and the phase
sequencer together for one cycle.
Each worker memory has its own clock gate, enabled by a worker access
without a stall or by a sample write to that memory, so the written memory
is clocked while its worker is held.
In a stall cycle every other worker memory has ``A_MEN`` low, so none
repeats the read that its held worker still presents.
Sample writes hold ``A_REN`` low, so ``A_DOUT`` keeps the last read across
the stall, and each ``A_DOUT`` register is held with its worker.
The packer issues at most one write in any eight cycles.

The four extrinsic banks are ``RM_IHPSG13_1P_256x16_c2_bm_bist`` (236.8 x
118.78 um).
They hold one LLR a word in bits 7 to 0, in code order: coded bit ``j`` is
in bank ``j / 256`` at address ``j mod 256``.

Every SRAM output is registered at the macro pins with no logic in between.
``A_DLY`` is tied to 1 and every ``A_BIST_*`` input to 0.

Interleaver network and the read bound
--------------------------------------

An a-priori read moves through fixed registers, one stage a cycle.

=====  ============================================  ===============
Cycle  Register                                      Placed
=====  ============================================  ===============
0      address generator output (bank and address)   worker region
1      switch address register                       switch channel
2      bank captures the address                     bank
3      bank read register                            at the bank pins
4      switch data register                          switch channel
5      worker a-priori register                      worker region
=====  ============================================  ===============

A stall freezes every stage, and stalls are at least eight cycles apart,
so a read reaches its worker within six cycles of its address.
An assertion in the network RTL checks this bound in every simulation.
The write direction uses the same two switch stages.

Clocks, resets and modes
------------------------

=============  ===========  ======================  ==========  ========================================
Clock          Port         func                    scan_shift  Domain
=============  ===========  ======================  ==========  ========================================
``clk``        ``clk``      8.333 ns or 7.142 ns    40 ns       everything but the APB slave
``apb_clk``    ``apb_clk``  20 ns                   40 ns       APB slave and its registers
=============  ===========  ======================  ==========  ========================================

The two clocks are asynchronous in ``func``.
In ``scan_shift`` the tester drives them in phase, and they are timed
together.
Each domain has its own reset, asserted asynchronously and released through
a ``reset_sync`` on its own clock.
``test_mode`` bypasses the reset synchronizers.
The behaviour of each reset alone is stated in :doc:`interface`.

In ``func``, ``test_mode`` and ``scan_en`` are 0.
In ``scan_shift`` both are 1 and the tester drives both clocks at 25 MHz.
Every clock gate is an ``sg13g2_slgcp_1`` behind the ``clock_gate``
wrapper, with its test enable on ``scan_en``, so that shift passes every
gate (Clock gating below).
Synthesis inserts no other clock gate, because the kit's other gate has no
test enable.
Full scan uses eight chains whose lengths differ by one flip-flop at most,
stitched by placement.
A chain that passes from ``apb_clk`` to ``clk`` flip-flops does so through
a lockup latch, and no chain ends on a synchronizer's first stage.

Timing budgets at the slow corner
---------------------------------

Setup is timed at the slow corner (1.08 V, 125 C) with 5% on-chip
variation and 250 ps of uncertainty; hold at the slow and fast corners with
50 ps.
This table is the 120 MHz grade's plan at RTL freeze; the 140 MHz grade's
budgets, with figures from the shared layout, are under Speed grades.

==============================================  ===================================================
Path                                            Budget
==============================================  ===================================================
worker SRAM ``A_DOUT`` to its register          6.47 ns access, 6.79 ns derated, about 1.0 ns left
bank ``A_DOUT`` to its register                 5.0 ns access, 5.25 ns derated, about 2.6 ns left
``smp_*`` input to register, ``smp_ready`` out  8.333 - 5.4 - 0.25 = 2.68 ns
``desc_*``                                      8.333 - 3.75 - 0.25 = 4.33 ns
``out_*``                                       8.333 - 3.3 - 0.25 = 4.78 ns
``apb_p*`` (on ``apb_clk``)                     20 - 9 - 0.25 = 10.75 ns
state-metric loop                               one cycle, about 4.5 ns of logic
stall replicas to the worker clock gates        one cycle across about 1.3 mm
hold into the SRAMs at the fast corner          0.34 ns on ``A_ADDR`` and 0.41 ns on ``A_DIN``
==============================================  ===================================================

Speed grades
------------

One layout is signed off twice: as ``pirita_demod`` against the 120 MHz
limits of release 1.0 and as ``pirita_demod_140`` against the 140 MHz
limits, for a channelizer at 70 Msample/s whose ``clk`` is twice its
sample rate.
The die, the macros, the pins (edge, layer, order and place), the RTL, its
ports and its cycle behaviour at the ports are the same in both, so the
chip floorplan does not change, and every cycle target of this
specification holds in cycles at either clock: at most 1,088 cycles an
iteration, a burst every 9,400 cycles at most (78.3 us at 120 MHz,
67.1 us at 140 MHz, about 15.3 Mb/s of coded bits), an a-priori read within
six cycles of its address, and the estimation pause as the interface
specification states it.
The layout is synthesized and laid out against the 140 MHz constraints.

=====================================  ============================  ============================
Item                                   120 MHz grade                 140 MHz grade
=====================================  ============================  ============================
``clk`` period, uncertainty, OCV       8.333 ns, 0.25/0.05 ns, 5%    7.142 ns, 0.25/0.05 ns, 5%
``smp_*`` in and out                   5.4 ns                        5.4 ns
``desc_*`` in and out                  3.75 ns                       3.75 ns
``out_*`` in and out                   3.3 ns                        3.3 ns
``apb_p*`` on ``apb_clk`` (20 ns)      9 ns                          9 ns
scan shift                             40 ns, both clocks in phase   40 ns, both clocks in phase
crossing and reset bounds in ``func``  8.0 ns                        7.1 ns
status crossing bound                  16 ``clk`` + 4 ``apb_clk``    19 ``clk`` + 4 ``apb_clk``
=====================================  ============================  ============================

The external delays keep their nanoseconds in both grades, because they
come from the neighbours' logic and wires, which do not get faster with
this block: the channelizer drives its last filter stage out unregistered
from across the die.
The status crossing bound is worked out in :doc:`interface`.

The worker SRAM access rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~

No grade's period is shorter than the worker SRAM's slow-corner access.
The 512x64 macro's characterized clock-to-output at the slow corner is 6.31
to 6.73 ns over its slew and load tables, and the macro is specified for a
one-cycle access with no cycle time of its own; a shorter period would
start an access before the last one is complete, whatever useful skew
would let static timing pass.
At 7.142 ns the period exceeds the worst characterized access by 0.41 ns.
On the shared layout, each worker SRAM's access at its real slew and load
is 6.45 ns at the slow corner (6.448 to 6.453 ns; 6.77 to 6.78 ns with the
5% late derate), 0.69 ns below the period (``make branch-report``, run
``grade140``).

Budgets of the 140 MHz grade at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures are from ``make branch-report`` on the hand-off parasitics of
the shared layout (run ``grade140``).

==============================================  =====================================================================
Path                                            Budget and figure
==============================================  =====================================================================
worker SRAM ``A_DOUT`` to its read register     6.78 ns derated access, about 0.35 ns setup and 0.25 ns uncertainty
                                                against 7.142 ns: about 0.25 ns short with the SRAM's clock. The
                                                read registers (``read_data_held`` of each worker) are clocked 0.65
                                                to 0.80 ns after the SRAM's ``A_CLK`` on a clock branch of their own
                                                (:doc:`floorplan`), which leaves 0.33 to 0.42 ns
paths that leave the read registers             the branch's delay taken off: at least 2.57 ns left
``A_MEN``, ``A_WEN``, ``A_REN`` (setup up to    each its own line in the report: at least 2.4 ns left
0.97 ns)
bank ``A_DOUT`` to its register                 each bank's ``A_CLK`` 0.37 to 0.39 ns before its read register's
                                                clock; at least 1.19 ns left
state-metric loop                               one cycle: 0.73 ns left
CORDIC step, NCO phase accumulator              one cycle each: 0.53 and 0.90 ns left
``smp_*`` input to register, ``smp_ready`` out  7.142 - 5.4 - 0.25 = 1.49 ns inside the block
``desc_*``                                      7.142 - 3.75 - 0.25 = 3.14 ns
``out_*``                                       7.142 - 3.3 - 0.25 = 3.59 ns
``apb_p*`` (on ``apb_clk``)                     20 - 9 - 0.25 = 10.75 ns
hold into the worker SRAMs at the fast corner   0.037 ns on ``A_DIN`` and 0.064 ns on ``A_ADDR`` at worst (22 ps on
                                                ``A_DIN`` in release 1.0)
==============================================  =====================================================================

No RTL change was needed for the grade: every loop keeps one cycle an
iteration, and the testbench is the same as release 1.0's.
Power rises with the clock (see Power).

Clock gating
------------

Release 3.0 gates every register group that loads in only some cycles.
Each gate's enable is made from registers inside the block and is a
superset of the cycles in which any register of its group loads, and each
register keeps its own load condition behind the gate.
A gate that is open in a cycle without a load therefore changes nothing,
and the block's function and its cycles at every port are those of release
2.2.
No enable comes from an input port in the same cycle, because ``smp_*``
leaves the block 1.49 ns and ``out_tready`` is the 140 MHz grade's worst
path; the output word's load on ``out_tready`` stays a register enable
behind a gate opened by ``sending``.
Every enable also holds its gate open while the unit's reset is asserted,
because a reset held from power-up has no falling edge, and a shut gate
would leave its registers unknown in a four-state simulation.
A gate serves at least 8 flip-flops, so the 6-bit ``CONFIG`` register and
the handshakes' control bits stay on the free clock, as do burst control,
the network's switch registers (busy in every cycle of a half-iteration),
every valid bit and the tags that carry a burst's end.

Twenty front-end registers loaded in every cycle in release 2.2, although
they are read only with their valid bit.
They now hold between samples (``held`` below), which keeps the arithmetic
behind them still.
Each group has an assertion (``a_port_held``, ``a_item_held``,
``a_lookup_held``, ``a_product_held``, ``a_out_held``, ``a_term_held``)
that whenever it is read it holds what a register loading in every cycle
would hold.
The open fractions are those of the sustained workload at 120 MHz (run
``release30``).

==============================================  ==================================  ======================  ============================  ==========  ========
Gate                                            Registers                           Enable                  Loads behind the gate         Flip-flops  Open (%)
==============================================  ==================================  ======================  ============================  ==========  ========
``u_frontend.u_framer.u_port_gate``             ``port_data``, ``port_sob``,        ``smp_ready``           held: read only after a       18          22.1
                                                ``port_eob``                                                transfer
``u_frontend.u_framer.u_count_gate``            ``count``, ``next_buffer``,         ``port_taken`` or       start, advance, cut, drop     46          22.1
                                                ``hold_data``, ``hold_eob``,        ``hold_valid``
                                                ``dropped_count``
``u_frontend.u_framer.u_item_gate``             ``item_sample``,                    a sample or a cut       held: read with               29          22.1
                                                ``item_preamble``, ``item_index``,                          ``item_valid`` or a burst's
                                                ``item_buffer``                                             end
``u_frontend.u_derotator.u_nco_gate``           ``phase``, ``step``                 ``load`` or             load, a data sample           48          22.1
                                                                                    ``in_valid``
``u_frontend.u_derotator.u_lookup_gate``        ``lookup_i``, ``lookup_q``,         ``in_valid``            held: read with               32          22.1
                                                ``lookup_cos``, ``lookup_sin``                              ``lookup_valid``
``u_frontend.u_derotator.u_product_gate``       ``product_ic``, ``product_qs``,     ``lookup_valid``        held: read with               64          22.1
                                                ``product_is``, ``product_qc``                              ``product_valid``
``u_frontend.u_derotator.u_out_gate``           ``out_sample``                      ``product_valid``       held: read with               16          22.1
                                                                                                            ``out_valid``
``u_frontend.u_correlator.u_term_gate``         ``term_re``, ``term_im``,           a preamble sample       held: read with               28          0.7
                                                ``term_first``, ``term_second``                             ``term_valid``
``u_frontend.u_correlator.u_sum_gate``          ``ca_re``, ``ca_im``, ``cb_re``,    ``term_valid``          ``term_valid``                72          0.7
                                                ``cb_im``
``u_frontend.u_estimator.u_cordic.u_gate``      ``x``, ``y``, ``angle``, ``step``,  ``start`` or ``busy``   ``start``, ``busy``           61          0.4
                                                ``busy``
``u_frontend.u_estimator.u_gate``               ``second``, ``angle_a``,            ``cordic_done`` or      the same                      59          0.1
                                                ``ca_weak``, ``no_preamble``,       ``difference_valid``
                                                ``difference``, ``phase_zero``
``u_frontend.u_packer.u_partial_gate``          ``partial`` and its worker, word,   a data sample or the    the same                      59          21.5
                                                buffer and pending flag             flush
``u_frontend.u_packer.u_write_gate``            ``wr_worker``, ``wr_address``,      a complete word or the  the same                      75          5.4
                                                ``wr_data``                         flush
``u_frontend.u_context.u_gate``                 every context register and          a start, finish,        the same                      91          0.1
                                                ``ctx_buffer``                      release, write or
                                                                                    estimate
``u_frontend.u_queue.u_gate``                   ``entry``, ``write_pointer``        ``port_taken``          ``port_taken``                82          0.1
``u_output.g_lane[w].u_gate``                   ``lane[w]``                         ``dec_shift[w]``        ``dec_shift[w]``              128 (126    1.4
                                                                                                                                          in lane 3)
``u_output.u_status_gate``                      ``status``                          ``pkt_start``           ``pkt_start``                 32          0.1
``u_output.u_word_gate``                        ``out_tdata``                       ``sending``             ``sending`` with              32          0.2
                                                                                                            ``out_tready`` or no word
                                                                                                            offered
``u_output.u_count_gate``                       ``packet_count``, ``short_count``,  ``out_tvalid`` and      the last word taken           64          0.1
                                                ``last_status``                     ``out_tlast``
``u_apb.u_status_sender.g_gate``                ``held`` (``clk``)                  ``send``                ``send``                      80          0.1
``u_apb.u_status_receiver.g_gate``              ``data_out`` (``apb_clk``)          ``copy``                ``copy``                      80          0.1
``g_worker[i].u_worker.u_capture_gate``         ``held_symbol``, ``metric_word``,   any of their four       each its own capture          128         53.7
                                                ``staging``, ``first_held``         captures
``g_worker[i].u_worker.g_forward_out.u_gate``   the forward and backward edge       ``save_forward_edge``,  the same                      48 each     0.2
and ``g_backward_out.u_gate``                   pairs                               ``save_backward_edge``
``g_worker[i].u_worker.u_logic_gate``           the rest of the worker              no stall, and running   every worker register         446 or 447  88.1
                                                                                    or a start
``u_memory_gate`` of each worker,               the worker SRAMs and the banks      an access or a sample   (SRAM)                        (SRAM)      65.5,
``u_network.g_bank[b].u_gate``                                                      write                                                             82.9
==============================================  ==================================  ======================  ============================  ==========  ========

The gates stand at the centre of their registers, with the clock tree built
below each one.
Each worker memory and bank sits in the generate scope ``g_memory`` beside
its gate (``g_worker[i].u_worker.g_memory.u_sram``,
``u_network.g_bank[b].g_memory.u_bank``).
In release 3.0's netlist the macros had no such scope and the bank gate was
``u_network.g_bank[b].g_single.u_gate``.

Power
-----

Release 3.0 draws 46.1 mW at 120 MHz and 53.7 mW at 140 MHz on the
sustained workload at the typical corner (runs ``release30`` and
``power_r22``), 20.0% and 19.9% below release 2.2's 57.6 and 67.1 mW.
Each grade's configuration holds the figure of its power check to a goal
of 0.9 times release 2.2's, rounded down: at most 51.8 mW at 120 MHz and
60.3 mW at 140 MHz.
The activity comes from the testbench's workload run without cell delays,
so glitch power is left out.

======================  ================  ================  ================  ================
Kind (mW)               120 MHz, release  120 MHz, release  140 MHz, release  140 MHz, release
                        2.2               3.0               2.2               3.0
======================  ================  ================  ================  ================
SRAM                    18.01             18.01             21.00             21.00
clock tree and gates    9.89              6.60              11.51             7.68
register clock pins     18.26             10.08             21.26             11.74
register data           4.97              5.01              5.80              5.85
combinational           6.41              6.35              7.48              7.41
leakage                 0.06              0.06              0.06              0.06
total                   57.60             46.11             67.10             53.74
======================  ================  ================  ================  ================

The SRAMs take 39% of the power, and every access of the schedule is used
on the workload.
The four workers, whose logic runs in almost every cycle of a burst, draw
34.9 mW of the 46.1 with their SRAMs, and the front end, the output unit
and the APB side together 2.4 mW.
``make power-breakdown`` gives the figures by unit and kind from a
sign-off run's power check.

Outline
-------

The outline is fixed at RTL freeze.
The core area is the synthesized standard-cell area plus the macro area
(4 x 784.48 x 191.34 + 4 x 236.8 x 118.78 = 712,918 um2), divided by 0.46.
The core is 1.3 times as wide as it is high, and the die is the core plus
10 um on every side.
The plan's estimate of 0.68 mm2 of cells gives a core of about 1,990 x
1,530 um.

The RTL was frozen at commit 7d43560.
Its synthesized netlist holds 30,420 cells of 466,499 um2, so the core is
(466,499 + 712,918) / 0.46 = 2,564,000 um2, placed on the site and row grid
as 1,825.92 x 1,406.16 um (aspect 1.299, starting utilization 45.9%).
The die is 1,846.08 x 1,428.84 um, 2.638 mm2, with margins of 10.08 um east
and west and 11.34 um north and south, because the core corner sits on the
row grid.
``OUTLINE_CORE`` in the ``Makefile`` holds this core since the freeze.
The figures come from the synthesis of run ``freeze`` and the sign-off run
``signoff_second`` (``runs/``), whose layout the frozen outline reproduces
byte for byte.
After the freeze, an RTL change needs a reason from a report, a review or a
failing test, given in its commit.
Two such changes followed: the assertion ``a_decisions_wait`` in
``u_output`` (design review R7), which adds no logic, and the shared reset
of the register block's crossings (R10), which left the outline as it was.
Both are signed off in run ``handshake_reset``.

Spare cells and metal-only changes
----------------------------------

From release 2.1 the base layers hold spare cells, so that a fix found
after the base masks are made changes only Metal1, Via1, Metal2, Via2 and
Metal3.
Each of the 53 clusters holds one tie-low and one tie-high cell and 21
spares (two each of ``nand2_1``, ``nor2_1``, ``inv_2``, ``buf_4`` and
``mux2_1``; one each of ``nand3_1``, ``nor3_1``, ``a21oi_1``, ``o21ai_1``,
``xor2_1``, ``xnor2_1`` and ``dlygate4sd3_1``; two ``sdfrbp_1``; two
``antennanp``), with every input tied low, and every placed logic cell must
lie within 200 um (Manhattan) of a cluster.
Every net other than a constant has at most seven loads, one below the
Liberty's limit of eight, so that a change can tap any net once.
The spares add no function: the RTL, the cycle behaviour, the ports and the
limits of both grades are those of release 2.0.
Release 2.2 was the first change of function made this way: the
preamble-absent flag (see Preamble-absent flag) was patched onto release
2.1's routed layout.
Release 3.0 takes the flag into the RTL and lays the block out again, with
the same outline, pins, macro places and spare clusters.
:doc:`floorplan` gives the clusters and the headroom, and :doc:`eco` the
flow that maps and routes a change onto them.

Two-worker derivative
---------------------

``pirita_demod_w2`` is a second block from the same RTL at ``WORKERS`` = 2,
for a gateway with half the return-link traffic (release 4.0).
Its top holds the core as ``u_core`` (``pirita_demod #(.WORKERS(2))``), so
every instance name of the derivative begins with ``u_core.``.
The ports, formats, clocks, modes, reset behaviour and status word are those
of ``pirita_demod``.
The decisions can differ from the four-worker block's for the same burst,
because the sub-block edges move (:doc:`format`, Worker count), and the
reference model's two-worker packets are the expected results.
The derivative has four macros instead of eight, an outline of its own, and
one speed grade of 120 MHz.

Memories of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

===========  ======================================  ===============  =====  ==================
Use          Macro                                   Size (um)        Count  Wrapper
===========  ======================================  ===============  =====  ==================
worker       ``RM_IHPSG13_1P_1024x64_c2_bm_bist``    784.48 x 336.46  2      ``sram_1024x64``
bank         ``RM_IHPSG13_1P_512x16_c2_bm_bist``     236.8 x 191.34   2      ``sram_512x16``
===========  ======================================  ===============  =====  ==================

The four macros take 618,511 um2, against 712,918 um2 for the eight macros
that a two-worker build with the four-worker block's memories would need
(two 512x64 a worker and two 256x16 a bank).
The worker and the network choose the wrapper by ``WORKERS``, and the macro
sits in the generate scope ``g_memory`` at either count
(``u_core.g_worker[i].u_worker.g_memory.u_sram`` and
``u_core.u_network.g_bank[b].g_memory.u_bank``).
``A_DLY`` is tied to 1 and every ``A_BIST_*`` input to 0, as in the
four-worker block.

A worker owns 512 CPM steps, so each region of its memory is 256 words deep.

==============  ==================================================================
Worker words    Contents
==============  ==================================================================
0 to 255        sample buffer A, two symbols (four 16-bit samples) a word
256 to 511      sample buffer B
512 to 767      forward metrics with the stored a-priori LLRs, two CPM steps or one
                code step a word, packed as in the four-worker block
768 to 1,023    unused
==============  ==================================================================

The sequencer gives the region in address bits 9 and 8 (00 and 01 for the
two buffers, 10 for the metrics) and the word within it in bits 7 to 0.
The packer writes a sample word at ``{0, buffer, word}`` on the same 10
bits.
The stall rule, the clock gate of each worker memory, the ``A_DOUT`` holds
across a stall and the packer's one write in eight cycles are those of
Memories.

Each bank holds one LLR a word in bits 7 to 0.
Coded bit ``j`` is in bank ``j / 512`` at address ``j mod 512``: the
address generator takes the bank from bit 9 of the coded bit and the
address from bits 8 to 0, the same rule as ``j / 256`` and ``j mod 256`` at
four workers.
In the code phase each worker uses its own bank.
In the CPM phase the two workers reach ``pi_inv(t)`` and ``pi_inv(t) +
512`` (modulo 1,024) at local step ``t``, which always lie in different
banks, and the model checks this for every step (:doc:`format`,
Interleaver).

Schedule and throughput at two workers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worker ``w`` owns data symbols ``512w`` to ``512w + 511`` and code steps
``256w`` to ``256w + 255``.
Each pass takes 512 cycles, so an iteration takes 2,048 cycles plus at most
64 cycles of fill, and eight iterations take 16,896 cycles.
The throughput target is a burst every 18,800 cycles or fewer, half the
four-worker rate (about 6.5 Mb/s of coded bits at 120 MHz).

=======================================================  ==============
Item                                                     Cycles
=======================================================  ==============
8 iterations of at most 2,112 cycles                     16,896
sample-write stalls, at most one a written word (512)    512
burst start, buffer swap, edge initialization, packet    100
Total, against the 18,800 target                         17,508
=======================================================  ==============

The measured figure is ``bench_burst_cycles`` from the testbench's workload
run at two workers: 16,900 cycles (Worker count).
The target is the ``bench_burst_cycles`` goal of the derivative's locked
limits.
A burst's samples still arrive in at least 4,264 cycles, so the decoder
sets the rate.

The read bound is 6 cycles, as in the four-worker block, through a 2x2
switch with the same six registers (Interleaver network and the read
bound).
The network bench measures it at two workers under random stalls
(``make read-bound DESIGN=pirita_demod_w2``, RTL of commit 719f411 and
bench of commit 57cc753).
Each of its three runs checks 13,312 reads and gives
``read_latency_max 6`` and ``read_latency_min 5``, with 751, 718 and 2,093
stalls (seeds 1 and 2, and a stall every eighth cycle).

Timing budgets of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative is timed at 120 MHz with the four-worker block's corners,
uncertainty, on-chip variation and port budgets (Timing budgets at the slow
corner).
The macros' access times below are the clock-to-output tables of the kit's
Liberty views at the slow corner (1.08 V, 125 C).
Each table spans seven ``A_CLK`` slews and six ``A_DOUT`` loads, and the
budgets use the point at an ``A_CLK`` slew of 0.107 ns and a load of
5.1 fF.
At that point the 512x64 macro gives 6.47 ns, the access that the
four-worker block's budget was planned with.

=============  ===================  ==================  ================================
Macro          Access over the      Access at the       Use
               table (ns)           point (ns)
=============  ===================  ==================  ================================
512x64         6.31 to 6.73         6.47                worker memory, four workers
1024x64        7.16 to 7.58         7.33                worker memory, two workers
256x16         4.88 to 5.30         5.05                bank, four workers
512x16         6.14 to 6.56         6.30                bank, two workers
=============  ===================  ==================  ================================

==============================================  ===================================================================
Path                                            Budget
==============================================  ===================================================================
worker ``A_DOUT`` to ``read_data_held``         7.33 ns access, 7.70 ns derated, against 8.333 - 0.25 - 0.35 (scan
                                                flip-flop setup) = 7.73 ns. This leaves 0.03 ns with the read
                                                registers clocked with the macro, and the table's slowest point
                                                (7.96 ns derated) is 0.23 ns short. The read registers are
                                                therefore clocked on the late read branch, at least 0.6 ns after
                                                the macro's ``A_CLK`` (:doc:`floorplan`, Worker SRAM read branch).
paths that leave the read registers             the branch's delay taken off: 8.333 - 0.25 - 0.6 = 7.48 ns, less
                                                the setup of the register that takes them
``A_MEN``, ``A_WEN``, ``A_REN``                 setup up to 0.97, 0.97 and 0.65 ns, so each control pin has its
                                                own line in the branch report
``A_ADDR``, ``A_DIN``                           setup negative at every point of the table
bank ``A_DOUT`` to ``read_llr``                 6.30 ns access, 6.62 ns derated, 0.35 ns setup, 0.25 ns
                                                uncertainty and about 0.2 ns in the stall's enable mux: about
                                                0.9 ns left (0.65 ns at the table's slowest point), provided each
                                                bank's ``A_CLK`` arrives no later than ``read_llr``
hold into the macros at the fast corner         the ``A_ADDR`` and ``A_DIN`` hold tables of the 1024x64 and 512x16
                                                macros equal those of the 512x64 and 256x16, so one or two delay
                                                cells an input, as in the four-worker block
==============================================  ===================================================================

The control pins' setup is the same in all four macros.
On the placed design of run ``w2_place``, after the tree, the read
registers are clocked 0.796 ns (worker 0) and 0.740 ns (worker 1) after
their macro's ``A_CLK``, the worker read has +0.678 ns of setup slack and
is the worst path, the bank read has +1.126 ns, and hold has +0.100 ns.
On the routed layout of run ``w2_first`` the branch report
(``make branch-report DESIGN=pirita_demod_w2``, slow corner, ``func``)
gives the worker read 7.68 ns derated (7.31 ns without the late derate)
with +0.787 ns (worker 0) and +0.807 ns (worker 1) of setup into the read
registers, clocked 0.87 and 0.89 ns after their macro's ``A_CLK``.
The paths leaving the read registers keep +3.57 ns, the control pins at
least +3.28 ns (``A_WEN`` of worker 1) and the bank read +1.12 ns
(``runs/w2_first.rst``).

The derivative has no 140 MHz grade.
The 1024x64 macro's access alone is longer than the 140 MHz period of
7.142 ns at every point of its table, and with 0.35 ns of setup and 0.25 ns
of uncertainty a read needs at least 7.76 ns even at the fastest point.
The worker SRAM access rule (Speed grades) excludes such a period whatever
the clock skew.
The derivative's layout is therefore synthesized, placed and routed against
the 120 MHz constraints.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worker macros sit flush with the west ends of the south edge (worker 0,
MX) and the north edge (worker 1, R0), with their pins toward the core.
The band between them, 1,254.96 - 2 x 336.46 = 582 um high on the trial
outline, holds both workers' logic, the one edge-metric exchange (worker 0
to worker 1 and back) and the front end beside the west pins.
The two banks stand in one column just east of the worker macros' ends,
with their pins facing a switch channel of 140.46 um at the middle of the
core's height, so both workers reach the switch across the band.
The east part, about 840 um wide, holds burst control, the APB side and the
output unit beside the east pins.

The north (APB) and south (clock, reset and test) pin groups are placed in
windows that start east of the worker macros' keep-outs, as near the middle
of their edges as that allows.
Centred, the APB group would lie partly over worker 1's macro, and its pins
would have to escape along the macro's edge through the few Metal2 and
Metal3 tracks beside its Metal1 to Metal4 blockage (design review D1).
The floorplan check holds each group to its window, edge, layer and order.
The west and east groups stay in the middle of their edges.
:doc:`floorplan` (Two-worker derivative) gives the places, the windows and
the keep-outs.

Clock gates, scan and size
~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures are those of the derivative's first synthesis (run
``w2_synth``, RTL of commit 719f411).

==========================  ==========
Figure                      Value
==========================  ==========
all cells, macros included  21,001
logic cells                 19,529
flip-flops                  3,222
clock gates                 34
macros                      4
standard-cell area (um2)    319,231
macro area (um2)            618,511
==========================  ==========

The 34 clock gates are release 3.0's rules at two workers (design review
D3).
They are the 24 gates outside the workers and the banks, three in each
worker (logic, captures and memory), one for each edge that a worker sends
to its neighbour (worker 0's forward edge and worker 1's backward edge) and
one for each bank.
The Clock gating table applies with ``u_core.`` in front of every name.
Full scan uses eight chains of about 403 flip-flops (3,222 / 8), with
lengths within one flip-flop, stitched by placement as in the four-worker
block.

The planned size of the derivative is 21,000 cells, the first synthesis
rounded to the hundred, which agrees with the plan's estimate of about
21,000.
The locked ``cells`` setting of 42,000 is twice the planned size and, as
for the four-worker block, a ceiling rather than the plan.
The derivative is signed off at 120 MHz with
``signoff/pirita_demod_w2.toml``, whose locked limits also hold the
``bench_burst_cycles`` goal of 18,800 cycles.

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The outline follows the four-worker rule (Outline): the synthesized
standard-cell area plus the macro area, divided by 0.46, in a core 1.3
times as wide as it is high, with the die at least 10 um larger on every
side and the core's corner on the site and row grid.
The outline was derived from the netlist of run ``w2_synth`` and fixed at
the derivative's RTL freeze.

==============================  ============================================
Quantity                        Value (run ``w2_synth``, frozen)
==============================  ============================================
core area, (319,231 + 618,511)  2.039 mm2
/ 0.46
core                            1,628.16 x 1,254.96 um (3,392 sites,
                                332 rows), aspect 1.297
starting utilization            45.9%
margins                         10.08 um east and west, 11.34 um north and
                                south
die                             1,648.32 x 1,277.64 um, 2.106 mm2
==============================  ============================================

The die is 20% smaller than the four-worker block's 2.638 mm2.

The derivative's RTL was frozen at commit 719f411 with this outline,
which the ``Makefile`` now holds as ``OUTLINE_CORE = 1628.16 1254.96`` for
``pirita_demod_w2``: a core of 1,628.16 x 1,254.96 um (2,043,276 um2) and
a die of 1,648.32 x 1,277.64 um (2,105,960 um2).
The rebuild with the fixed outline gave the layout of run ``w2_first`` byte
for byte (``runs/freeze.rst``).

Verification
------------

The reference model (``model/``) defines the results, and generates the
test bursts and their expected packets into ``tests/cases/``.
The self-checking testbench (``tb/``) is written from this specification
and :doc:`interface`, and drives only the block's ports.
Its runs are listed in ``tb/README.rst``; the findings of the design
review and the runs that cover them are in :doc:`design_review`.
Sign-off is the ``signoff`` command with ``signoff/pirita_demod.toml``
(120 MHz) and ``signoff/pirita_demod_140.toml`` (140 MHz) on the one layout,
each with its power goal.
The testbench checks bit 23 against the model's status words, and its
runs ``preamble`` and ``preamble_lengths`` add slots on both sides of the
threshold and bursts cut inside the preamble.
Five planted faults must each fail the testbench: the threshold one bit
lower, the rule changed to either half weak, the derotator's product stage
opened a cycle early, the item gate without a cut burst's end, and the
status copy's gate shut on every other handshake.
``make rtl-compare`` compares the RTL with release 2.2's register by
register, with every clock gate read as its registers' load enable; every
register proves equal but the twenty held ones, which the assertions
above cover in every simulation.
The block is flat, so its one sign-off level is the whole design and
flat timing across a hierarchy is that level's own timing.
