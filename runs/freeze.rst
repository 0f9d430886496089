Outline frozen with the RTL
===========================

The RTL was frozen at commit 7d43560.
The outline that ``flow/outline.py`` derived from its synthesized netlist
(30,420 cells, 466,499 um2 of cell area, 712,918 um2 of macros, 45.9% at
1.3:1) was written into the ``Makefile`` as ``OUTLINE_CORE = 1825.92
1406.16``, so later syntheses no longer move it.

``make all`` with eight threads then rebuilt every stage, since the setting
enters the synthesis stage's hash, in 1 min 36 s.

=========================  ==================================================================
File                       sha256, before and after the freeze
=========================  ==================================================================
``6_final.def``            ``c8f1683d24a369dc261e5af05497f8d10b506edbbabe00697a3c4af3b1581b3b``
``6_final.v``              ``81a66e08790f1c5218119bee3003d558191de1092264608f7f630d895350794f``
=========================  ==================================================================

Both are byte for byte those of layout ``port_buffer``, on which
``signoff_second`` passed, so that run stands for the frozen outline.
``make views`` then wrote the hand-off views from the same database.
Nothing else was rerun.

RTL changes after the freeze
----------------------------

====================  ==================================================  ==========================================
Change                Reason                                              Signed off in
====================  ==================================================  ==========================================
``a_decisions_wait``  design review R7; an assertion, no logic            run ``handshake_reset``
assertion
shared reset of the   design review R10 (stale status after a             run ``handshake_reset``
crossings             minimum-width reset)
none for the 140 MHz  the first 140 MHz placement and the final layout    runs ``grade140`` (both grades; CI's
grade                 keep every loop at one cycle (state metrics +0.71,  equivalence check and the sign-off's RTL
                      CORDIC step +0.44, NCO accumulator +0.88 ns at      comparison pass on the new netlist)
                      placement); the worker SRAM read was mended in the
                      clock tree, not the RTL
status bit 23,        release 2.2 flags a slot without a burst; asked     runs ``no_preamble`` and
``no_preamble``       for as an ECO, so ``rtl/`` keeps release 2.1's      ``no_preamble_140`` (the ECO's two
                      RTL; the change is a patch in ``eco/no_preamble``   configurations), and the release run
                      applied to a copy, laid onto spare cells in metal
====================  ==================================================  ==========================================

Release 3.0
-----------

Release 3.0's RTL changes are sized from the breakdown of release 2.2's
power (``runs/power_breakdown_r22.rst``), and each was measured by unit in
run ``power_r30`` (``runs/power_gates.rst``).
``make rtl-compare`` compares the RTL with release 2.2's (commit 0009950)
register by register, with each clock gate read as its registers' load
enable: 553 of 573 registers prove equal, and the 20 that differ are the
held registers below, each listed with its assertion in
``tests/cases/rtl_compare/expected_holds.txt``.

==============================  ==============================  ==============================  ========================================
Change                          Figure it was made for          Proved                          Rests on simulation
==============================  ==============================  ==============================  ========================================
status bit 23,                  release 2.2's patch taken into  the netlist against this RTL    the locked testbench's bit 23 checks
``no_preamble``, in ``rtl/``    the design for the new base     (sign-off ``equiv`` and         against the model and the slot tags
                                                                ``rtl``, CI, ``equiv-final``)
output lanes, status word,      3.8 mW expected, 3.7 mW         all 9 registers equal to        \-
data word and counters gated    measured (run ``power_r30``)    release 2.2's with the gates
(change 1)                                                      as enables (``make
                                                                rtl-compare``)
framer count, NCO, correlator   0.5 to 1.1 mW each expected,    every register proved equal     \-
sums, CORDIC, estimator,        0.51 to 1.02 mW measured
packer, context and queue
gated (changes 2 to 7)
framer port and item            part of changes 2 to 4          none: these 20 registers        ``a_port_held``, ``a_item_held``,
registers, derotator lookup,                                    differ from release 2.2's in    ``a_lookup_held``, ``a_product_held``,
product and output stages,                                      the cycles between samples      ``a_out_held``, ``a_term_held`` in every
correlator terms held between                                                                   bench run; planted faults
samples (changes 2 to 4)                                                                        ``product_gate_early`` and
                                                                                                ``item_gate_no_cut`` fail the bench
APB status sender and copy      0.7 mW expected, 0.70 mW        both proved equal               the planted fault ``status_copy_shut``
gated (change 8)                measured                                                        fails the bench
worker capture and edge         1.6 mW expected, 2.9 mW         all proved equal                \-
registers gated (change 9)      measured
CORDIC ``done`` written as one  none: it leaves the gated       proved equal                    \-
expression                      block
==============================  ==============================  ==============================  ========================================

The mutant check ran on the first landing of the changed RTL (commit
108ee91) and caught 27 of 30 and 18 of 20, against bars of 26 and 14.
Runs ``release30`` and ``release30_v1`` sign both grades off on the new
layout.

Release 4.0's RTL for both blocks
---------------------------------

The derivative's RTL (commit 719f411) puts each worker and bank macro in a
generate scope ``g_memory``, at either worker count, and drops the bank's
constant ``pending_high`` register.
The four-worker netlist therefore differs from release 3.0's in eight macro
names and one register, and its layout with it (``6_final.def`` sha256
67843f2db2bb503a, against 4ff659f07e853876).
With release 3.0's RTL the same flow rebuilds release 3.0's layout byte for
byte (``make eco-base-build ECO_BASE_COMMIT=21bf2c6``), so the change is
the RTL's alone.
The four-worker block's function rests on the sign-off's ``equiv`` and
``rtl`` checks of the new netlist against the new RTL and on the twelve
runs of the top-level bench, whose logs match release 3.0's but for a line
number and host times; the new RTL is not proved equal to release 3.0's.
Both grades were signed off again on the new layout (run ``w4_resign``,
``runs/w4_resign.rst``).

Two-worker derivative
---------------------

The derivative's RTL is frozen at commit 719f411, the RTL of its first
synthesis (run ``w2_synth``), placement (run ``w2_place``) and first full
pass (run ``w2_first``); the first full pass called for no RTL change.
The outline that ``flow/outline.py`` derived from that netlist (20,997
standard cells, 319,231 um2 of cell area, 618,511 um2 of macros, 45.9% at
1.3:1) was written into the ``Makefile`` as ``OUTLINE_CORE = 1628.16
1254.96`` for ``DESIGN=pirita_demod_w2``: a core of 1,628.16 x 1,254.96 um
(2,043,276 um2) and a die of 1,648.32 x 1,277.64 um (2,105,960 um2).

``make gds views DESIGN=pirita_demod_w2 THREADS=8`` then rebuilt every
stage, since the setting enters the synthesis stage's hash, in 2 min 44 s.

=========================  ==================================================================
File                       sha256, before and after the freeze
=========================  ==================================================================
``1_2_yosys.v``            ``1f6e867640e2afaa40a8962fc0bff91814bce1870a929b12e7653d7fe26b6140``
``6_final.def``            ``ee400cd552ee144ab7bd459f559c05daac1193a1f7fd95cf450b4e37dd7f5e66``
``6_final.v``              ``b0e1761dcc427d7d03ebbe9b83f4008b29ad54a7907c3ea503c00d9fe2de4d59``
=========================  ==================================================================

All three are byte for byte those of run ``w2_first``, so that run stands
for the frozen outline.
