Release notes
=============

Release 1.0
-----------

Release 1.0 of ``pirita_demod`` is commit 5b78ac4 of the main branch.
It holds the RTL with ``WORKERS`` = 4, the layout in the frozen outline
(die 1,846.08 x 1,428.84 um), the sign-off configuration with the locked
limits, and the hand-off views.

Sign-off
^^^^^^^^

``make signoff THREADS=8`` ran in a fresh clone of the release commit with
an empty build folder (run ``release_clean``): it rebuilt the layout
(6_final.def sha256 44c2fd42d87ab48c, the layout of run ``closure``) and
the views, and gave SIGNOFF PASS with 30 checks passed, the record check
among them (16 figures equal to run ``closure``'s), and the own checks
passed 6 of 6.

``signoff run signoff/pirita_demod.toml --release`` then ran on the same
build (run ``release``) and gave SIGNOFF PASS with 30 checks passed; lock,
frozen, levels and faults were not applicable (there is no lock in a
clone, and nothing is frozen, hardened or planted).
As a release of over 10,000 cells it left out the kit's extra DRC rules,
which run ``release_clean`` ran and passed.

Both runs are recorded in ``runs/release.rst``.

====================================  =========================================
Figure                                Release 1.0 (runs ``release_clean``,
                                      ``closure``)
====================================  =========================================
setup WNS, slow corner                +0.920 ns
hold WNS, fast corner                 +0.022 ns
die area                              2,637,753 um2 (goal at most 2,637,800)
synthesized cells                     30,564 (28,901 without buffers and ties)
sustained burst interval              8,712 cycles (at most 9,400)
power on the workload                 57.2 mW
static IR drop, VDD / VSS             0.134% / 0.103% (at most 3%)
coverage, lines / branches            99.6% / 99.0%
mutants, all / control                86.7% / 85%
DRC, LVS, antennas                    0 markers, clean, 0 violations
====================================  =========================================

Views
^^^^^

The views below come from the clean build of run ``release_clean``.
The text views equal the committed ones in ``views/`` byte for byte.
The GDS carries the time of its build, so its checksum changes with every
build; the others repeat exactly at eight threads.

====================================  ==================================================================
File (``build/views/``)               SHA-256
====================================  ==================================================================
``pirita_demod.gds``                  ``9601a1e9861ff0438762d6c52bfdefcedfb75b23aa8574469d4c5b6a6425fea0``
``pirita_demod.lef``                  ``96aab74c3c2eecf1caefe7fdddf7102c025102058089d5956354053e09b34349``
``pirita_demod_slow.lib``             ``1a96412dc594d03fa100b6af4e7a45714c52ff491b9864e376ff5fe7d3028226``
``pirita_demod_fast.lib``             ``4626a722eba8fae7b5d3cdb5b6eb8bcd353edbb274e7db0a2bf23b6c2edc2276``
``pirita_demod.v``                    ``a4939292ba9c9b78664fd849efa8bec9ea5ae3691447c6d4b3b872d68c574331``
``pirita_demod_slow.spef``            ``fedc9826febf46a107450dbaf4a7a093dfb78e98fc284d5d6a8ef2aff9f316a5``
``pirita_demod_fast.spef``            ``9dbd1f72595ef2710a033d53a82523c5340d26fa2ed4a39fef06b1c44cbbac71``
``pirita_demod_func_slow.sdc``        ``d8ddeb471cdad032eec3ecfa73932a5c5c39c9139cc0fcb904b58850b9a4ccac``
``pirita_demod_func_fast.sdc``        ``2a2f5fe170ae13ed27e46deb8528775ba776897e54d4321051959dd08e0f5fbd``
``pirita_demod_scan_shift_slow.sdc``  ``fe751d5ccd6fba9116c161cdfc4bb5eaafa30925e9bfc95adfb26d779ee3099e``
``pirita_demod_scan_shift_fast.sdc``  ``f2d03e8e321d2da924fee4e8eeb42102fe7432061bc2e480a3007ccaf43598a3``
====================================  ==================================================================

The integration notes (:doc:`integration`) describe how the chip uses them,
and the reference model (:doc:`model`) is part of the hand-off.

Open at release
^^^^^^^^^^^^^^^

Nothing is listed in ``signoff/pending``.
These items stay open or weak, and are described where named:

* The frequency estimate limits the block below about 18 dB sample SNR
  (specification, Known limits).
* Hold into a worker SRAM data input passes by 22 ps at the fast corner.
* The sign-off's comparison with the RTL leaves 133 of 15,710 compare points,
  register bits behind products, to random cycles; the project's own
  equivalence check proves the final netlist in full (``tools/README.rst``,
  Equivalence).
* Four mutants survive, analysed as invisible at the ports
  (``tb/README.rst``).
* At two workers, two core reset runs of the testbench are listed misses,
  and the two-worker build is not laid out (specification, Worker count).
* The Liberty models cover ``func`` only, and both corners come from one
  extraction with the kit's nominal rules, scaled.
* Static drop was computed for three offsets of the chip's TopMetal2
  straps on the release layout (at most 0.139%, ``runs/chip_feed.rst``).
* Metal density, crosstalk, the inside of the SRAMs and crossings in
  ``scan_shift`` are not checked by the sign-off; droop was not simulated.
