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
spare cells, and sends one
packet of decisions and status per burst on AXI4-Stream.

![routed layout with its spare clusters in red](runs/spares.png)

## Targets and measured results

Release 2.1 is commit 6ca16ce (release notes in `doc/release.rst`).
It is release 2.0 (RTL, testbench, both grades' limits, outline, pins and
macros) with 53 spare cell clusters in the base layers, one free load on
every net and a metal-only ECO flow (`doc/eco.rst`), rehearsed on two
trial changes (`runs/eco_trials.rst`).
One layout is signed off twice: as `pirita_demod` against release 1.0's
120 MHz limits and as `pirita_demod_140` against the 140 MHz limits.
`make signoff` from a clean checkout of commit 6ca16ce (run
`release21_clean`) gave SIGNOFF PASS for both configurations with 30 checks
passed each, the record check among them, and the project's own checks
passed 9 of 9; `signoff run --release` for each on the same build (runs
`release21` and `release21_140`) gave SIGNOFF PASS with 30 checks passed
(`runs/release21.rst`).
Release 2.0 stays commit f925074 and release 1.0 commit 5b78ac4, each
rebuilt with `make signoff` there.

| Target (release 2.1, commit 6ca16ce) | Specification | 120 MHz grade (`release21`) | 140 MHz grade (`release21_140`) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Setup, slow corner, 5% OCV, 250 ps uncertainty | clk 8.333 / 7.142 ns, apb_clk 20 ns | WNS +1.370 ns | WNS +0.179 ns |
| Hold, slow and fast corners, 50 ps uncertainty | no violation | WNS +0.035 ns (fast) | WNS +0.035 ns (fast) |
| Port budgets, the same ns in both grades | 5.4, 3.75, 3.3 and 9 ns | met in every mode and corner | met in every mode and corner |
| Worker SRAM access below the period (slow corner, layout's slew and load) | 6.73 ns at most characterized | 6.45 ns | 6.45 ns, 0.69 ns below 7.142 |
| Sustained burst interval | at most 9,400 cycles | 8,712 cycles (72.6 us) | 8,712 cycles (62.2 us) |
| Die area (goal), outline and pins of release 1.0 | at most 2,637,800 um2 | 2,637,753 um2, pins and macros equal | same layout |
| Size | about 31,000 cells planned (ceiling 62,000) | 31,023 synthesized (29,199 without buffers and ties) | same layout |
| Spare clusters, reach | every logic cell within 200 um | 53 clusters, 1,219 cells; farthest cell 180.7 um | same layout |
| Free load | at most 7 loads on every non-constant net | 7 at most | same layout |
| Static IR drop, fed from the chip's TopMetal2 grid | 3% per rail | 0.139% VDD, 0.074% VSS | 0.163% VDD, 0.086% VSS |
| DRC, LVS, antennas, routing | clean | 0 markers, LVS clean, 0 antenna and router violations | same |
| Power on the workload, typical corner | (not specified) | 57.6 mW | 67.1 mW |
| Coverage | 90% lines and branches | 99.6% lines, 99.0% branches | same bench |
| Mutants | 85% of 30, 70% of 20 | 86.7%, 85% | same bench |
| A-priori read bound | 6 cycles | 5 to 6 cycles under random stalls | in cycles, as at 120 MHz |
| Two workers (`WORKERS` = 2) | legal, not the build | 16,900 cycles a burst; 10 of 12 runs pass, 2 listed misses | not laid out |
| ECO trial: status bit from a new register | about 20 gates and one flop at most | one spare flop and two `mux2_1`; `out_tready` +0.179 ns at 140 MHz before and after; masks Metal1 to Metal3 only | same |
| ECO trial: spare delay cell before a worker SRAM input | fast hold closed with spares | `A_DIN[55]` hold +0.035 to +0.280 ns | same |

Every figure of the table comes from runs `release21` and `release21_140`
of commit 6ca16ce, which equal those of run `spares` (`runs/spares.rst`,
written to `runs/signoff.csv`), except the spare reach and the free load
(`make check-spares`, `make fanout-report`), the read bound (`make
read-bound`), the two-worker row (`make bench-workers2`), the SRAM access
(`make branch-report`) and the two ECO rows (runs `eco_status_bit23` and
`eco_adin_hold`; each trial passed all 18 checks of its ECO sign-off at
each grade, the functional trial's `routing` and `drc` in a run of their
own, `runs/eco_trials.rst`).
The RTL and the testbench are those of release 1.0.

## Status

Closed: the specification (`doc/`, with both speed grades, the spare cells
and the ECO flow), the reference model and its test cases at four and two
workers, the RTL, the top-level testbench (twelve runs, locked for this
release) and the network, worker and crossing unit benches, the flow to GDS
with scan, decap, the worker SRAM read branch, the spare clusters and a
free load on every net, the hand-off views of both grades and the spare
list (`views/`, rebuilt equal by the sign-off), the integration notes, the
whole sign-off of both grades, the metal-only ECO flow with its two trials
signed off at both grades, and the project's own checks (scan shift through
all eight chains, four-state reset check, read bound, floorplan and scan
targets, the final netlist proved against the RTL, the hand-off views timed
alone at both grades, the outline, pins and macros against release 1.0's,
the spare clusters and their reach, and the fanout of every net).

Nothing is listed in `tb/pending`.
Open or weak, each with its figure and cause in the documents named:

- The 140 MHz grade keeps 0.179 ns of setup at the slow corner, on
  `out_tready` to the output unit's short-packet counter (run `spares`).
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
  with a preset, and maps without weighing the clusters' stock. A used
  spare flop stays off the scan chains. Only the two trials have been
  through it; neither trial ran the testbench, coverage, mutants, power or
  drop (`runs/eco_trials.rst`).
- The status crossing bound holds with one late synchronizer sample a side;
  with all three passes late it is 10 `apb_clk` + 4 `clk` cycles, which
  neither grade's stated bound covers (interface specification, Status
  crossing bound).
- The sign-off's comparison with the RTL leaves 130 of 15,710
  compare points (run `spares`; register bits behind the derotator, correlator,
  branch-metric and phase-estimator products) to 20,000 random cycles
  instead of a proof, because its prover stops at a fixed search limit; no
  synthesis setting changes those products (`tools/README.rst`,
  Equivalence). CI's equivalence check of the placed netlist and the own
  check `equiv-final` of the final netlist are complete proofs, under the
  assumptions listed there (`scan_en` and `test_mode` at 0, a start from
  reset).
- Four mutants of the draw survive, each analysed as invisible at the ports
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
workers, the flow through placement with its checks and the equivalence
check of the placed netlist against the RTL, the project's own checks (which
build the layout to the hand-off views) and their bad cases, and `signoff
run --early` on the placed design for each grade.
It closes with a line of passed and failed steps.

## Make targets

| Target | Result |
|---|---|
| `make all` | synthesis to GDS, with a picture (about 2 minutes on eight threads) |
| `make views` | GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC for each corner in `build/views/` |
| `make signoff` | everything from a clean checkout, then the whole sign-off of both grades, side by side, and the own checks |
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
| `make eco-trials` | the two trial ECOs of release 2.1 |
| `make eco-cases` | the ECO layout check and GDS comparison on their bad inputs |

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, number formats, model, floorplan, design review, integration notes, ECO flow, release notes |
| `views/` | hand-off LEF, Liberty models and SDCs of both grades, and the spare list, committed |
| `model/` | bit-exact reference model and test-case generators |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, unit benches and the benches of the own checks |
| `tests/` | model tests, generated test cases, the own checks' bad cases, and release 1.0's LEF and macro placements as fixtures |
| `constraints/` | SDC for `func` at each grade and for `scan_shift` |
| `flow/` | floorplan, power grid, scan, clock tree, routing and report scripts |
| `scripts/` | CI runner, the project's own checks and the ECO flow (`scripts/eco/`) |
| `tools/` | tool-specific make include, synthesis script and notes |
| `signoff/` | sign-off configuration of each grade, their shared part, locked limits and the chip feed points (open items stand in `tb/pending` while the testbench is locked) |
| `runs/` | run table, run records and `signoff.csv` |
