# Buckram-KPD

Buckram-KPD is the keypoint detector and descriptor engine of a headset tracking-camera processor.
It takes one 128-channel INT8 backbone feature vector per 8 x 8 cell from the NPU on a 128-bit
AXI4-Stream, computes the heatmap and descriptor heads with 32 INT8 multipliers, runs a table softmax,
selects up to eight keypoints per cell row by 5 x 5 non-maximum suppression, samples and normalizes a
64-channel descriptor for each, and sends five-beat records to the tracking DSP on a second 128-bit
stream. It is one flat ASAP7 hard macro at 1.0 GHz (SS corner) with nine fakeram7_256x256 SRAMs.

![Placed layout](doc/images/kpd_placed.png)

## Status

The RTL is complete at full size and passes its bench. The design is placed but not yet routed, so
it is **not signed off**. Figures below come from commit `COMMIT` and the runs named in each row.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz at SS | RESULT | run RUN |
| Cells | about 50,000 (ceiling 100,000) | 69,771 after synthesis | trial synthesis |
| Cell interval | at most 688 cycles | 516 cycles | bench, workload run |
| Multiplier slots a cell | at most 16,512 | 16,512 | 516 x 32 |
| Band latency | at most 2,048 cycles | 1,491 cycles | bench, workload run |
| Utilization | 53% of the macro-free core | RESULT | run RUN |
| SLVT share | at most 28% of cells | RESULT | run RUN |
| Static IR drop | at most 3% per rail | not measured yet | |
| Idle and half-load power | at most 15% and 60% of full load | not measured yet | |
| Flops behind clock gates | at least 90% (plan 97%) | not measured yet | |

## Closed and open

Closed:
- RTL of every unit, one module per file, with two-level clock gating.
- Bit-exact reference model, ten generated cases, self-checking bench with twelve runs.
- signoff's lock, design, bench and mutants checks.
- Constraints for the `func` and `shift` modes, the flow through placement, and the floorplan and
  constraint checks.

Open (listed in `signoff/pending` and `tb/pending` with their figures):
- Clock tree, routing, GDS and the full sign-off run.
- Coverage joins CI at RTL freeze.
- Power, IR drop, scan shift simulation and the four-state simulation scripts.

## Using it

The tools are the machine's: Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest, and `signoff`, the
sign-off command that judges the design. Only a SIGNOFF PASS from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: cases, model tests, signoff lock/design/bench/mutants, flow through global placement with its checks, signoff early |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make synth floorplan pdn place` | the flow stage by stage, each saving a database under `build/flow/db` |
| `make flow-report flow-check` | placed timing, layout picture and the floorplan check |
| `make function` | signoff lock, design, bench and mutants |

CI places without timing to keep within its time budget (`KPD_FAST_PLACE=1`), so run `.ci/run` in a
clean checkout, not in one whose `build/` holds production databases.

## Documents

- `doc/specification.rst`: structure, memory maps, latency budget, sizing, floorplan and clocking.
- `doc/interface.rst`: ports, packets, records, errors, reset and ordering.
- `doc/arithmetic.rst`: the bit-exact arithmetic.
- `doc/design_review.rst`: review cases, fixes and the tests that cover them.
- `runs/`: the run table and a record of each run that decided something.
