# Buckram-KPD

Buckram-KPD is the keypoint detector and descriptor engine of a headset tracking-camera processor.
It takes one 128-channel INT8 backbone feature vector per 8 x 8 cell from the NPU on a 128-bit
AXI4-Stream, computes the heatmap and descriptor heads with 32 INT8 multipliers, runs a table softmax,
selects up to eight keypoints per cell row by 5 x 5 non-maximum suppression, samples and normalizes a
64-channel descriptor for each, and sends five-beat records to the tracking DSP on a second 128-bit
stream. It is one flat ASAP7 hard macro at 1.0 GHz (SS corner) with nine fakeram7_256x256 SRAMs.

![Placed layout, run 1](doc/images/kpd_placed.png)

The picture is run 1's placed database: five SRAM columns against the north and south edges, the
three logic channels between them and the stream band at mid-height, under the power grid.

## Status

**Not signed off.** The RTL is complete at full size and passes its bench and mutant checks. The
design has been placed and taken through the clock tree and global routing (no overflow); detailed
routing has not finished yet. Figures name the commit and run that made them (run records are in
`runs/`). CI (`.ci/run`) passed on commit `7afde0f` in a fresh clone with an empty HOME: 33 checks, about 21 minutes. Of the later commits only the one that adds coverage to `make function` touches CI, and that target passed on its own (lock, design, bench, coverage, mutants).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, setup at SS after placement | 1.0 GHz | +18.1 ps worst slack | run 3, `e45c459` |
| Clock, setup at SS after the clock tree | 1.0 GHz | -12.1 ps worst slack, -12 ps total | run 3, `e45c459` |
| Clock, setup at SS after global route | 1.0 GHz | -36.0 ps worst slack, -2.55 ns total | run 3, `e45c459` |
| Hold at FF after the clock tree | no violation | -3.5 ps | run 3, `e45c459` |
| Cells after synthesis | about 50,000 (ceiling 100,000) | 67,344 | run 3 synthesis, `e45c459` |
| Dot width | 24 to 48 | 32 | bench, `e45c459` |
| Cell interval | at most 688 cycles | 516 cycles | bench workload run, `e45c459` |
| Multiplier slots a cell | at most 16,512 | 16,512 | 516 x 32 |
| Band latency | at most 2,048 cycles | 1,533 cycles | bench workload run, `e45c459` |
| Utilization | 53% of the macro-free core | 53.0% after the clock tree | run 3, `e45c459` |
| SLVT share | at most 28% of cells | 0.00% after placement | run 3, `e45c459`; `make slvt-check` on run 2 |
| Macro area | at least 25,000 um2 | 25,137 um2 (nine macros) | floorplan |
| Static IR drop | at most 3% per rail | not measured yet | |
| Idle and half-load power | at most 15% and 60% of full load | 0.5% and 51.1%, before the clock tree | `make power-check` on run 2's placed netlist |
| Flops behind clock gates | at least 90% (plan 97%) | 99.98% | `make gating-check` on run 2's placed netlist |
| Scan | eight chains | eight chains of 1,570 flops shift | `make scan-check` on run 2's placed netlist |

## Closed and open

Closed:
- RTL of every unit, one module per file, with two-level clock gating and scan ports.
- Reference model, ten generated cases and the self-checking bench with twelve runs.
- signoff's lock, design, bench, mutants (five survivors, listed in the verification notes) and coverage
  checks: 99.6% of lines and 99.1% of branches.
- Constraints for the `func` and `shift` modes; floorplan, power grid, scan, placement and clock tree
  stages; the floorplan and constraint checks.

Open (rows in `signoff/pending`, each with its figure):
- Routing, GDS, the final netlist and a full sign-off run in both modes.
- Setup and hold after the clock tree (run 3 misses by 12 ps and 3.5 ps), and the register skew of 78 ps at
  FF that costs 12,107 hold buffers.
- Gate-level simulation.
- The project's own scripts (scan shift, four-state run, power at three loads, gated flop share, SLVT
  share) on a final netlist; they pass on run 2's placed netlist.
- IR drop with the specification's bump feed.

## Using it

The tools are the machine's: Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest, and `signoff`, the
sign-off command that judges the design. Only a SIGNOFF PASS from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: cases and model tests, signoff lock, design, bench, mutants and coverage, the flow through global placement with its checks, and signoff's early run |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make synth floorplan pdn place cts route final` | the flow stage by stage, each saving a database under `build/flow/db` |
| `make flow-report flow-check` | placed timing, layout picture and the floorplan check |
| `make function` | signoff lock, design, bench, mutants and coverage |

Each flow stage reruns when the content of its scripts, constraints or RTL changes, not their dates.
`FLOW_BUILD=build/NAME` runs the flow in another folder. CI places without timing to stay within its
time budget (`KPD_FAST_PLACE=1`), so `.ci/run` belongs in a clean checkout.

## Documents

- `doc/specification.rst`: structure, memory maps, latency budget, sizing, floorplan and clocking.
- `doc/interface.rst`: ports, packets, records, errors, reset and ordering.
- `doc/arithmetic.rst`: the bit-exact arithmetic.
- `doc/design_review.rst`: review cases, fixes and the tests that cover them.
- `doc/verification.rst`: model, bench runs, mutant survivors and the project's own checks.
- `runs/`: the run table and a record of each run that decided something.
