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
