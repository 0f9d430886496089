Second whole sign-off
=====================

The sign-off ran every check again on the layout of run ``port_buffer``, with
``--record`` (``signoff run signoff/pirita_demod.toml --record --out
build/signoff/full_record``), in 49 minutes, most of them in the kit's DRC deck.
The RTL had changed since ``signoff_first``, and the benches with it.

Verdict
-------

::

  PASS  electrical   19 of 19 items passed, 161 s
  PASS  slack        39 of 39 items passed, 167 s
  PASS  clocks       16 of 16 items passed, 292 s
  PASS  mutants      2 of 2 items passed, 562 s
  PASS  drc          3 of 3 items passed, 2760 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: bench_burst_cycles=8712 synth_cells=30420 die_area_um2=2.6378e+06 core_area_um2=2.5675e+06 cell_area_um2=5.7659e+05 wire_length_um=1.7888e+06 power_mw=55.474 period_ns=8.333 setup_slack_ns=1.0257 hold_slack_ns=0.037278 timed_endpoints=29202 exceptions=16 excepted_endpoints=9828 max_delays_ns=38
  SIGNOFF PASS pirita_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================  ====================  ====================
Check                  ``signoff_first``     ``signoff_second``
=====================  ====================  ====================
checks passed          27                    29
electrical             failed, 1 port        passed
mutants                failed, 23 of 30      passed
record                 no ``signoff.csv``    written, not compared
setup WNS (slow)       +0.955 ns             +1.026 ns
hold WNS (fast)        +0.034 ns             +0.037 ns
power                  56.1 mW               55.5 mW
=====================  ====================  ====================

``runs/signoff.csv`` holds the figures of this run, against which the next
whole run compares its own.
A rerun of ``make all`` after this sign-off gave the same final DEF and
netlist, byte for byte, and a GDS that differs only in its time stamp.

Not checked
-----------

As in ``signoff_first``: the inside of the SRAMs, metal density, crosstalk,
and crossings in the ``scan_shift`` mode.
The worst hold end, a data input of a worker SRAM at the fast corner, passes
by 37 ps.
