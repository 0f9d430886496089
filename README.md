# Pirita-DEMOD

Pirita-DEMOD is the iterative CPM burst demodulator of a satellite gateway
return-link chip: one flat IHP SG13G2 block, `pirita_demod`, in two speed
grades from one layout, 120 MHz and 140 MHz.
It takes bursts of binary 2RC CPM (modulation index 1/2, two samples per
symbol) from the channelizer, estimates their frequency and phase from a
32-symbol preamble, and decodes 1,024 coded bits of a terminated 4-state
rate-1/2 convolutional code through an almost-regular interleaver, with four
max-log-MAP SISO workers that alternate between the CPM trellis and the code
trellis.
It holds about 31,000 standard cells, eight SRAM macros and 53 clusters of
spare cells, and sends one packet of decisions and status per burst on
AXI4-Stream.
Release 3.0 is a new base layout with release 2.2's function (status bit
23, `no_preamble`, is now in the RTL) and clock gates on every register
group that loads in only some cycles, which cut the power on the
sustained workload by a fifth at both grades.
Since release 3.0, the `CONFIG` and status handshakes between `clk` and
`apb_clk` take either side's reset in each end's own clock, so that a
reset of one side can no longer tear the other side's copy (review finding
R14, `runs/link_reset.rst`); both blocks were laid out again with it.

The same sources build a derivative for a gateway with half the return-link
traffic, `pirita_demod_w2` (`DESIGN=pirita_demod_w2` on any make target):
two workers with one 1024x64 macro each, two interleaver banks of one 512x16
macro each, an outline of its own (2.106 mm2 against 2.638 mm2) and one grade
of 120 MHz.
Its outline is frozen, and with the handshakes' new link resets it passed
every sign-off check that applies (run `link_reset_w2`); its own views
check and its release follow.

![four-worker layout with the new link resets](runs/link_reset.png)

## Targets and measured results

The main branch's figures come from commit ee1c01c, whose RTL is that of
commit cdd2cab for both blocks; the commits after it change documents,
records and a bench's description only.
Both blocks were laid out again from that RTL with their frozen outlines
(four workers: `6_final.def` sha256 f0058da8e80d070d; derivative:
7152e1733e08ea3b), and `signoff run` judged each configuration with every
check (runs `link_reset` and `link_reset_w2`, `runs/link_reset.rst`).

Release 3.0 is commit 21bf2c6 (release notes in `doc/release.rst`).
`make signoff SIGNOFF_FLAGS=--release THREADS=8` in a fresh clone of that
commit (run `release30`) rebuilt the layout from the RTL, gave SIGNOFF PASS
for `pirita_demod` (120 MHz) and `pirita_demod_140` (140 MHz) on the one
layout with the release bars and each grade's power goal, and passed the
own checks (`runs/release30.rst`).
Release 3.0 carries the reset-domain fault of review finding R14.
Release 2.2 stays commit c12df23, 2.1 6ca16ce, 2.0 f925074 and 1.0
5b78ac4, each rebuilt as the release notes say.

| Target | Specification (four workers; derivative) | Four workers, 120 MHz (`link_reset`) | Four workers, 140 MHz (`link_reset`) | `pirita_demod_w2`, 120 MHz (`link_reset_w2`) | Release 3.0, 120 / 140 MHz (`release30`) |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 31 checks (`rebuilt` does not apply: its views are not committed) | SIGNOFF PASS / SIGNOFF PASS, release bars |
| Power on the workload, typical corner | at most 51.8 / 60.3 mW; derivative: no goal | 46.2 mW | 53.8 mW | 29.3 mW | 46.1 / 53.7 mW |
| of which in the clock tree | (not specified) | 6.6 mW | 7.7 mW | 3.9 mW | 6.6 / 7.7 mW |
| Setup, slow corner, 5% OCV, 250 ps uncertainty | clk 8.333 / 7.142 ns, apb_clk 20 ns; derivative 8.333 ns | WNS +1.494 ns | WNS +0.303 ns (worker SRAM read) | WNS +0.709 ns (worker SRAM read) | +1.474 / +0.283 ns |
| Hold, slow and fast corners, 50 ps uncertainty | no violation | WNS +0.015 ns (fast, `scan_in[1]` to its chain's first flop) | WNS +0.015 ns (fast) | WNS +0.045 ns (fast, packer into a worker SRAM) | +0.034 ns |
| Port budgets, the same ns in both grades and the derivative | 5.4, 3.75, 3.3 and 9 ns | met in every mode and corner | met | met in every mode and corner | met |
| Skew at the port registers | 0.5 ns (`clk`), 0.6 ns (`apb_clk`) | 0.341 / 0.017 ns | same tree | 0.150 / 0.005 ns | 0.249 / 0.017 ns |
| Sustained burst interval | at most 9,400 cycles; derivative 18,800 | 8,712 cycles | 8,712 cycles | 16,900 cycles | 8,712 cycles |
| Clock gates | (not specified) | 46 | same layout | 34 | 46 |
| Die area, outline | at most 2,637,800 um2 with release 1.0's outline, pins and macros; derivative by the 46% rule at its freeze | 2,637,753 um2, pins and macros equal (`make check-outline`) | same layout | 2,105,960 um2 (1,648.32 x 1,277.64 um), frozen | 2,637,753 um2 |
| Scan chains | eight, lengths within one | 590 (seven chains) and 591; scan shift passes on all eight | same layout | 404 (six chains) and 405; scan shift passes on all eight | 589 and 590 |
| Static IR drop, fed from the chip's TopMetal2 grid | 3% per rail | 0.129% (worst rail) | 0.151% (worst rail) | 0.080% | 0.134% / 0.156% |
| DRC, LVS, antennas, routing | clean | 0 markers, LVS clean, 0 antenna and router violations | same layout | 0 markers, LVS clean, 0 antenna and router violations | clean |
| Coverage | 90% lines and branches | 99.4% lines, 97.7% branches (96.5% by `pirita_tb` alone) | same bench | 99.4%, 97.7% | 99.4%, 97.1% |
| Mutants | 85% of 30, 70% of 20 | 96.7%, 90% | same bench | 90%, 95% (70.0% of 30 by `pirita_tb` alone) | 90%, 90% |
| Planted faults | each fails the bench | 6 of 6 fail | same | 6 of 6 fail | 5 of 5 |
| Top-level bench | twelve runs pass | 12 of 12 | same | 12 of 12 | 12 of 12 |
| Reset crossings in a timing simulation of the layout (`make reset-edge-sim`) | no torn word, no timing-check violation at a receiver | pass at both corners | same layout | pass at both corners | fails (torn words; layout of the same handshake RTL) |
| Own checks | each passes and fails on its bad input | 9 of 9, bad cases fail | same | 7 of 8 (`check-views` fails), bad cases fail; the outline check does not apply | 9 of 9 |
| ECO trials on release 3.0's base | (not specified) | both passed the 18 ECO checks before R14's fix (runs `eco30c_*`) | both passed the grade's 13 | not tried | `decision511` failed `routing` and `drc` |

The four-worker columns come from runs `link_reset` (120 MHz) and
`link_reset` at 140 MHz on commit ee1c01c's layout (`runs/link_reset.rst`),
the own checks from `make own-checks` and `make own-check-cases` on the same
layout, and the timing simulation from `make reset-edge-sim`.
The derivative's column comes from run `link_reset_w2`, `make own-checks
DESIGN=pirita_demod_w2` and `make reset-edge-sim DESIGN=pirita_demod_w2`.
The release 3.0 column comes from run `release30` on commit 21bf2c6
(`runs/release30.rst`); its timing-simulation entry is that of the layout
of commit 3977aab, whose handshakes and resets are release 3.0's.

## Status

Closed: the specification (`doc/`, with both speed grades, the spare
cells, the ECO flow, status bit 23, the clock gates and the two-worker
derivative), the reference model and its test cases at four and two
workers, the RTL with its 46 clock gates (34 in the derivative), the
top-level testbench (twelve runs, passing at both worker counts, with the
core reset placed by the traffic as design review D2 allows) and the
second top-level bench `pirita_extra_tb`, the network, worker and crossing
unit benches at both worker counts, the register-by-register comparison
with release 2.2's RTL (`make rtl-compare`), the power breakdown (`make
power-breakdown`), one flow to GDS for both blocks (`DESIGN`) with scan,
decap, the worker SRAM read branch, the spare clusters, a free load on
every net, each clock gate at the centre of its registers and macros, pins
(in windows clear of the macros, review D1) and regions found by query, the
four-worker hand-off views (`views/`), rebuilt equal by the sign-off, the
integration notes, the handshakes' link resets taken in each end's own
clock (review finding R14), with the crossing bench's edge and order
checks, the second top-level bench's `link_resets` test, `make
crossing-case` and the layout's timing simulation (`make reset-edge-sim`,
passing at both corners for both blocks and failing on the layout before
the fix), the whole sign-off of both four-worker grades with their power
goals and of the derivative on the new layouts (runs `link_reset`,
`link_reset_w2`), the metal-only ECO flow with both trials passing on
release 3.0's base (runs `eco30c_*`), the derivative's RTL freeze with its
outline (`runs/freeze.rst`), and the project's own checks (scan shift
through all eight chains, four-state reset check, read bound, floorplan and
scan targets, the final netlist proved against the RTL, the hand-off views
timed alone at both grades, the outline, pins and macros against release
1.0's, the spare clusters and their reach, and the fanout of every net),
9 of 9 on the four-worker layout.

Nothing is listed in `tb/pending` or `signoff/pending`.
Open or weak, each with its figure and cause in the documents named:

- The 140 MHz grade keeps 0.303 ns of setup at the slow corner, on a worker
  SRAM's read into its read register on the late branch (run `link_reset`;
  0.283 ns in release 3.0).
- Hold passes by 15.5 ps at the fast corner, on the port budget of
  `scan_in[1]` into the first flop of its chain (run `link_reset`); the
  layout before, with the same flow, had 35 ps from the request switch into
  a bank SRAM, and release 3.0 34 ps.
- The link resets rest on one timing assumption: the other side's reset
  must reach a receiving end no more than about one receiving cycle after
  a toggle that it changes, or a torn copy can load; no constraint bounds
  that difference, and the timing simulation of both layouts finds no such
  case at either corner, but it models no metastability, drops one reset
  at a time, sweeps no release, runs in `func` only and applies no SRAM
  timing check (`runs/link_reset.rst`).
- The resend bounds after a reset alone grew with the link resets (core
  reset: `CONFIG` within 8 `apb_clk` + 11 `clk`, status within 11 + 7;
  APB reset: 6 + 8 and 9 + 4, all after the synchronized release), and the
  status after a core reset is no longer within the status crossing bound.
- The twenty front-end registers that now hold between samples rest on
  simulation: `make rtl-compare` proves the other 553 of 573 registers equal
  to release 2.2's, and each held group carries an `a_*_held` assertion, run
  in every simulation of the top-level bench, with two planted faults of
  held stages failing the bench; the worker and network benches hold no such
  register.
- Branch coverage is 97.7% with both top-level benches and 96.5% with
  `pirita_tb` alone (release 2.2: 99.0%; lines 99.4%, release 2.2 99.6%),
  the link resets' branches being reached by the second bench: the else
  branch of a load behind a gate that opens only for that load can't be
  reached, and the derotator's saturation, reached before only by garbage
  between samples, is not reached by the cases.
- The clock tree's leaf fanout stays at 7, bound by the Liberty's fanout of
  8 with one load kept free, and its buffer sizes and levels are the tree
  builder's; no tree setting was tried against the breakdown's clock figure
  beyond placing each gate at the centre of its registers.
- Downsizing after global route, asked for as part of the new layout, saved
  0.03 mW at each grade (run `downsize`), below the layout-to-layout noise,
  and was taken out again.
- CI on a fresh clone of commit 3d9e736 with an empty `HOME`, alone on the
  machine, passed 15 of 15 steps in 12.1 minutes, within the 20-minute
  aim; the four-worker block's own checks and their bad cases took 6.2 and
  5.3 minutes, and the mutant checks of both blocks 6.9 and 8.8 minutes
  beside them; commit 5804867 had taken 23.8 minutes on the machine of
  that run, so the time varies with the machine.
- The ECO trials' 140 MHz configurations ran the grade's timing checks with
  `frozen`, `equiv`, `rtl`, `structure` and `crossings`; the layout checks,
  which the shared layout makes the same for both grades, ran once in the
  120 MHz configuration (runs `eco30c_*`), and the trials' own checks were
  not run again on release 3.0's base.
- The ECO trials' base is release 3.0's layout, which carries review
  finding R14; their configurations share the crossing entries and benches
  that now follow the new link resets, so they were not run again, and an
  ECO base with the fix waits for a release.
- `no_preamble` rests on a fixed threshold: a burst below about 10 dB, one
  with a frequency offset beyond the 0.003 cycles a sample that the study
  covers, or a slot with a strong interferer may be judged wrongly, and a
  noiseless full-amplitude burst of 10 samples or fewer is flagged while one
  of 11 may be either (specification, Known limits); one copy of the flag per
  burst in flight is not visible at the ports.
- The frequency estimate from the 64-sample preamble limits the block below
  about 18 dB sample SNR (specification, Known limits).
- The base holds 53 spare clusters where the plan expected about 40
  (`runs/spares.rst`).
- The ECO flow mends an antenna with a spare diode only, keeps removed
  registers, handles changed outputs only through their port buffer, refuses
  added registers with a preset, and weighs the clusters' stock only when it
  gives each gate its spare (`doc/eco.rst`, Limits).
- The status crossing bound holds with one late synchronizer sample a side;
  with all three passes late it is 10 `apb_clk` + 4 `clk` cycles, which
  neither grade's stated bound covers (interface specification, Status
  crossing bound).
- The sign-off's comparison with the RTL leaves 126 of 15,749 compare points
  of the four-worker block and 82 of 10,538 of the derivative (register bits
  behind the derotator, correlator, branch-metric and phase-estimator
  products) to 20,000 random cycles instead of a proof (runs `link_reset`,
  `link_reset_w2`; `tools/README.rst`, Equivalence); CI's equivalence check of
  the placed netlist and the own check `equiv-final` are complete proofs
  under the assumptions listed there.
- Three mutants of each draw survive (29 of 30 and 18 of 20 caught at four
  workers, 27 of 30 and 19 of 20 in the derivative), each analysed as
  invisible at the ports (`tb/README.rst`, Mutants left alive).
- The derivative fails its own views check on the new layout: its hand-off
  SDCs, timed on the final netlist, give every port slack at the slow
  corner 2.15 to 2.37 ps from the project's SDCs (limit 1.0 ps), in both
  modes; its Liberty models alone, checked separately, stayed within their
  limits (up to 9.33 ps above and 28.95 ps below the sign-off, limits 15 and
  50 ps) (`runs/link_reset.rst`); on the layout of run `w2_first` the SDCs
  matched and the models' `desc` hold was 21.97 ps off, with the input
  buffers 1,139 um from the west-edge pins (`runs/w2_first.rst`); the front
  end's placement next to its pins belongs to the derivative's closure.
- The derivative's mutant bar (85% of 30) is met only with the second
  top-level bench: `pirita_tb` alone catches 70.0%, and at a release only
  the design's own bench counts; its survivors were analysed as
  unobservable at the ports by simulation of the mutated RTL, not by proof
  (`tb/README.rst`, Mutants left alive).
- The derivative's hold passes by 45 ps at the fast corner, from the packer
  into a worker SRAM (run `link_reset_w2`); its hand-off views are built
  (`build/views_w2/`) but not committed, so the sign-off's `rebuilt` check
  does not apply to it yet, and no ECO trial or power breakdown has been
  run on it.
- The derivative's placement leaves the south-east quarter to fill and
  spares and splits the front end between the band and the north-east
  (`runs/w2_place.rst`); its layouts met timing with it.
- The four-worker block's function after the macro generate scope rests on
  the sign-off's equivalence of the new netlist with the new RTL and on the
  benches; the new RTL was not proved equal to release 3.0's.
- In scan shift the 90 functional crossings into the handshake registers'
  `D` pins keep a 20 ns bound without hold, because the kit's Liberty gives
  those checks no `SCE` condition (run `scan_shift`); a capture cycle into a
  gated group needs the gate's functional enable, and no capture mode is
  constrained.
- Not checked by the sign-off: the inside of the SRAMs, metal density,
  crosstalk, glitch power and crossings in `scan_shift`; the Liberty models
  cover `func` only, and one pair serves both grades, from one extraction
  with the kit's nominal rules scaled by 1.12 and 0.88.
- The chip-strap offsets of 50 and 100 um were run on release 1.0's layout
  only (runs `feed_offset_50` and `feed_offset_100`).
- The decap target of 2.2 nF is an estimate; droop was not simulated.
## Tools

The sign-off command `signoff` is required; only its `SIGNOFF PASS` signs
the block off.
The flow needs the installed synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD-flow-scripts, the
IHP SG13G2 PDK, OpenROAD, Verilator, Yosys, KLayout, the z3 solver (for the ECO
patch step) and Python 3 with pytest
and numpy.

## Test command

```
python3 scripts/ci.py
```

`.ci/run` installs pytest (and the z3 solver if it is missing) and calls it.
It runs, side by side on at most 15 threads with each step's thread count
pinned: the model's tests, the ECO patch tests and the ECO check cases;
`signoff run` of the lock, design, bench, coverage, mutant and planted-fault
checks of `pirita_demod` and of `pirita_demod_w2`; each block's flow through
placement with its checks and the equivalence check of the placed netlist
against the RTL, and the floorplan check's bad cases; the four-worker
block's own checks (which build its layout to the hand-off views) and their
bad cases; and `signoff run --early` on each placed design, for both grades
of the four-worker block.
It closes with a line of passed and failed steps.

## Make targets

| Target | Result |
|---|---|
| `make all` | synthesis to GDS, with a picture (about 2 minutes on eight threads); `DESIGN=pirita_demod_w2` with any target builds the two-worker derivative in `build/flow_w2/` and `build/views_w2/` |
| `make views` | GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC for each corner in `build/views/` |
| `make signoff` | everything from a clean checkout, the whole sign-off of both grades, the own checks and the reset crossings' timing simulation (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make reset-edge-sim` | timing simulation of the final netlist with the layout's delays at both corners, each reset dropped at the other side's handshake load and at its own side's send (`FLOW`, `VIEWS` choose the layout) |
| `make crossing-case` | the crossing bench on the RTL and on the planted link-reset fault, where it must fail (also in `make own-check-cases`) |
| `make ci-flow` | synthesis through placement, the CI checks and equivalence |
| `make own-checks` | scan shift, four-state reset check, read bound, floorplan check, final-netlist equivalence, hand-off views, outline against release 1.0, spare clusters, fanout |
| `make own-check-cases` | each own check on its bad input, where it must fail |
| `make rtl-compare`, `make rtl-compare-case` | the RTL against release 2.2's, register by register with each clock gate read as its registers' enable, and the same on a wrong lane gate, where it must fail |
| `make power-breakdown RUN=name`, `make power-breakdown-case` | a sign-off run's power by unit and kind, and the breakdown on a bad activity file, where it must fail |
| `make scan-report` | scan-shift timing of the lockup latches and scan inputs at both corners |
| `make branch-report` | the worker SRAM read branch, SRAM pins, bank reads and loops, by grade, mode and corner |
| `make check-outline` | outline, pin shapes and macro placements against release 1.0's |
| `make power-sources` | the sign-off's feed points from the chip's TopMetal2 grid |
| `make check-spares`, `make fanout-report` | the spare clusters, their ties and reach, and the fanout of every net on the final layout |
| `make spare-picture` | the final layout with its spare clusters marked |
| `make eco ECO=name ECO_BASE_SHA256=... ECO_RTL_PATCH=file` (or `ECO_INSERT=kind:inst/pin`) | a metal-only ECO on the routed base: patch, spares, routing on Metal1 to Metal3, checks, timing (`doc/eco.rst`) |
| `make eco-signoff ECO=name` | the ECO's sign-off at both grades |
| `make eco-views ECO=name`, `make eco-own-checks ECO=name` | an ECO layout's database, netlist and hand-off views, and the own checks on it |
| `make eco-base-build ECO_BASE_COMMIT=commit` | an ECO's base rebuilt from its release commit |
| `make eco-trials` | the two trial ECOs (`decision511`, `adin_hold`) on release 3.0's layout, rebuilt from its commit with its RTL |
| `make eco-cases`, `make eco-own-check-cases` | the ECO layout check, GDS comparison and the own checks' ECO options on their bad inputs |

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, number formats, model, floorplan, design review, integration notes, ECO flow, release notes |
| `views/` | hand-off LEF, Liberty models and SDCs of both grades, and the spare list, committed |
| `model/` | bit-exact reference model and test-case generators |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, unit benches and the benches of the own checks |
| `tests/` | model tests, generated test cases, planted faults, the own checks' and ECO checks' bad cases, the ECO trials, and release 1.0's LEF and macro placements as fixtures |
| `constraints/` | SDC for `func` at each grade and for `scan_shift` |
| `flow/` | floorplan, power grid, scan, clock tree, routing and report scripts |
| `scripts/` | CI runner, the project's own checks, the RTL comparison, the power breakdown and the ECO flow (`scripts/eco/`) |
| `tools/` | tool-specific make include, synthesis script and notes |
| `signoff/` | sign-off configuration of each grade, with its power goal, of the derivative, of the ECO trials, their shared parts, locked limits and the chip feed points (open items stand in `tb/pending` while the testbench is locked) |
| `designs/` | the derivative's design description (the four-worker block's is `design.json`) |
| `runs/` | run table, run records and `signoff.csv` |
