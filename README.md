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
Release 2.2 adds status bit 23, `no_preamble`, set when a slot's preamble
correlation is too weak for a burst to be there, as a metal-only ECO on
release 2.1's routed database.

![release 2.2 layout, spare clusters in red, the spares that the ECO uses in green](runs/no_preamble.png)

## Targets and measured results

Release 2.2 is commit c12df23 (release notes in `doc/release.rst`).
Its layout is release 2.1's (commit 6ca16ce, rebuilt byte for byte by
`make`) with the change patched onto 24 spare cells and wired on Metal1 to
Metal3, so only five masks change (`runs/no_preamble.rst`, `doc/eco.rst`).
The RTL, testbench and test cases of the change are patches in
`eco/no_preamble/` applied to a copy; `rtl/`, `tb/`, `tests/cases/`,
`constraints/`, `flow/` and both grades' own configurations are release
2.1's.
The ECO's layout is signed off as `pirita_demod_no_preamble` against the
120 MHz limits and as `pirita_demod_140_no_preamble` against the 140 MHz
limits; the frozen design keeps `pirita_demod` and `pirita_demod_140`.
`make signoff` from a clean checkout of commit c12df23 (run
`release22_clean`) rebuilt release 2.1's database byte for byte, gave
SIGNOFF PASS for the two frozen configurations and for the ECO's two, and
passed the own checks on both layouts; `signoff run --release` for each ECO
configuration (runs `release22` and `release22_140`) gave SIGNOFF PASS with 32 checks passed each
(`runs/release22.rst`).
Release 2.1 stays commit 6ca16ce, release 2.0 f925074 and release 1.0
5b78ac4, each rebuilt with `make signoff` there.

| Target | Specification | Release 2.2, 120 MHz (`release22`) | Release 2.2, 140 MHz (`release22_140`) | Release 2.1 (frozen), 120 / 140 MHz |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS / SIGNOFF PASS |
| Setup, slow corner, 5% OCV, 250 ps uncertainty | clk 8.333 / 7.142 ns, apb_clk 20 ns | WNS +1.377 ns | WNS +0.186 ns (`out_tready`) | +1.370 / +0.179 ns |
| Hold, slow and fast corners, 50 ps uncertainty | no violation | WNS +0.035 ns (fast) | WNS +0.035 ns (fast) | +0.035 ns |
| Status bit 23 | set on empty slots, clear on bursts at 10 dB or better | threshold 8192 in x; 3.58 above the largest sigma-9 noise slot, 2.61 below the weakest 10 dB burst | same RTL | always 0 |
| Changed masks | Metal1, Via1, Metal2, Via2, Metal3 only | those five; base layers, pins, outline and Via3 to TopMetal2 unchanged (`frozen`) | same layout | (base) |
| Cells added, removed, resized, moved | none beyond spares | 0 resized, 0 moved; 5 spare flops renamed; 24 spares used | same layout | (base) |
| Scan chains | eight, lengths within one | 589 (seven chains) and 590; scan shift passes on all eight | same layout | 588 and 589 |
| Taps | at most 8 loads | 35 tapped nets, 8 at most | same layout | 7 at most |
| Port budgets, the same ns in both grades | 5.4, 3.75, 3.3 and 9 ns | met in every mode and corner | met in every mode and corner | met |
| Sustained burst interval | at most 9,400 cycles | 8,712 cycles | 8,712 cycles | 8,712 cycles |
| Die area (goal), outline and pins of release 1.0 | at most 2,637,800 um2 | 2,637,753 um2, pins and macros equal | same layout | same |
| Static IR drop, fed from the chip's TopMetal2 grid | 3% per rail | 0.139% (worst rail) | 0.163% (worst rail) | 0.139% / 0.163% VDD |
| DRC, LVS, antennas, routing | clean | 0 markers, LVS clean, 0 antenna and router violations | same layout | same |
| Power on the workload, typical corner | (not specified) | 57.6 mW | 67.1 mW | 57.6 / 67.1 mW |
| Coverage | 90% lines and branches | 99.6% lines, 99.0% branches | same bench | 99.6%, 99.0% |
| Mutants | 85% of 30, 70% of 20 | 90.0%, 85% | same bench | 86.7%, 85% |
| Planted faults | each fails the bench | threshold one bit off and either-half rule both fail | same | (none planted) |
| Two workers (`WORKERS` = 2) | legal, not the build | 10 of 12 runs pass, 2 listed misses | not laid out | same misses |

The release 2.2 columns come from runs `release22` and `release22_140` of
commit c12df23, which equal those of runs `no_preamble` and
`no_preamble_140` (`runs/no_preamble.rst`, written to `runs/signoff.csv`),
except the flag's threshold and margins (`python3 -m
model.preamble_threshold`), the chains, spares and taps (the ECO report of
`make eco-no-preamble`), and the two-worker row (`make
eco-no-preamble-workers2`).
The release 2.1 column comes from runs `release21` and `release21_140` of
commit 6ca16ce (`runs/release21.rst`), whose frozen layout run
`release22_clean` signed off again with the same figures.

## Status

Closed: the specification (`doc/`, with both speed grades, the spare cells,
the ECO flow and status bit 23), the reference model and its test cases at
four and two workers (with the `no_preamble` option and its threshold
study), the RTL, the top-level testbench (twelve runs, locked for release
2.1) and its release 2.2 patch, the network, worker and crossing unit
benches, the flow to GDS with scan, decap, the worker SRAM read branch, the
spare clusters and a free load on every net, the hand-off views of release
2.1 (`views/`) and of release 2.2 (`views/no_preamble/`), each rebuilt equal
by its sign-off, the integration notes, the whole sign-off of both grades
on the frozen layout and on the ECO's layout, the metal-only ECO flow with
its two trials and release 2.2's change, and the project's own checks on
both layouts (scan shift through all eight chains, four-state reset check,
read bound, floorplan and scan targets, the final netlist proved against
the RTL, the hand-off views timed alone at both grades, the outline, pins
and macros against release 1.0's, the spare clusters and their reach, and
the fanout of every net, with the tapped nets named on the ECO's layout).

Nothing is listed in `tb/pending` or `signoff/pending`.
Open or weak, each with its figure and cause in the documents named:

- The 140 MHz grade keeps 0.186 ns of setup at the slow corner on release
  2.2's layout (0.179 ns on release 2.1's), on `out_tready` to the output
  unit's short-packet counter (runs `no_preamble_140` and `spares`).
- `no_preamble` rests on a fixed threshold: a burst below about 10 dB, one
  with a frequency offset beyond the 0.003 cycles a sample that the study
  covers, or a slot with a strong interferer may be judged wrongly, and a
  full-amplitude burst shorter than 12 samples is flagged (specification,
  Known limits). The study's frequency range is the one the model's tests
  use, because no range is stated for the estimator.
- One copy of the flag per burst in flight is not visible at the ports: the
  testbench passes with a single copy too, because the decoder takes the
  flag when decoding starts and the next burst's estimate comes later. The
  copies follow the plan and are proved in the layout, but no test tells
  them apart.
- Release 2.2's scan hops follow the base's chain order: the context's
  second flag copy sits on chain 0 with 1,369 um of added scan wire, and
  one hop needed a spare delay cell for hold in shift
  (`runs/no_preamble.rst`).
- The ECO route lays every touched net on Metal1 to Metal3 again whole (39
  nets, 1,826 statements added), more wiring than the new pieces alone, and
  joins nets that reach Metal4 at a held pin, which took a repeat; release
  2.2's goals accept five added and five removed cells because the frozen
  check counts each renamed spare flop as both (`doc/eco.rst`, Limits).
- The frequency estimate from the 64-sample preamble limits the block below
  about 18 dB sample SNR (specification, Known limits).
- Hold into a worker SRAM data input passes by only 35 ps at the fast
  corner (run `spares`); the timing ECO trial shows a spare delay cell
  taking it to 0.280 ns, but the base keeps 35 ps.
- The base holds 53 spare clusters where the plan expected about 40: a
  200 um grid leaves its squares' centres exactly 200 um from a cluster, so
  the grid's rows are staggered and 15 clusters were added for reach
  (`runs/spares.rst`).
- The ECO flow goes beyond a bare cut at a pin that leaves a net: it takes
  the net's dead-ended wiring on Metal1 to Metal3 with it, and routes a
  cluster's tie-low net again whole, because the router could not place the
  new vias next to the stub that a bare cut leaves; wiring above Metal3 is
  never touched (`doc/eco.rst`, Limits).
- The ECO flow mends an antenna with a spare diode only; a layer change
  within Metal1 to Metal3 is not tried. It keeps removed registers, handles
  changed outputs only through their port buffer, refuses added registers
  with a preset, and weighs the clusters' stock only when it gives each
  gate its spare, not when it maps. The two trials of release 2.1 still
  run, but neither ran the testbench, coverage, mutants, power or drop
  (`runs/eco_trials.rst`).
- The status crossing bound holds with one late synchronizer sample a side;
  with all three passes late it is 10 `apb_clk` + 4 `clk` cycles, which
  neither grade's stated bound covers (interface specification, Status
  crossing bound).
- The sign-off's comparison with the RTL leaves 130 of 15,710
  compare points (134 of 15,725 on release 2.2's layout) (run `spares`; register bits behind the derotator, correlator,
  branch-metric and phase-estimator products) to 20,000 random cycles
  instead of a proof, because its prover stops at a fixed search limit; no
  synthesis setting changes those products (`tools/README.rst`,
  Equivalence). CI's equivalence check of the placed netlist and the own
  check `equiv-final` of the final netlist are complete proofs, under the
  assumptions listed there (`scan_en` and `test_mode` at 0, a start from
  reset).
- Four mutants of the draw survive on release 2.1 and three on release 2.2
  (the same RTL lines), each analysed as invisible at the ports
  (`tb/README.rst`, Mutants left alive).
- At two workers, `core_reset_odd` and `core_reset_even` fail, because the
  testbench places the core reset by four-worker timing (specification,
  Worker count); the two-worker build is simulated but not laid out.
- In scan shift the two clocks are timed together, but the 90 functional
  crossings into the handshake registers' `D` pins are not cut by the
  `scan_en` case analysis, because the kit's Liberty gives those checks no
  `SCE` condition; they keep a 20 ns bound without hold (run `scan_shift`).
- Not checked by the sign-off: the inside of the SRAMs, metal density,
  crosstalk, and crossings in `scan_shift`. The Liberty models cover `func`
  only, and one pair serves both grades.
- The chip-strap offsets of 50 and 100 um were run on release 1.0's layout
  only (at most 0.139%, runs `feed_offset_50` and `feed_offset_100`); the
  chip's own grid drop is the chip's (integration notes).
- Both Liberty models and SPEFs come from one extraction with the kit's
  nominal rules, scaled by 1.12 and 0.88, because the kit gives no
  extraction for each corner.
- The decap target of 2.2 nF is an estimate; droop was not simulated.
- CI took 45 minutes on a fresh clone of the release commit (beside two
  sign-offs), over its 20-minute aim, since it now also runs release 2.2's
  function checks (`runs/release22.rst`).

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

`.ci/run` installs pytest (and the z3 solver if it is missing) and calls it. It runs the
model's tests, the ECO patch tests and the ECO check cases, `signoff run` of the
lock, design, bench, coverage and mutant checks, the testbench at two
workers, the same checks and the two planted faults on release 2.2's
patched sources, with their testbench at two workers, the flow through placement with its checks and the equivalence
check of the placed netlist against the RTL, the project's own checks (which
build the layout to the hand-off views) and their bad cases, and `signoff
run --early` on the placed design for each grade.
It closes with a line of passed and failed steps.

## Make targets

| Target | Result |
|---|---|
| `make all` | synthesis to GDS, with a picture (about 2 minutes on eight threads) |
| `make views` | GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC for each corner in `build/views/` |
| `make signoff` | everything from a clean checkout, the whole sign-off of both grades on the frozen layout, release 2.2's ECO on it with the sign-off of both grades on its layout, and the own checks of both layouts |
| `make signoff-eco` | the ECO half of `make signoff` on a frozen layout already built |
| `make eco-no-preamble` | release 2.2's layout: the `no_preamble` ECO on release 2.1's database (`build/eco/no_preamble`) |
| `make eco-views ECO=no_preamble`, `make eco-own-checks ECO=no_preamble` | the ECO layout's database, netlist and hand-off views, and the own checks on it |
| `make eco-no-preamble-sources`, `make eco-no-preamble-workers2` | release 2.2's patched RTL, testbench and cases alone, and its testbench at two workers |
| `make ci-flow` | synthesis through placement, the CI checks and equivalence |
| `make own-checks` | scan shift, four-state reset check, read bound, floorplan check, final-netlist equivalence, hand-off views, outline against release 1.0, spare clusters, fanout |
| `make own-check-cases` | each own check on its bad input, where it must fail |
| `make bench-workers2` | the testbench at two workers against the model at two workers |
| `make scan-report` | scan-shift timing of the lockup latches and scan inputs at both corners |
| `make branch-report` | the worker SRAM read branch, SRAM pins, bank reads and loops, by grade, mode and corner |
| `make check-outline` | outline, pin shapes and macro placements against release 1.0's |
| `make power-sources` | the sign-off's feed points from the chip's TopMetal2 grid |
| `make check-spares`, `make fanout-report` | the spare clusters, their ties and reach, and the fanout of every net on the final layout |
| `make spare-picture` | the final layout with its spare clusters marked |
| `make eco ECO=name ECO_BASE_SHA256=... ECO_RTL_PATCH=file` (or `ECO_INSERT=kind:inst/pin`) | a metal-only ECO on the routed base: patch, spares, routing on Metal1 to Metal3, checks, timing (`doc/eco.rst`) |
| `make eco-signoff ECO=name` | the ECO's sign-off at both grades |
| `make eco-base-build ECO_BASE_COMMIT=commit` | an ECO's base rebuilt from its release commit |
| `make eco-trials` | the two trial ECOs of release 2.1, on the new flow |
| `make eco-cases` | the ECO layout check and GDS comparison on their bad inputs |

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, number formats, model, floorplan, design review, integration notes, ECO flow, release notes |
| `views/` | hand-off LEF, Liberty models and SDCs of both grades, and the spare list, committed; release 2.2's in `views/no_preamble/` |
| `eco/` | release 2.2's change as patches against the frozen RTL, testbench, cases and design description, with its planted faults and the own checks' ECO cases |
| `model/` | bit-exact reference model and test-case generators |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, unit benches and the benches of the own checks |
| `tests/` | model tests, generated test cases, the own checks' bad cases, and release 1.0's LEF and macro placements as fixtures |
| `constraints/` | SDC for `func` at each grade and for `scan_shift` |
| `flow/` | floorplan, power grid, scan, clock tree, routing and report scripts |
| `scripts/` | CI runner, the project's own checks and the ECO flow (`scripts/eco/`) |
| `tools/` | tool-specific make include, synthesis script and notes |
| `signoff/` | sign-off configuration of each grade for the frozen layout and for release 2.2's, their shared parts, locked limits and the chip feed points (open items stand in `tb/pending` while the testbench is locked) |
| `runs/` | run table, run records and `signoff.csv` |
