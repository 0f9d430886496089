First whole sign-off
====================

The sign-off ran every check once on the layout of run ``route_first``
(``signoff run signoff/pirita_demod.toml --out build/signoff/full``), in
47 minutes, most of them in the kit's DRC deck.
Before it, ``[files]`` was pointed at the flow's outputs, and the lockup
latches, the unread inputs and the clock-domain crossings were listed in
``signoff/pirita_demod.toml`` after a run of the crossings check alone.

Verdict
-------

Three checks failed, and every other check passed or had nothing to judge::

  FAIL  electrical   18 of 19 items passed, 245 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[2]
  FAIL  mutants      1 of 2 items passed, 653 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent); see /var/cache/pirita/build/signoff/full/mutants/mutants.csv
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for pirita_demod: run once with --record, and commit it
  SIGNOFF FAIL pirita_demod (not signed off): 27 passed; failed: mutants, electrical, record; not applicable: frozen, rebuilt, levels, faults

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
slack                  passed: setup +0.955 ns (slow), hold +0.034 ns (fast)
clocks                 passed: a built tree on both clocks, port registers within
                       71 ps of the mean (limit 500), clock slew 61 ps
routing, antenna       passed: 0 router violations, no antenna violation
drc, lvs               passed: 0 DRC violations, every pin on its net
ir, power              passed: 56.1 mW, 1.29 mV (0.11%) of static drop
electrical             failed on ``scan_in[2]``, mended in run ``port_buffer``
mutants                failed: the benches caught 23 of 30 mutants
record                 failed: no ``runs/signoff.csv`` yet
=====================  ==========================================================

The worst setup path is the worker SRAM read into ``read_data_held``, and the
worst hold end is a data input of the worker SRAM at the fast corner.
The mutants are a matter of the benches, not of the layout.

Not checked
-----------

The DRC and LVS decks take the SRAMs as black boxes, and the DRC run left
density out.
Crosstalk is not part of the sign-off's timing.
The crossings check did not search the ``scan_shift`` mode, so the entry for
the reset bypass there stands on its reason alone.
