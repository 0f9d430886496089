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

![routed layout](runs/handshake_reset.png)

## Targets and measured results

The block is signed off: the whole sign-off on the layout of commit 0fb5070
gave SIGNOFF PASS (29 checks passed with `--record`; frozen, rebuilt,
levels, faults and record not applicable), and the project's own checks
passed (`runs/handshake_reset.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | `runs/handshake_reset.rst` |
| Setup, slow corner with 5% OCV, 250 ps uncertainty | clk 8.333 ns, apb_clk 20 ns | WNS +0.918 ns | `handshake_reset` |
| Hold, slow and fast corners, 50 ps uncertainty | no violation | WNS +0.029 ns (fast) | `handshake_reset` |
| Port budgets | 5.4, 3.75, 3.3 and 9 ns | met in every mode and corner | `handshake_reset` |
| Sustained burst interval | at most 9,400 cycles | 8,712 cycles (`bench_burst_cycles`) | testbench `test=workload` |
| A-priori read bound | 6 cycles | 5 to 6 cycles under random stalls | `make read-bound` |
| Outline | 1.3:1, long side east-west, 46% | core 1,825.92 x 1,406.16 um, 45.9%; die 1,846.08 x 1,428.84 um (2.638 mm2) | `runs/freeze.rst` |
| Size | about 31,000 cells | 30,564 synthesized (28,901 without buffers and ties) | `handshake_reset` |
| Static IR drop | 3% per rail | 0.10% | `handshake_reset` |
| DRC, LVS, antennas, routing | clean | 0 markers, LVS clean, 0 antenna and router violations | `handshake_reset` |
| Power on the workload | (not specified) | 56.6 mW | `handshake_reset` |
| Coverage | 90% lines and branches | 99.6% lines, 99.0% branches | `handshake_reset` |
| Mutants | 85% of 30, 70% of 20 | 86.7%, 85% | `handshake_reset` |

The figures come from commit 0fb5070, run `handshake_reset`, which wrote
them to `runs/signoff.csv`; `make signoff` from a clean checkout of commit
8fb29da rebuilt the layout and matched them in the record check.
The RTL changed after the freeze at 7d43560 only in the register block's
crossings and in one assertion; the outline stayed as frozen.
The sustained interval, read bound and outline rows are unchanged from the
earlier runs named in them.

## Status

Closed: the specification (`doc/`), the reference model and its test cases,
the RTL, the top-level testbench (twelve runs) and the network, worker and
crossing unit benches, the flow to GDS with scan, the hand-off views, the whole
sign-off, and the project's own checks (scan shift through all eight
chains, four-state reset check, read bound, floorplan and scan targets).

Open, and listed in `signoff/pending` or the documents:

- The locked planned size (`cells = 62000`) is twice the requirements'
  estimate of about 31,000; it cannot be mended here and stays listed.
- The frequency estimate from the 64-sample preamble limits the block below
  about 18 dB sample SNR (specification, Known limits).
- Hold into a worker SRAM data input passes by only 29 ps at the fast
  corner.
- Four mutants of the draw survive, each analysed as invisible at the ports
  (`tb/README.rst`, Mutants left alive); one more is caught only with `clk`
  slower than `apb_clk`.
- `scan_in[3]`, `scan_in[6]` and `scan_in[7]` start chains on `apb_clk`
  flip-flops but are budgeted on `clk`; they are timed only by the
  crossing bound.
- Not checked by the sign-off: the inside of the SRAMs, metal density,
  crosstalk, and crossings in the `scan_shift` mode.
- Static drop is fed over every TopMetal1 supply pin, which assumes the
  chip's TopMetal2 grid reaches them all (integration notes).
- The two-worker build is synthesized and counted, but not simulated by the
  committed benches.
- Both Liberty views are timed from the flow's one parasitic extraction.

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
lock, design, bench, coverage and mutant checks, the flow through placement
with its checks and the equivalence check of the placed netlist against the
RTL, the project's own checks and their bad cases, and `signoff run --early`
on the placed design.
It closes with a line of passed and failed steps.

## Make targets

| Target | Result |
|---|---|
| `make all` | synthesis to GDS, with a picture (about 1.5 minutes on eight threads) |
| `make views` | GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF, SDC in `build/views/` |
| `make signoff` | everything from a clean checkout, then the whole sign-off and the own checks |
| `make ci-flow` | synthesis through placement, the CI checks and equivalence |
| `make own-checks` | scan shift, four-state reset check, read bound, floorplan check |

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, number formats, model, floorplan, design review, integration notes |
| `model/` | bit-exact reference model and test-case generators |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, unit benches and the benches of the own checks |
| `tests/` | model tests, generated test cases and the own checks' bad cases |
| `constraints/` | SDC for `func` and `scan_shift` |
| `flow/` | floorplan, power grid, scan, clock tree, routing and report scripts |
| `scripts/` | CI runner and the project's own checks |
| `tools/` | tool-specific make include, synthesis script and notes |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `runs/` | run table, run records and `signoff.csv` |
