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

![release 3.0 layout](runs/release30.png)

## Targets and measured results

Release 3.0 is commit 21bf2c6 (release notes in `doc/release.rst`).
`make signoff SIGNOFF_FLAGS=--release THREADS=8` in a fresh clone of that
commit (run `release30`) rebuilt the layout from the RTL, gave SIGNOFF PASS
for `pirita_demod` (120 MHz) and `pirita_demod_140` (140 MHz) on the one
layout with the release bars and each grade's power goal, and passed the
own checks (`runs/release30.rst`).
The change from release 2.2 was sized from a breakdown of its power by unit
and kind (`runs/power_breakdown_r22.rst`), and each change was measured
against that breakdown (`runs/power_gates.rst`).
Release 2.2 stays commit c12df23, 2.1 6ca16ce, 2.0 f925074 and 1.0
5b78ac4, each rebuilt as the release notes say.

| Target | Specification | Release 3.0, 120 MHz (`release30`) | Release 3.0, 140 MHz (`release30`) | Release 2.2, 120 / 140 MHz |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, release bars | SIGNOFF PASS, release bars | SIGNOFF PASS / SIGNOFF PASS |
| Power on the workload, typical corner | at most 51.8 / 60.3 mW (0.9 times release 2.2) | 46.1 mW | 53.7 mW | 57.6 / 67.1 mW |
| of which in the clock tree | (not specified) | 6.6 mW | 7.7 mW | 9.9 / 11.5 mW |
| Setup, slow corner, 5% OCV, 250 ps uncertainty | clk 8.333 / 7.142 ns, apb_clk 20 ns | WNS +1.474 ns | WNS +0.283 ns (worker SRAM read) | +1.377 / +0.186 ns (`out_tready`) |
| Hold, slow and fast corners, 50 ps uncertainty | no violation | WNS +0.034 ns (fast) | WNS +0.034 ns (fast) | +0.035 ns |
| Port budgets, the same ns in both grades | 5.4, 3.75, 3.3 and 9 ns | met in every mode and corner | met in every mode and corner | met |
| Skew at the port registers | 0.5 ns (`clk`), 0.6 ns (`apb_clk`) | 0.249 / 0.017 ns | same tree | met |
| Sustained burst interval | at most 9,400 cycles | 8,712 cycles | 8,712 cycles | 8,712 cycles |
| Clock gates | (not specified) | 46, 34 of them new | same layout | 12 |
| Die area (goal), outline and pins of release 1.0 | at most 2,637,800 um2 | 2,637,753 um2, pins and macros equal | same layout | same |
| Scan chains | eight, lengths within one | 589 (seven chains) and 590; scan shift passes on all eight | same layout | 589 and 590 |
| Static IR drop, fed from the chip's TopMetal2 grid | 3% per rail | 0.134% (worst rail) | 0.156% (worst rail) | 0.139% / 0.163% |
| DRC, LVS, antennas, routing | clean | 0 markers (the kit's extra rules too, run `release30_drc`), LVS clean, 0 antenna and router violations | same layout | same |
| Coverage | 90% lines and branches | 99.4% lines, 97.1% branches | same bench | 99.6%, 99.0% |
| Mutants | 85% of 30, 70% of 20 | 90%, 90% | same bench | 90.0%, 85% |
| Planted faults | each fails the bench | 5 of 5 fail | same | 2 of 2 |
| RTL against release 2.2's | (not specified) | 553 of 573 registers proved with gates as enables; 20 held, under assertions | same RTL | (base) |
| Two workers (`WORKERS` = 2) | legal, not the build | 10 of 12 runs pass, 2 listed misses | not laid out | same misses |
| ECO trials on the base | (not specified) | `adin_hold` passes the ECO checks; `decision511` fails `routing` and `drc` at one Metal1 notch, passes the rest and its own checks | timing checks pass for both | both passed on release 2.1's base |

The release 3.0 columns come from run `release30` on commit 21bf2c6
(`runs/release30.rst`), except the kit's extra DRC rules (run
`release30_drc`), the clock gates (the synthesized netlist), the chain
lengths (the scan report), the RTL comparison (`make rtl-compare`), the
two-worker row (`make bench-workers2`) and the ECO trials (`make
eco-trials` and the runs named there).
The release 2.2 column comes from runs `release22` and `release22_140` of
commit c12df23 (`runs/release22.rst`).

## Status

Closed: the specification (`doc/`, with both speed grades, the spare
cells, the ECO flow, status bit 23 and the clock gates), the reference
model and its test cases at four and two workers, the RTL with its 46 clock
gates, the top-level testbench (twelve runs, locked as release 2.2's), the
network, worker and crossing unit benches, the register-by-register
comparison with release 2.2's RTL (`make rtl-compare`), the power breakdown
(`make power-breakdown`), the flow to GDS with scan, decap, the worker SRAM
read branch, the spare clusters, a free load on every net and each clock
gate at the centre of its registers, the hand-off views (`views/`), rebuilt
equal by the sign-off, the integration notes, the whole sign-off of both
grades with their power goals, the metal-only ECO flow (its functional
trial on the new base is open, below), and the project's own checks (scan shift through all
eight chains, four-state reset check, read bound, floorplan and scan
targets, the final netlist proved against the RTL, the hand-off views
timed alone at both grades, the outline, pins and macros against release
1.0's, the spare clusters and their reach, and the fanout of every net).

Nothing is listed in `tb/pending` or `signoff/pending`.
Open or weak, each with its figure and cause in the documents named:

- The 140 MHz grade keeps 0.283 ns of setup at the slow corner, on a worker
  SRAM's read into its read register on the late branch; `out_tready`, the
  worst path of releases 2.0 to 2.2, keeps 1.010 ns (run `release30`, `make
  check-views`).
- Hold into a worker SRAM data input passes by 34 ps at the fast corner,
  from the front end's packer (run `release30`; 35 ps on release 2.2's
  layout).
- The twenty front-end registers that now hold between samples rest on
  simulation: `make rtl-compare` proves the other 553 of 573 registers equal
  to release 2.2's, and each held group carries an `a_*_held` assertion, run
  in every simulation of the top-level bench, with two planted faults of
  held stages failing the bench; the worker and network benches hold no such
  register.
- Branch coverage fell from 99.0% to 97.1% (lines 99.6% to 99.4%): the else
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
- The functional ECO trial `decision511` fails the ECO checks' `routing` and
  `drc` at 120 MHz at one place: a Metal1 notch on net `_03478_`'s driver
  pin, where the ECO route left out a router via beside the net's held via
  and kept its Metal1 landing (run `eco30_dec511`); its other checks at both
  grades and its own checks (8 of 8) pass. The netlist trial `adin_hold`
  passed the ECO checks at both grades (runs `eco30_adin`, `eco30_adin_140`)
  with its layout checks, DRC included; three own checks (scan shift, floorplan, final netlist
  equivalence) don't run on a netlist ECO, which has no chain report of its
  own and no synthesis.
- CI on a fresh clone of the release commit 21bf2c6 fails its own check
  cases: the four-state check's bad case no longer applied to the output
  unit's new reset block. Commit 57828fa mends it, and CI on a fresh clone
  of that commit passed 11 of 11 steps in 27.2 minutes, beside two ECO
  sign-offs; that is over the 20-minute aim, because the flow, the own
  checks and their bad cases run one after another and set the time (13.6
  and 12.4 minutes for the last two under that load).
- The ECO checks of the 140 MHz trial configurations ran only the grade's
  timing checks (corners, parasitics, slack, clocks, electrical, SDC,
  constraints, exceptions); the layout checks, which the shared layout makes
  the same for both grades, ran once in the 120 MHz configuration.
- `no_preamble` rests on a fixed threshold: a burst below about 10 dB, one
  with a frequency offset beyond the 0.003 cycles a sample that the study
  covers, or a slot with a strong interferer may be judged wrongly, and a
  full-amplitude burst shorter than 12 samples is flagged (specification,
  Known limits); one copy of the flag per burst in flight is not visible at
  the ports.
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
- The sign-off's comparison with the RTL leaves 128 of 15,725 compare points
  (register bits behind the derotator, correlator, branch-metric and
  phase-estimator products) to 20,000 random cycles instead of a proof (run
  `release30`; `tools/README.rst`, Equivalence); CI's equivalence check of
  the placed netlist and the own check `equiv-final` are complete proofs
  under the assumptions listed there.
- Five mutants of the draw survive (27 of 30 and 18 of 20 caught), each
  analysed as invisible at the ports (`tb/README.rst`, Mutants left alive).
- At two workers, `core_reset_odd` and `core_reset_even` fail, because the
  testbench places the core reset by four-worker timing; the two-worker
  build is simulated but not laid out.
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
| `make signoff` | everything from a clean checkout, the whole sign-off of both grades and the own checks (`SIGNOFF_FLAGS=--release` for the release bars) |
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
| `signoff/` | sign-off configuration of each grade, with its power goal, of the ECO trials, their shared parts, locked limits and the chip feed points (open items stand in `tb/pending` while the testbench is locked) |
| `runs/` | run table, run records and `signoff.csv` |
