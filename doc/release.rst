Release notes
=============

Release 3.0
-----------

Release 3.0 of ``pirita_demod`` is commit 21bf2c6 of the main branch.
It is a new base layout with release 2.2's function: status bit 23,
``no_preamble``, which release 2.2 made as a metal-only ECO, is now part of
the RTL, the testbench, the test cases and the bench list, and the model
writes it by default.
Its 46 clock gates, 34 of them new, open each register group only in the
cycles in which it may load (:doc:`specification`, Clock gating), and the
power on the sustained workload is 46.1 mW at 120 MHz and 53.7 mW at
140 MHz, 20.0% and 19.9% below release 2.2's, against goals of 51.8 and
60.3 mW.
The outline, the pins (edge, layer, order and place), the macros' places
and orientations, the spare clusters, the decap and the grid's plan are
those of release 2.2; every mask is new.
The cycle behaviour at every port is release 2.2's: the same testbench,
locked for this release as release 2.2's, passes unchanged, and ``make
rtl-compare`` proves every register of release 2.2's RTL equal with each
gate read as its registers' load enable, but for twenty front-end registers
that now hold between samples, each under an assertion.

Layout
^^^^^^

The layout is ``build/flow/results/6_final.def``, sha256
``4ff659f07e8538766a2b3b1b97284492bd81ad7ab065927ef6e4d4dfcab70812``,
which ``make`` rebuilds byte for byte at eight threads.
The scan chains hold 589 flops each and 590 on chain 6 (:doc:`integration`,
Scan).

Sign-off
^^^^^^^^

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran in a fresh clone of
the release commit with an empty build folder (run ``release30``, 58.5
minutes): it rebuilt the layout (the DEF checksum above) and the views,
whose text views equal ``views/``, gave SIGNOFF PASS for ``pirita_demod``
and ``pirita_demod_140`` with the release bars, 32 checks passed each
(``goals`` with the power goal, the five planted ``faults``, ``rebuilt``,
``record`` and ``lock`` among them; ``frozen`` and ``levels`` not
applicable), and passed the own checks 9 of 9.
As a release of over 10,000 cells it left out the kit's extra DRC rules;
``signoff run --only drc`` without ``--release`` ran them on the same
layout and passed (run ``release30_drc``).
An earlier run on commit 28feb24 (``release30_v1``) passed the same
sign-off but missed the own port check of the hand-off SDCs by up to
2.31 ps; commit d5a9227 mended the SDC writer (``runs/release30.rst``).
The ECO trials on this layout are recorded in ``runs/release30.rst``.

==================================  ============================  ============================
Figure                              120 MHz                       140 MHz
==================================  ============================  ============================
setup WNS, slow corner              +1.474 ns                     +0.283 ns (worker SRAM read)
hold WNS, fast corner               +0.034 ns                     +0.034 ns
power on the workload (goal)        46.1 mW (51.8)                53.7 mW (60.3)
in the clock tree                   6.6 mW                        7.7 mW
static IR drop, worst rail          0.134%                        0.156%
sustained burst interval            8,712 cycles                  8,712 cycles
scan chains                         589 (seven), 590 (chain 6)    same layout
coverage, lines / branches          99.4% / 97.1%                 same bench
mutants, all / control              90% / 90%                     same bench
planted faults failing the bench    5 of 5                        5 of 5
DRC, LVS, antennas                  0 markers, clean, 0           same layout
==================================  ============================  ============================

Views
^^^^^

The views come from the clean build of run ``release30``, written by
``make views`` into ``build/views/``.
The text views equal the committed ones in ``views/`` byte for byte, which
the sign-off's ``rebuilt`` check also showed; the GDS, the netlist and the
SPEFs are not committed, for their size.
The GDS carries the time of its build, so its checksum changes with every
build; the others repeat exactly at eight threads.

==========================================  ====================================================================
File (``build/views/``)                     SHA-256
==========================================  ====================================================================
``pirita_demod.gds``                        ``e1dc378552e6cb61063a6788ef2e4317dd05bb58a3718a070a719a38d56cb637``
``pirita_demod.lef``                        ``8b57fa2f6df75a363ab578936cc7187c3d8fdadfd8c9e2d3bdcff940e6000dc4``
``pirita_demod.v``                          ``2febc7c2b3ae425738ad1f992b56ba7907224f56d201170f1e032921e1e831cb``
``pirita_demod_140_func_fast.sdc``          ``4caf412b5a1626712ee581edaa117e0f0d3acc80da7caeaa0391673635ae551d``
``pirita_demod_140_func_slow.sdc``          ``da1eb9fa15c3ea29b42ef639cf74db24f4559a101f390e8ca40a998118ce6b94``
``pirita_demod_140_scan_shift_fast.sdc``    ``6cab65755422de57ae03e25ef30ec47c51c6b1ef30460136373a92ce88de8653``
``pirita_demod_140_scan_shift_slow.sdc``    ``5fb566d58344ab92249bca37079e2fc7425a5ffcf2318b2bd74fd89d67dd3181``
``pirita_demod_fast.lib``                   ``6b554d095abeb9ebb5e0853ed8f625418761e2e378d6bfae8fb0dd2d10755dbf``
``pirita_demod_fast.spef``                  ``495f0542983008fae5782459e93521b7676c169ce02b28e035f9051698d862e3``
``pirita_demod_func_fast.sdc``              ``41c75fd3e1fed2235ef54a21884f2843bc7b6f8f271176102c904098d282775d``
``pirita_demod_func_slow.sdc``              ``e1eed6a41fdbbec8375f0dffb1921a6ee6009f308867f9a970d3afb2ed271417``
``pirita_demod_scan_shift_fast.sdc``        ``e6bc33358a2ac246ae1cc9e02b7e58adfd0f7bf80127281780694f4412b1cd15``
``pirita_demod_scan_shift_slow.sdc``        ``012537e3fa6ba03ecf334b9fab07a071bdc00acc57692d406adcb619c967017d``
``pirita_demod_slow.lib``                   ``3df2f85f2fa04828b0dd4796c1f9a2591ff52fe952b7639673ff6452ff606c4d``
``pirita_demod_slow.spef``                  ``ff63ec0582fce167abb54bcd346f9dcf16030a5fc6333657a237b702d981846a``
``pirita_demod_spares.json``                ``e811e1599411994b5eaff766cd068107d5534fc96fd1834e4fc833c0f7cda50d``
==========================================  ====================================================================

Earlier releases
^^^^^^^^^^^^^^^^

Each earlier release is rebuilt from its own commit, in a checkout with an
empty build folder, with ``make signoff THREADS=8``:

* release 2.2 from commit c12df23, which rebuilds release 2.1's base from
  its frozen design, applies the ECO of ``eco/no_preamble`` there (``make
  eco-no-preamble``), and signs off the four configurations of that commit;
* release 2.1 from commit 6ca16ce, release 2.0 from f925074 and release 1.0
  from 5b78ac4.

Their ``lock`` check compares the project with the testbench that is locked
now, release 2.2's patched top-level bench, so in a checkout beside the
lock it fails on every earlier commit, whose ``tb/`` holds the bench of its
own time; the other checks are those of the release.
A checkout where no lock is found (``lock`` not applicable) gives each
release's own verdict.

Open at release
^^^^^^^^^^^^^^^

Nothing is listed in ``tb/pending`` or ``signoff/pending``.

* The 140 MHz grade keeps 0.283 ns of setup at the slow corner, on a
  worker SRAM's read into its read register on the late branch;
  ``out_tready``, the worst path of releases 2.0 to 2.2, keeps 1.010 ns
  (run ``release30``, ``make check-views``).
* Hold into a worker SRAM data input passes by 34 ps at the fast corner,
  from the front end's packer (run ``release30``; 35 ps on release 2.2's
  layout).
* The twenty front-end registers that now hold between samples rest on
  simulation: ``make rtl-compare`` proves the other 553 of 573 registers
  equal to release 2.2's, and each held group carries an ``a_*_held``
  assertion, run in every simulation of the top-level bench, with two
  planted faults of held stages failing the bench; the worker and network
  benches hold no such register.
* Branch coverage fell from 99.0% to 97.1% (lines 99.6% to 99.4%): the
  else branch of a load behind a gate that opens only for that load can't
  be reached, and the derotator's saturation, reached before only by
  garbage between samples, is not reached by the cases.
* The clock tree's leaf fanout stays at 7, bound by the Liberty's fanout
  of 8 with one load kept free, and its buffer sizes and levels are the
  tree builder's; no tree setting was tried against the breakdown's clock
  figure beyond placing each gate at the centre of its registers.
* Downsizing after global route, asked for as part of the new layout,
  saved 0.03 mW at each grade (run ``downsize``), below the
  layout-to-layout noise, and was taken out again.
* The functional ECO trial ``decision511`` fails the ECO checks'
  ``routing`` and ``drc`` at 120 MHz at one place: a Metal1 notch on net
  ``_03478_``'s driver pin, where the ECO route left out a router via
  beside the net's held via and kept its Metal1 landing (run
  ``eco30_dec511``); its other checks at both grades and its own checks (8
  of 8) pass. The netlist trial ``adin_hold`` passed the ECO checks at
  both grades (runs ``eco30_adin``, ``eco30_adin_140``) with its layout checks, DRC included; three
  own checks (scan shift, floorplan, final netlist equivalence) don't run
  on a netlist ECO, which has no chain report of its own and no synthesis.
* CI on a fresh clone of the release commit 21bf2c6 fails its own check
  cases: the four-state check's bad case no longer applied to the output
  unit's new reset block. Commit 57828fa mends it, and CI on a fresh clone
  of that commit passed 11 of 11 steps in 27.2 minutes, beside two ECO
  sign-offs; that is over the 20-minute aim, because the flow, the own
  checks and their bad cases run one after another and set the time (13.6
  and 12.4 minutes for the last two under that load).
* The ECO checks of the 140 MHz trial configurations ran only the grade's
  timing checks (corners, parasitics, slack, clocks, electrical, SDC,
  constraints, exceptions); the layout checks, which the shared layout
  makes the same for both grades, ran once in the 120 MHz configuration.
* ``no_preamble`` rests on a fixed threshold: a burst below about 10 dB,
  one with a frequency offset beyond the 0.003 cycles a sample that the
  study covers, or a slot with a strong interferer may be judged wrongly,
  and a noiseless full-amplitude burst of 10 samples or fewer is flagged,
  one of 11 may be either (specification, Known limits); one copy of the flag per burst in flight
  is not visible at the ports.
* The frequency estimate from the 64-sample preamble limits the block
  below about 18 dB sample SNR (specification, Known limits).
* The base holds 53 spare clusters where the plan expected about 40
  (``runs/spares.rst``).
* The ECO flow mends an antenna with a spare diode only, keeps removed
  registers, handles changed outputs only through their port buffer,
  refuses added registers with a preset, and weighs the clusters' stock
  only when it gives each gate its spare (``doc/eco.rst``, Limits).
* The status crossing bound holds with one late synchronizer sample a
  side; with all three passes late it is 10 ``apb_clk`` + 4 ``clk``
  cycles, which neither grade's stated bound covers (interface
  specification, Status crossing bound).
* The sign-off's comparison with the RTL leaves 128 of 15,725 compare
  points (register bits behind the derotator, correlator, branch-metric
  and phase-estimator products) to 20,000 random cycles instead of a proof
  (run ``release30``; ``tools/README.rst``, Equivalence); CI's equivalence
  check of the placed netlist and the own check ``equiv-final`` are
  complete proofs under the assumptions listed there.
* Five mutants of the draw survive (27 of 30 and 18 of 20 caught), each
  analysed as invisible at the ports (``tb/README.rst``, Mutants left
  alive).
* At two workers, ``core_reset_odd`` and ``core_reset_even`` fail, because
  the testbench places the core reset by four-worker timing; the
  two-worker build is simulated but not laid out.
* In scan shift the 90 functional crossings into the handshake registers'
  ``D`` pins keep a 20 ns bound without hold, because the kit's Liberty
  gives those checks no ``SCE`` condition (run ``scan_shift``); a capture
  cycle into a gated group needs the gate's functional enable, and no
  capture mode is constrained.
* Not checked by the sign-off: the inside of the SRAMs, metal density,
  crosstalk, glitch power and crossings in ``scan_shift``; the Liberty
  models cover ``func`` only, and one pair serves both grades, from one
  extraction with the kit's nominal rules scaled by 1.12 and 0.88.
* The chip-strap offsets of 50 and 100 um were run on release 1.0's layout
  only (runs ``feed_offset_50`` and ``feed_offset_100``).
* The decap target of 2.2 nF is an estimate; droop was not simulated.

Release 2.2
-----------

Release 2.2 of ``pirita_demod`` is commit c12df23 of the main branch.
It sets status bit 23, ``no_preamble``, when both halves of a burst's
preamble correlation are below a fixed threshold (:doc:`specification`,
Preamble-absent flag), and it is made as a metal-only ECO on release 2.1's
routed database (:doc:`eco`, Release 2.2).
The frozen design is release 2.1's: ``rtl/``, ``tb/``, ``tests/cases/``,
``constraints/``, ``flow/`` and both grades' configurations equal commit
6ca16ce, and ``make`` rebuilds release 2.1's database byte for byte.
The change's RTL, testbench, cases and design description are patches in
``eco/no_preamble/`` that make applies to a copy.
Release 2.2's layout is that database with the change on 24 spare cells
and new wiring on Metal1 to Metal3, so the masks that change are Metal1,
Via1, Metal2, Via2 and Metal3; the base layers, the outline, the pins and
their order, and Via3 to TopMetal2 stay as in release 2.1.
Its five new flops are on the scan chains, which hold 589 flops each and
590 on chain 3 (:doc:`integration`, Release 2.2 layout).

Release 2.1 stays commit 6ca16ce, release 2.0 commit f925074 and release
1.0 commit 5b78ac4: ``make signoff`` in a checkout of any of them rebuilds
its layout, views and sign-off.
Release 2.1's two ECO trials still run with ``make eco-trials``.

Base and layout
^^^^^^^^^^^^^^^

The base is release 2.1's ``6_final.def``, sha256
``36118ada17d805529c1716c2d675a85aff1db00536951b1cdac01a634f7076d5``,
which ``make eco-no-preamble`` checks in full before it patches.
The ECO's layout is ``build/eco/no_preamble/6_eco.def``, sha256
``1cc8629d869e4ec551fd608b709641cfa5e4751a1231d56050fca712c7fa30c3``.

Sign-off
^^^^^^^^

``make signoff THREADS=8`` ran in a fresh clone of the release commit with
an empty build folder (run ``release22_clean``): it rebuilt release 2.1's
layout (the DEF checksum above) and views, gave SIGNOFF PASS for
``pirita_demod`` and ``pirita_demod_140`` with 30 checks each, the record
check among them, built the ECO beside them (the same ``6_eco.def`` as run
``no_preamble``) and its views, whose text views equal
``views/no_preamble/``, gave SIGNOFF PASS for
``pirita_demod_no_preamble`` and ``pirita_demod_140_no_preamble``
(32 checks each, ``frozen``, ``goals``, both planted ``faults``, ``rebuilt`` and
``record`` among them), and passed the own checks on both layouts
(9 of 9 on release 2.1's layout and 7 of 7 on the ECO's), in 144 minutes.
``signoff run --release`` then ran for each ECO configuration on the same
build (runs ``release22`` and ``release22_140``) and gave SIGNOFF PASS with
32 checks passed each; lock and levels were not applicable (there is no
lock in a clone, and no hardened block).
As releases of over 10,000 cells they left out the kit's extra DRC rules,
which run ``release22_clean`` ran and passed.
The runs are recorded in ``runs/release22.rst``, and the ECO's build and
first sign-off in ``runs/no_preamble.rst``.

==================================  ============================  ============================
Figure                              120 MHz                       140 MHz
==================================  ============================  ============================
setup WNS, slow corner              +1.377 ns                     +0.186 ns (``out_tready``)
hold WNS, fast corner               +0.035 ns                     +0.035 ns
masks changed from release 2.1      Metal1, Via1, Metal2, Via2,   same layout
                                    Metal3
spares used                         24 (5 flops renamed)          same layout
cells resized or moved              0                             same layout
scan chains                         589 (seven), 590 (chain 3)    same layout
tapped nets                         35, at most 8 loads           same layout
sustained burst interval            8,712 cycles                  8,712 cycles
power on the workload               57.6 mW                       67.1 mW
static IR drop, worst rail          0.139%                        0.163%
coverage, lines / branches          99.6% / 99.0%                 same bench
mutants, all / control              90.0% / 85%                   same bench
planted faults failing the bench    2 of 2                        2 of 2
DRC, LVS, antennas                  0 markers, clean, 0           same layout
==================================  ============================  ============================

Views
^^^^^

The ECO's views come from the clean build of run ``release22_clean``,
written by ``make eco-views ECO=no_preamble`` into
``build/eco/no_preamble/views/``.
The text views equal the committed ones in ``views/no_preamble/`` byte for
byte; the GDS and the SPEFs are not committed, for their size.

The GDS carries the time of its build, so its checksum changes with every
build; the others repeat exactly at eight threads.

==========================================  ====================================================================
File (``build/eco/no_preamble/views/``)     SHA-256
==========================================  ====================================================================
``pirita_demod.gds``                        ``8a2d39816246ed80beac84981bca1598743feff218867a990e1defb009530974``
``pirita_demod.lef``                        ``fa9274946c8a5cbe1b38be2b386f568ab15412b028888c3576c5becf3621e029``
``pirita_demod.v``                          ``a808ec78ac311b864b57e0c0c7f4c2ead38dc9c75694f843232fa2c2ee1060c5``
``pirita_demod_140_func_fast.sdc``          ``9fa3fb477fc27deaff5e93a441e91e5b880c326d8ac5d7d92ace209de9108b2e``
``pirita_demod_140_func_slow.sdc``          ``63ceb6a8e3df5bd9883dcfea2f1e9ee545199e4144330289576668a57bdda033``
``pirita_demod_140_scan_shift_fast.sdc``    ``78f6a65ea4e5109cf484a3d6932403f99d508d66d3e9b449e4769a7f63251598``
``pirita_demod_140_scan_shift_slow.sdc``    ``bc11d02ab9792aed9995280eeacbf9dc0ac0f149324c3485ff8fbdf7399e4095``
``pirita_demod_fast.lib``                   ``cecd30d1d7523360dbc4e742bda7c3cb4a198c74500c9b4fc6668ca0a39e3971``
``pirita_demod_fast.spef``                  ``c330cafc5e942fb0ed95483955ea4e38edd5db8d70eef3547d9a8d952b05d561``
``pirita_demod_func_fast.sdc``              ``80bbac8e328634bc9009839d6740e45db052b232f95090a4fedc1f8f49133eac``
``pirita_demod_func_slow.sdc``              ``e1a8d5e84a8263cd0c5322a0ea2a209df0779f398a1e0604f9a3dee31f15f23c``
``pirita_demod_scan_shift_fast.sdc``        ``2abc718e788a4c3183ee12a5f725de82d614d6dc516db86683ef367d3bb93e8f``
``pirita_demod_scan_shift_slow.sdc``        ``5fededd11881384a0b27140cc693f5f2bab16abcd9fdd8f3d1a1ed54b08fc6da``
``pirita_demod_slow.lib``                   ``02e8577835e343db663e74818844592f7e1f0ab9e2f0185b7338d1cec4350038``
``pirita_demod_slow.spef``                  ``47f9125c5694cbb6b5da544acec559bb55d374e9498392f65aabd207479b2423``
``pirita_demod_spares.json``                ``ee2be83899427e24d940bf364004f80a0e884c515205f3e77a70f2cd4e61294f``
==========================================  ====================================================================

Open at release
^^^^^^^^^^^^^^^

Nothing is listed in ``tb/pending`` or ``signoff/pending``.
Release 2.1's open items (below) stay open, with these for release 2.2:

* The 140 MHz grade keeps 0.186 ns of setup on ``out_tready``.
* The flag rests on a fixed threshold, studied over the frequency range of
  the model's tests because no estimator range is stated; a noiseless burst
  of 10 samples or fewer at full amplitude is flagged, and one of 11 may be
  either (specification, Known limits).
* One flag copy per burst in flight is not visible at the ports, so no test
  tells it from a single copy.
* The frozen check counts each renamed spare flop as removed and added, so
  the goal holds the two counts equal rather than at 0.
* A new flop's scan hop follows the base's chain order (1,369 um of added
  scan wire on chain 0), and one hop needed a spare delay cell.
* The route lays touched nets on Metal1 to Metal3 again whole, more wiring
  than the new pieces alone (:doc:`eco`, Limits).
* The sign-off's comparison with the RTL leaves 134 of 15,725 compare
  points to random cycles on the ECO's layout; the own check proves the
  ECO's final netlist against the patched RTL in full.


Release 2.1
-----------

Release 2.1 of ``pirita_demod`` is commit 6ca16ce of the main branch.
It is release 2.0 with spare cells in the base layers, one free load on
every net and a metal-only ECO flow: 53 spare clusters of 23 cells each
(:doc:`floorplan`, Spare cells), at most seven loads on every net other
than a constant, and ``make eco`` with its sign-off configurations
(:doc:`eco`).
The RTL, the testbench, both grades' limits, the outline, the pins and the
macros are those of release 2.0, and ``make check-outline`` finds them
equal to release 1.0's.
Two trial ECOs went through the flow on this base before the release
(``runs/eco_trials.rst``): a status bit from a new register took one spare
flop and two ``mux2_1``, and a spare delay cell before worker 0's SRAM
``A_DIN[55]`` took its fast hold from +0.035 to +0.280 ns; each changed
Metal1, Via1, Metal2, Via2 and Metal3 alone; the timing trial passed the
18 checks of its ECO sign-off at both grades, and so did the functional
trial, whose ``routing`` and ``drc`` ran again on their own
(``runs/eco_trials.rst``).

Release 2.0 stays commit f925074 and release 1.0 commit 5b78ac4: ``make
signoff`` in a checkout of either rebuilds its layout, views and sign-off.

Base database
^^^^^^^^^^^^^

The base for a later ECO is the routed layout of the release commit,
rebuilt with ``make eco-base-build ECO_BASE_COMMIT=6ca16ce`` (eight
threads).
Its ``6_final.def`` has sha256
``36118ada17d805529c1716c2d675a85aff1db00536951b1cdac01a634f7076d5``; the
build of run ``release21_clean`` and a clone built by ``make
eco-base-build`` both gave it, as did run ``spares``.

Sign-off
^^^^^^^^

``make signoff THREADS=8`` ran in a fresh clone of the release commit with
an empty build folder (run ``release21_clean``, 91 minutes): it rebuilt the
layout of run ``spares`` and the views, and gave SIGNOFF PASS for
``pirita_demod`` and for ``pirita_demod_140``, each with 30 checks passed,
the record check among them (16 figures of each equal to run ``spares``'s);
the own checks passed 9 of 9, the spare check and the fanout report among
them.

``signoff run --release`` then ran for each configuration on the same build
(runs ``release21`` and ``release21_140``) and gave SIGNOFF PASS with 30
checks passed for each; lock, frozen, levels and faults were not applicable
(there is no lock in a clone, and nothing is frozen, hardened or planted in
the base).
As releases of over 10,000 cells they left out the kit's extra DRC rules,
which run ``release21_clean`` ran and passed.

Both runs are recorded in ``runs/release21.rst``.

====================================  ============================  ============================
Figure                                120 MHz (``release21``)       140 MHz (``release21_140``)
====================================  ============================  ============================
setup WNS, slow corner                +1.370 ns                     +0.179 ns
hold WNS, fast corner                 +0.035 ns                     +0.035 ns
die area                              2,637,753 um2                 same layout
synthesized cells                     31,023 (29,199 without        same layout
                                      buffers and ties)
spare clusters                        53 (1,219 cells), farthest    same layout
                                      logic cell 180.7 um
largest fanout, non-constant nets     7                             same layout
sustained burst interval              8,712 cycles                  8,712 cycles
power on the workload                 57.6 mW                       67.1 mW
static IR drop, VDD / VSS             0.139% / 0.074%               0.163% / 0.086%
coverage, lines / branches            99.6% / 99.0%                 same bench
mutants, all / control                86.7% / 85%                   same bench
DRC, LVS, antennas                    0 markers, clean, 0           same layout
====================================  ============================  ============================

Views
^^^^^

The views below come from the clean build of run ``release21_clean``.
The text views equal the committed ones in ``views/`` byte for byte.
The GDS carries the time of its build, so its checksum changes with every
build; the others repeat exactly at eight threads.

==========================================  ====================================================================
File (``build/views/``)                     SHA-256
==========================================  ====================================================================
``pirita_demod.gds``                        ``b1ab88738d51248152c3bd6deea4269860905199193d723763a8f2316a42203e``
``pirita_demod.lef``                        ``31d1b90745d705d83992c648d47ca4980e352082f3c7e72db27c46665ca4b19c``
``pirita_demod_slow.lib``                   ``8067bb82cf9a9faad28f2ae446bf87d9e1d3f03167da800f5507b368d2aaf8c0``
``pirita_demod_fast.lib``                   ``d7e9339df26ea45aee4892bf436ee0fb892bb8f4af3a6ec2d5c3bcf657803070``
``pirita_demod.v``                          ``7efb9faa2c822d306f9583451c51cf734802e7833df2398720fa445608a49367``
``pirita_demod_slow.spef``                  ``55a16f25b32133fc25a3afcd02984cedb16016a209572ff1f72e69472cb762d7``
``pirita_demod_fast.spef``                  ``bba90ac4b1a734585900249ed6ad8511fed835816ead175c075169f9e8f78663``
``pirita_demod_spares.json``                ``d58aea65002e00122c8ad359273fb3a39fc9359e2704ff0fd6627cf95b70b551``
``pirita_demod_func_slow.sdc``              ``9a5a37a6101bbe671bddc7e94e882c3a819db4acd3f0dbd9edf515444396ee2a``
``pirita_demod_func_fast.sdc``              ``b5619be885f38a97d72913ddd5dfef3a8e253fc9a0defe0fa1e4b844d02042c2``
``pirita_demod_scan_shift_slow.sdc``        ``df8b99e66b65286e9fedf2e296891d1d8b5ac12a9d749d4001ee978ec6309c4e``
``pirita_demod_scan_shift_fast.sdc``        ``5bfc494d33090332242c82cbdf0f701398567c08bb6a88afb1fed36cb32239dc``
``pirita_demod_140_func_slow.sdc``          ``4d45ba676187073b175b747a865f2763f42851cd89ec03ea7c956862b1be3ff7``
``pirita_demod_140_func_fast.sdc``          ``33a03380d2248765466dce3570e0dac54493765592f541c5db55671e309a651f``
``pirita_demod_140_scan_shift_slow.sdc``    ``0e24a704b56e7dc97ee87d21d6e2f29a3532f8631f34e878353b9543a4820484``
``pirita_demod_140_scan_shift_fast.sdc``    ``c0ece82d77d3e7df4f91c33dda003a9eb8bab0fc0c301c3c69a5f2ca28a4ba85``
==========================================  ====================================================================

The integration notes (:doc:`integration`) describe how the chip uses them,
with the spare inventory and the masks that an ECO changes, and the
reference model (:doc:`model`) is part of the hand-off.

Open at release
^^^^^^^^^^^^^^^

Nothing is listed in ``tb/pending`` or ``signoff/pending``.
These items stay open or weak, and are described where named:

* The 140 MHz grade keeps 0.179 ns of setup on ``out_tready`` to the
  output unit's short-packet counter.
* Hold into a worker SRAM data input passes by 35 ps at the fast corner in
  the base; the timing trial shows the spare that mends it in metal.
* The base holds 53 clusters where the plan expected about 40, for the
  reach with margin (``runs/spares.rst``).
* The ECO flow's cut takes a pin's dead-ended wiring on Metal1 to Metal3
  with it and routes a cluster's tie-low net again whole; an antenna is
  mended by a spare diode only; removed registers stay; only the two trials
  went through the flow, without the testbench, coverage, mutants, power or
  drop (:doc:`eco`, Limits).
* The frequency estimate limits the block below about 18 dB sample SNR
  (specification, Known limits).
* The status crossing bound holds with one late synchronizer sample a side
  only (interface specification, Status crossing bound).
* The sign-off's comparison with the RTL leaves 130 of 15,710 compare
  points, register bits behind products, to random cycles; the project's
  own equivalence check proves the final netlist in full
  (``tools/README.rst``, Equivalence).
* Four mutants survive, analysed as invisible at the ports
  (``tb/README.rst``).
* At two workers, two core reset runs of the testbench are listed misses,
  and the two-worker build is not laid out (specification, Worker count).
* One pair of Liberty models serves both grades; they cover ``func`` only,
  and both corners come from one extraction with the kit's nominal rules,
  scaled.
* The chip-strap offsets of 50 and 100 um were run on release 1.0's layout
  only.
* Metal density, crosstalk, the inside of the SRAMs and crossings in
  ``scan_shift`` are not checked by the sign-off; droop was not simulated.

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
