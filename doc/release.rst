Release notes
=============

Release 2.0
-----------

Release 2.0 of ``pirita_demod`` is commit f925074 of the main branch.
It adds a 140 MHz speed grade (``signoff/pirita_demod_140.toml``) to the
120 MHz grade of release 1.0 (``signoff/pirita_demod.toml``), both signed
off on one layout in release 1.0's die, macros and pins, with the same RTL
and testbench.
The layout is built against the 140 MHz constraints; the worker SRAM read
registers sit on a clock branch of their own, about 0.6 ns after their
SRAM's clock (specification, Speed grades; :doc:`floorplan`).
A chip floorplan made for release 1.0 holds: ``make check-outline`` finds
the outline, all 194 pins (242 port shapes) and the eight macro placements
equal to release 1.0's.

Release 1.0 stays commit 5b78ac4: ``make signoff`` in a checkout of that
commit rebuilds its layout, views and sign-off (run ``release_clean`` did
so).

Sign-off
^^^^^^^^

``make signoff THREADS=8`` ran in a fresh clone of the release commit with
an empty build folder (run ``release2_clean``, 75 minutes): it rebuilt the
layout of run ``grade140`` (6_final.def sha256 cc7dd51934de4002) and the
views, and gave SIGNOFF PASS for ``pirita_demod`` and for
``pirita_demod_140``, each with 30 checks passed, the record check among
them (16 figures of each equal to run ``grade140``'s); the own checks
passed 7 of 7.

``signoff run --release`` then ran for each configuration on the same build
(runs ``release2`` and ``release2_140``) and gave SIGNOFF PASS with 30
checks passed for each; lock, frozen, levels and faults were not applicable
(there is no lock in a clone, and nothing is frozen, hardened or planted).
As releases of over 10,000 cells they left out the kit's extra DRC rules,
which run ``release2_clean`` ran and passed.

All runs are recorded in ``runs/release2.rst``.

====================================  ============================  ============================
Figure                                120 MHz grade                 140 MHz grade
====================================  ============================  ============================
setup WNS, slow corner                +1.301 ns                     +0.110 ns
hold WNS, fast corner                 +0.037 ns                     +0.037 ns
worker SRAM access, slow corner       6.45 ns                       6.45 ns (period 7.142 ns)
die area                              2,637,753 um2                 same layout
synthesized cells                     30,347 (28,927 without        same layout
                                      buffers and ties)
sustained burst interval              8,712 cycles (at most 9,400)  8,712 cycles
power on the workload                 56.8 mW                       66.2 mW
static IR drop, VDD / VSS             0.103% / 0.077%               0.120% / 0.090%
coverage, lines / branches            99.6% / 99.0%                 same bench
mutants, all / control                86.7% / 85%                   same bench
DRC, LVS, antennas                    0 markers, clean, 0           same layout
                                      violations
====================================  ============================  ============================

Views
^^^^^

The views below come from the clean build of run ``release2_clean``.
The text views equal the committed ones in ``views/`` byte for byte.
The GDS carries the time of its build, so its checksum changes with every
build; the others repeat exactly at eight threads.
One LEF, one pair of Liberty models, the netlist and the SPEFs serve both
grades; each grade has its own SDCs.

==========================================  ==================================================================
File (``build/views/``)                     SHA-256
==========================================  ==================================================================
``pirita_demod.gds``                        ``eb3dc47d496610663d1e0256e22bd875251903838a9aebd931a5d17be84a1398``
``pirita_demod.lef``                        ``0984f955e626f1f0a661a5faefd43a11eb788c5d88082b1bada7bf4bc05d6cb0``
``pirita_demod_slow.lib``                   ``89b3cf3e389facc3a6dd7f3c42a3682b9bace4998a4bc197581e716e1af6a47c``
``pirita_demod_fast.lib``                   ``95844ccf11ace210b8c122d25d885c3fb737d384915e2e3c398a5dc24c9368e3``
``pirita_demod.v``                          ``4f467820c8aea1ba36234ba69319d1b9ffa0bdd81ba340b8fe68d22de8e5ed72``
``pirita_demod_slow.spef``                  ``5f28eeb494741afb71f05c520f102d0a7dc924de0c1b8918bb6b75462aa55c0a``
``pirita_demod_fast.spef``                  ``beccc3f2cf6503b1bf21e757ac6c95eed23e9b792f5ccba2d3ce3765dfccf81f``
``pirita_demod_func_slow.sdc``              ``a4ec5404dc435dfe2d5234333e1e5579e5bbf7a4a587d2b2b8dbe32e6a2465d9``
``pirita_demod_func_fast.sdc``              ``8349501a77f1ffede5a0de4ace2f78f8ce0a9f70a8dcc05ce70bd15acbde97b3``
``pirita_demod_scan_shift_slow.sdc``        ``af8c10ac0b8a015fea57e5faa03b6d10edc96729b820e1c5cc3f434c3fababd4``
``pirita_demod_scan_shift_fast.sdc``        ``e3b46d8d46dbd3423554f77c06eceff6034e06e566a38706bc8574576e2f425d``
``pirita_demod_140_func_slow.sdc``          ``2a2de43f005bc13adb3852723ff5058b39e8893b08445ce653438ab151574ed6``
``pirita_demod_140_func_fast.sdc``          ``9b2d0227ee29f755867ea7b202524a49062626c3ceb5c03611872aa2a1a28124``
``pirita_demod_140_scan_shift_slow.sdc``    ``229b7ee50d8052df17147720d3201306343b4e748b0858b2d350472fe28af9f5``
``pirita_demod_140_scan_shift_fast.sdc``    ``69fb829a07f1ce7e5776379f3503c9b917c11fd8d6e20a7c56af249e823a3369``
==========================================  ==================================================================

The integration notes (:doc:`integration`) describe how the chip uses them
for each grade, and the reference model (:doc:`model`) is part of the
hand-off.

Open at release
^^^^^^^^^^^^^^^

Nothing is listed in ``tb/pending``.
These items stay open or weak, and are described where named:

* The 140 MHz grade keeps 0.110 ns of setup at the slow corner
  (``out_tready`` to the output unit's packet counter), and its worker
  SRAM reads keep 0.33 to 0.42 ns on the late branch (run ``grade140``).
* Hold into a worker SRAM data input passes by 37 ps at the fast corner.
* The status crossing bound of each grade holds with one late synchronizer
  sample a side, not with all three passes late (:doc:`interface`).
* The frequency estimate limits the block below about 18 dB sample SNR
  (specification, Known limits).
* The sign-off's comparison with the RTL leaves 129 of 15,710 compare
  points, register bits behind products, to random cycles; the project's
  own equivalence check proves the final netlist in full
  (``tools/README.rst``, Equivalence).
* Four mutants survive, analysed as invisible at the ports
  (``tb/README.rst``).
* At two workers, two core reset runs of the testbench are listed misses,
  and the two-worker build is not laid out (specification, Worker count).
* One pair of Liberty models serves both grades and covers ``func`` only,
  and both corners come from one extraction with the kit's nominal rules,
  scaled.
* The chip-strap offsets of 50 and 100 um were run on release 1.0's layout
  only.
* Metal density, crosstalk, the inside of the SRAMs and crossings in
  ``scan_shift`` are not checked by the sign-off; droop was not simulated.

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
