Shared handshake reset
======================

The ``CONFIG`` and status crossings were rebuilt after the unit bench of the
register block found a fault with short resets, the benches gained the
further review cases (R7 to R10 in the design review), and the whole
sign-off ran again on the new layout with ``--record``
(``make views`` then ``signoff run signoff/pirita_demod.toml --record``, on
commit 0fb5070, eight threads, 47 minutes, 39 of them in the kit's DRC
deck).

Cause
-----

``crossing_tb`` resets one side for the minimum time while an update is
still crossing and changes the data in the first cycles after release.
On the earlier RTL it failed on 7 to 13 of 300 such resets a seed, every
one a short core reset, and the status registers kept their old words until
the next update:

::

  ERROR 9568.786 ns [short core reset 8, 4 edges, change at edge 0 after release,
    a change in flight before]: PACKETS read 0xb2318cc5 after the crossing settled,
    expected 0x379e5d0a

A trace showed the core's sender back at toggle 0 after its reset, then
meeting the acknowledge of the update that had been in flight, which it
took for the acknowledge of its first resend.
The resend had toggled for a single cycle, shorter than an ``apb_clk``
period, so the register side never saw it.
A first repair that only waited for the acknowledge synchronizer to refill
left 2 of 300 resets failing in the same way.

Fix
---

Either synchronized reset now clears the toggle, the synchronizers and the
acknowledge at both ends of both handshakes at once, through a
``reset_sync`` on each clock.
The held words have no reset, each receiving register keeps its value
through the other side's reset, and each sender resends once after the
release.
The out-of-reset levels are gone.
The new reset crossing has its ``[[crossing]]`` entry, and ``crossing_tb``
passes every short reset on seeds 1 to 40.

The first whole run on this RTL failed the mutant bar with 25 of 30.
The new survivor, a ``CONFIG`` toggle that returns to 1 whenever it does not
send, shows at no port at the nominal clocks, because the core catches
every one-cycle pulse.
The crossings work at any clock ratio, so ``test=registers`` now also runs
six ``CONFIG`` writes through bursts with ``clk`` at 40 ns, which catches it.

Verdict
-------

::

  PASS  bench        16 of 16 items passed, 42 s
  PASS  crossings    9 of 9 items passed, 144 s
  PASS  slack        39 of 39 items passed, 167 s
  PASS  coverage     3 of 3 items passed, 183 s
  PASS  mutants      2 of 2 items passed, 668 s
  PASS  lvs          11 of 11 items passed, 917 s
  PASS  rtl          7 of 7 items passed, 923 s
          note: not a full proof: 130 of 15710 compare points rest on 20000 random cycles
  PASS  drc          3 of 3 items passed, 2346 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pirita_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS  scan-sim  52 s
  PASS  xcheck  1 s
  PASS  read-bound  12 s
  PASS  floorplan-check  3 s
  4 passed, 0 failed

=========================  ====================  ====================
Figure                     ``signoff_second``    ``handshake_reset``
=========================  ====================  ====================
setup WNS (slow)           +1.026 ns             +0.918 ns
hold WNS (fast)            +0.037 ns             +0.029 ns
synthesized cells          30,420                30,564
cell area                  576,585 um2           581,354 um2
power on the workload      55.5 mW               56.6 mW
static IR drop             0.11%                 0.10%
coverage, lines/branches   99.6% / 98.7%         99.6% / 99.0%
mutants, all/control       90% / 80%             86.7% / 85%
DRC, LVS                   0, clean              0, clean
=========================  ====================  ====================

The outline is unchanged, and the new layout took the same flow settings.
The worst hold end is again a data input of a worker SRAM at the fast
corner, now worker 2's, at 29 ps.

Clean checkout
--------------

``make signoff THREADS=8`` then ran in a fresh clone of commit 8fb29da with
an empty build folder and an empty ``HOME``, in 44 min 45 s.
It rebuilt every stage, gave SIGNOFF PASS with the record check among the
29 passed checks (16 of 16 figures within 2% of ``signoff.csv``, all of them
equal to this run's), and the own checks passed 4 of 4.
The lock check had nothing to compare in that clone and was not applicable.

::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS pirita_demod: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  4 passed, 0 failed

Not checked
-----------

As before: the inside of the SRAMs, metal density, crosstalk, and crossings
in the ``scan_shift`` mode.
The register side of a reset that falls exactly as a copy lands is judged
in simulation without delays only.
