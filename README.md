# Pirita-DEMOD

Pirita-DEMOD is the iterative CPM burst demodulator of a satellite gateway
return-link chip: one flat IHP SG13G2 block, `pirita_demod`, at 120 MHz.
It takes bursts of binary 2RC CPM (modulation index 1/2, two samples per
symbol) from the channelizer, estimates their frequency and phase from a
32-symbol preamble, and decodes 1,024 coded bits of a terminated 4-state
rate-1/2 convolutional code through an almost-regular interleaver, with four
max-log-MAP SISO workers that alternate between the CPM trellis and the code
trellis.
It holds about 30,000 standard cells and eight SRAM macros, and sends one
packet of decisions and status per burst on AXI4-Stream.

![routed layout](runs/closure.png)

## Targets and measured results

Release 1.0 is commit 5b78ac4 (release notes in `doc/release.rst`).
`make signoff` from a clean checkout of it (run `release_clean`) gave
SIGNOFF PASS with 30 checks passed, the record check among them, and the
project's own checks passed 6 of 6; `signoff run --release` on the same
build (run `release`) gave SIGNOFF PASS with 30 checks passed
(`runs/release.rst`).

| Target (release 1.0, commit 5b78ac4) | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | `release` |
| Setup, slow corner with 5% OCV, 250 ps uncertainty | clk 8.333 ns, apb_clk 20 ns | WNS +0.920 ns | `release` |
| Hold, slow and fast corners, 50 ps uncertainty | no violation | WNS +0.022 ns (fast) | `release` |
| Port budgets | 5.4, 3.75, 3.3 and 9 ns | met in every mode and corner | `release` |
| Sustained burst interval | at most 9,400 cycles | 8,712 cycles (`bench_burst_cycles`) | `release` |
| Die area (goal) | at most 2,637,800 um2 | 2,637,753 um2 (die 1,846.08 x 1,428.84 um) | `release` |
| Size | about 31,000 cells planned (ceiling 62,000) | 30,564 synthesized (28,901 without buffers and ties) | `release` |
| Static IR drop, fed from the chip's TopMetal2 grid | 3% per rail | 0.134% VDD, 0.103% VSS | `release` |
| DRC, LVS, antennas, routing | clean | 0 markers, LVS clean, 0 antenna and router violations | `release` |
| Power on the workload | (not specified) | 57.2 mW | `release` |
| Coverage | 90% lines and branches | 99.6% lines, 99.0% branches | `release` |
| Mutants | 85% of 30, 70% of 20 | 86.7%, 85% | `release` |
| A-priori read bound | 6 cycles | 5 to 6 cycles under random stalls | `make read-bound` |
| Two workers (`WORKERS` = 2) | legal, not the build | 16,900 cycles a burst; 10 of 12 runs pass, 2 listed misses | `make bench-workers2` |

Every figure of the `release` rows comes from run `release` of commit
5b78ac4, and equals those of run `closure` (commit d7a5d6f), which wrote
them to `runs/signoff.csv`.
Later commits change documents and records only.
The RTL is unchanged since run `handshake_reset`.

## Status

Closed: the specification (`doc/`), the reference model and its test cases
at four and two workers, the RTL, the top-level testbench (twelve runs) and
the network, worker and crossing unit benches, the flow to GDS with scan and
decap, the hand-off views (`views/`, rebuilt equal by the sign-off), the
integration notes, the whole sign-off, and the project's own checks (scan
shift through all eight chains, four-state reset check, read bound,
floorplan and scan targets, the final netlist proved against the RTL, and
the hand-off views timed alone).

Nothing is listed in `signoff/pending`.
Open or weak, each with its figure and cause in the documents named:

- The frequency estimate from the 64-sample preamble limits the block below
  about 18 dB sample SNR (specification, Known limits).
- Hold into a worker SRAM data input passes by only 22 ps at the fast
  corner (run `closure`).
- The sign-off's comparison with the RTL leaves 133 of 15,710 compare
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
  only.
- Static drop is computed for three offsets of the chip's TopMetal2 straps
  (at most 0.139%, runs `closure`, `feed_offset_50` and `feed_offset_100`);
  the chip's own grid drop is the chip's (integration notes).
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
run --early` on the placed design.
It closes with a line of passed and failed steps.

## Make targets

| Target | Result |
|---|---|
| `make all` | synthesis to GDS, with a picture (about 2 minutes on eight threads) |
| `make views` | GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC for each corner in `build/views/` |
| `make signoff` | everything from a clean checkout, then the whole sign-off and the own checks |
| `make ci-flow` | synthesis through placement, the CI checks and equivalence |
| `make own-checks` | scan shift, four-state reset check, read bound, floorplan check, final-netlist equivalence, hand-off views |
| `make own-check-cases` | each own check on its bad input, where it must fail |
| `make bench-workers2` | the testbench at two workers against the model at two workers |
| `make scan-report` | scan-shift timing of the lockup latches and scan inputs at both corners |
| `make power-sources` | the sign-off's feed points from the chip's TopMetal2 grid |

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, number formats, model, floorplan, design review, integration notes |
| `views/` | hand-off LEF, Liberty models and SDCs, committed |
| `model/` | bit-exact reference model and test-case generators |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, unit benches and the benches of the own checks |
| `tests/` | model tests, generated test cases and the own checks' bad cases |
| `constraints/` | SDC for `func` and `scan_shift` |
| `flow/` | floorplan, power grid, scan, clock tree, routing and report scripts |
| `scripts/` | CI runner and the project's own checks |
| `tools/` | tool-specific make include, synthesis script and notes |
| `signoff/` | sign-off configuration, locked limits, the chip feed points and pending items |
| `runs/` | run table, run records and `signoff.csv` |
