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
