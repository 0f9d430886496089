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

![placed layout](runs/place_first.png)

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.333 ns | setup WNS +0.993 ns after placement, slow corner, ideal clocks | `runs/place_first.rst` |
| Sustained burst interval | at most 9,400 cycles | 8,712 cycles (`bench_burst_cycles`) | testbench `test=workload` |
| A-priori read bound | 6 cycles | 5 to 6 cycles under random stalls | `network_tb` |
| Outline | 1.3:1, 46% starting utilization | 1,826.88 x 1,406.16 um core, 46.0% | `runs/place_first.rst` |
| Cells | about 31,000 | 30,412 at four workers, 20,810 at two | `runs/synth_workers.rst` |
| Static IR drop | 3% per rail | not measured yet | |
| Sign-off | SIGNOFF PASS | not run on a routed layout yet | |

The figures come from commit 2a60d82 and the runs named.

## Status

Closed: the specification (`doc/`), the reference model and its test cases,
the full RTL, the top-level testbench (all eleven runs pass), the network
and worker unit benches, coverage, and the flow through placement with scan.
Open: clock tree, routing, GDS and the whole sign-off run; mutants, which
stop on a difference between the RTL as simulated and as synthesis reads
it; gate-level runs from a random start. `signoff/pending` lists each open
sign-off item with its figure.

## Tools

The sign-off command `signoff` is required; only its `SIGNOFF PASS` signs
the block off.
The flow needs the installed synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD-flow-scripts, the
IHP SG13G2 PDK, Verilator, Yosys, KLayout and Python 3 with pytest.

## Test command

```
bash .ci/run
```

It runs `python3 scripts/ci.py`: the model's tests, `signoff run` of the
lock, design, bench, coverage and mutant checks, the flow through placement
with its checks and the equivalence check, the project's own checks, and
`signoff run --early` on the placed design.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, number formats, floorplan, design review, integration notes |
| `model/` | bit-exact reference model and test-case generators |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and unit benches |
| `tests/` | model tests and generated test cases |
| `constraints/` | SDC for `func` and `scan_shift` |
| `flow/` | floorplan, power grid, scan, placement and report scripts |
| `tools/` | tool-specific make include, synthesis script and notes |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `runs/` | run table and run records |
