Own-check cases of the ECO's layout
===================================

The own checks of an ECO's layout (``make eco-own-checks``) call three
checks with options of their own: the floorplan check on the routed DEF
(``--routed``) with the lengths of the ECO's chain report (``--chains``),
the spare check with the base's spare list (``--base-spares``) and the
fanout report with the tapped nets of the change list (``--taps``).
``make eco-own-check-cases`` runs each option on a good input, which must
pass, and on the bad inputs below, which must fail exactly the checks of
the case's ``.fails`` file.
The files are written by hand.

==========================  ===================================================  =====================
Case                        Bad input                                            Failing check
==========================  ===================================================  =====================
``short_chain.txt``         release 2.1's chain report with chain 0 one flop     ``scan_chains``
                            short (587), against release 2.1's routed DEF
``unstitched``              release 2.1's routed DEF with a real flop taken off  ``scan_chains``
                            its chain (``tests/cases/floorplan/
                            make_spare_cases.py``), with ``--routed``
``free_spare_taken.json``   the spare list of ``tests/cases/spares/base.json``   ``taken_spares``
                            without ``spare_c0_nand2_1_0``, which the layout
                            leaves tied off
``wrong_taps.json``         taps of ``tests/cases/spares/base.v`` with one load  ``fanout_taps``
                            count off by one and a net that the netlist lacks
==========================  ===================================================  =====================

The good inputs are release 2.1's routed DEF with its own chain report, the
small spare layout with its own list as the base's, and ``taps.json``,
whose three taps carry the loads that ``base.v`` gives them.
