Reset bound after the RTL's change of reset assertion
=====================================================

The RTL now asserts both resets on every flip-flop straight from the pins
(``core_rst_n = rst_n && core_release_n``) and releases them through
``reset_sync``.
With the earlier bound of 4.0 ns on the pin paths, the reset pins became the
worst endpoints of the placed design, through a buffer tree 14 levels deep:

=====================================  ==============  =================
Run                                    Bound (ns)      Setup WNS (ns)
=====================================  ==============  =================
place_reset_4ns                        4.0             +0.624, ``rst_n`` to
                                                       ``u_frontend.u_queue.entry``
place_reset_8ns                        8.0             +0.993, worker SRAM read
=====================================  ==============  =================

The assertion has no timing relation to the clocks, so the bound only keeps the
tree within reason.
The functional constraints now bound the pin-to-flop wires to one core period,
and the scan constraints keep a quarter of the shift period.
Both runs passed the CI checks; the second is the current placement
(462,409 um2 of synthesized cells, 29,852 cells, core 1,822.56 x 1,402.38 um).
