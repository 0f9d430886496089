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
It holds about 30,000 standard cells and eight SRAM macros, and sends one
packet of decisions and status per burst on AXI4-Stream.

![routed layout](runs/grade140.png)

## Targets and measured results

Release 2.0 is commit f925074 (release notes in `doc/release.rst`).
One layout, in release 1.0's outline, pins and macros, is signed off twice:
as `pirita_demod` against release 1.0's 120 MHz limits and as
`pirita_demod_140` against the 140 MHz limits.
`make signoff` from a clean checkout of commit f925074 (run
`release2_clean`) gave SIGNOFF PASS for both configurations with 30 checks
passed each, the record check among them, and the project's own checks
passed 7 of 7; `signoff run --release` for each on the same build (runs
`release2` and `release2_140`) gave SIGNOFF PASS with 30 checks passed
(`runs/release2.rst`).
Release 1.0 stays commit 5b78ac4, rebuilt with `make signoff` there.

| Target (release 2.0, commit f925074) | Specification | 120 MHz grade (`release2`) | 140 MHz grade (`release2_140`) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Setup, slow corner, 5% OCV, 250 ps uncertainty | clk 8.333 / 7.142 ns, apb_clk 20 ns | WNS +1.301 ns | WNS +0.110 ns |
| Hold, slow and fast corners, 50 ps uncertainty | no violation | WNS +0.037 ns (fast) | WNS +0.037 ns (fast) |
| Port budgets, the same ns in both grades | 5.4, 3.75, 3.3 and 9 ns | met in every mode and corner | met in every mode and corner |
| Worker SRAM access below the period (slow corner, layout's slew and load) | 6.73 ns at most characterized | 6.45 ns | 6.45 ns, 0.69 ns below 7.142 |
| Sustained burst interval | at most 9,400 cycles | 8,712 cycles (72.6 us) | 8,712 cycles (62.2 us) |
| Die area (goal), outline and pins of release 1.0 | at most 2,637,800 um2 | 2,637,753 um2, pins and macros equal | same layout |
| Size | about 31,000 cells planned (ceiling 62,000) | 30,347 synthesized (28,927 without buffers and ties) | same layout |
| Static IR drop, fed from the chip's TopMetal2 grid | 3% per rail | 0.103% VDD, 0.077% VSS | 0.120% VDD, 0.090% VSS |
| DRC, LVS, antennas, routing | clean | 0 markers, LVS clean, 0 antenna and router violations | same |
| Power on the workload, typical corner | (not specified) | 56.8 mW | 66.2 mW |
| Coverage | 90% lines and branches | 99.6% lines, 99.0% branches | same bench |
| Mutants | 85% of 30, 70% of 20 | 86.7%, 85% | same bench |
| A-priori read bound | 6 cycles | 5 to 6 cycles under random stalls | in cycles, as at 120 MHz |
| Two workers (`WORKERS` = 2) | legal, not the build | 16,900 cycles a burst; 10 of 12 runs pass, 2 listed misses | not laid out |

Every figure of the table comes from runs `release2` and `release2_140` of
commit f925074, and equals those of run `grade140`, which wrote them to
`runs/signoff.csv` (`runs/grade140.rst`), except the read bound (`make
read-bound`) and the two-worker row (`make bench-workers2`).
Later commits change documents and records only.
The RTL and the testbench are those of release 1.0.

## Release 2.1 in progress

Release 2.1 adds spare cell clusters to the base layers, one free load on
every net and a metal-only ECO flow (`doc/eco.rst`), with the RTL, the
testbench, the outline, the pins and both grades' limits of release 2.0.
The layout with 53 spare clusters (run `spares`, `runs/spares.rst`, from
commit d1d7ad6 on) gave SIGNOFF PASS for both grades with 30 checks each:
setup +1.370 ns at 120 MHz and +0.179 ns at 140 MHz, hold +0.035 ns, 31,023
synthesized cells, power 57.6 and 67.1 mW, every non-constant net at most
seven loads, every logic cell within 180.7 um of a cluster.
Two trial ECOs went through the flow on that layout (a status bit from a
new register, and a spare delay cell before a worker SRAM data input);
their records and the release runs are still to come, so the table below
is still release 2.0's.

## Status

Closed: the specification (`doc/`, with both speed grades), the reference
model and its test cases at four and two workers, the RTL, the top-level
testbench (twelve runs, locked for this release) and the network, worker and
crossing unit benches, the flow to GDS with scan, decap and the worker SRAM
read branch, the hand-off views of both grades (`views/`, rebuilt equal by
the sign-off), the integration notes for both grades, the whole sign-off of
both grades, and the project's own checks (scan shift through all eight
chains, four-state reset check, read bound, floorplan and scan targets, the
final netlist proved against the RTL, the hand-off views timed alone at both
grades, and the outline, pins and macros against release 1.0's).

Nothing is listed in `tb/pending`.
Open or weak, each with its figure and cause in the documents named:

- The 140 MHz grade keeps 0.110 ns of setup at the slow corner, on
  `out_tready` to the output unit's packet counter, and its worker SRAM
  reads 0.33 to 0.42 ns with the read registers on their late branch
  (run `grade140`).
- The frequency estimate from the 64-sample preamble limits the block below
  about 18 dB sample SNR (specification, Known limits).
- Hold into a worker SRAM data input passes by only 37 ps at the fast
  corner (run `grade140`).
- The status crossing bound holds with one late synchronizer sample a side;
  with all three passes late it is 10 `apb_clk` + 4 `clk` cycles, which
  neither grade's stated bound covers (interface specification, Status
  crossing bound).
- The sign-off's comparison with the RTL leaves 129 of 15,710 compare
  points (register bits behind the derotator, correlator, branch-metric
  and phase-estimator products) to 20,000 random cycles instead of a proof,
  because its prover stops at a fixed search limit; no synthesis setting
  changes those products (`tools/README.rst`, Equivalence). CI's
  equivalence check of the placed netlist and the own check `equiv-final`
  of the final netlist are complete proofs, under the assumptions listed
  there (`scan_en` and `test_mode` at 0, a start from reset).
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
IHP SG13G2 PDK, OpenROAD, Verilator, Yosys, KLayout and Python 3 with pytest
and numpy.

## Test command

```
python3 scripts/ci.py
```

`.ci/run` installs pytest and calls it. It runs the model's tests, `signoff run` of the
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
| `make own-checks` | scan shift, four-state reset check, read bound, floorplan check, final-netlist equivalence, hand-off views, outline against release 1.0 |
| `make own-check-cases` | each own check on its bad input, where it must fail |
| `make bench-workers2` | the testbench at two workers against the model at two workers |
| `make scan-report` | scan-shift timing of the lockup latches and scan inputs at both corners |
| `make branch-report` | the worker SRAM read branch, SRAM pins, bank reads and loops, by grade, mode and corner |
| `make check-outline` | outline, pin shapes and macro placements against release 1.0's |
| `make power-sources` | the sign-off's feed points from the chip's TopMetal2 grid |

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, number formats, model, floorplan, design review, integration notes |
| `views/` | hand-off LEF, Liberty models and SDCs of both grades, committed |
| `model/` | bit-exact reference model and test-case generators |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, unit benches and the benches of the own checks |
| `tests/` | model tests, generated test cases, the own checks' bad cases, and release 1.0's LEF and macro placements as fixtures |
| `constraints/` | SDC for `func` at each grade and for `scan_shift` |
| `flow/` | floorplan, power grid, scan, clock tree, routing and report scripts |
| `scripts/` | CI runner and the project's own checks |
| `tools/` | tool-specific make include, synthesis script and notes |
| `signoff/` | sign-off configuration of each grade, their shared part, locked limits and the chip feed points (open items stand in `tb/pending` while the testbench is locked) |
| `runs/` | run table, run records and `signoff.csv` |
