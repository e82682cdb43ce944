# Buckram-KPD

Buckram-KPD is the keypoint detector and descriptor engine of a headset tracking-camera processor.
It takes one 128-channel INT8 backbone feature vector per 8 x 8 cell from the NPU on a 128-bit
AXI4-Stream, computes the heatmap and descriptor heads with 32 INT8 multipliers, runs a table softmax,
selects up to eight keypoints per cell row by 5 x 5 non-maximum suppression, samples and normalizes a
64-channel descriptor for each, and sends five-beat records to the tracking DSP on a second 128-bit
stream. It is one flat ASAP7 hard macro at 1.0 GHz (SS corner) with nine fakeram7_256x256 SRAMs.

![Routed layout, run 5](doc/images/kpd_routed.png)

The picture is run 5's final database (commit `0b143ba`): five SRAM columns against the north and
south edges, the three logic channels between them and the stream band at mid-height, under the M8
and M9 straps of the chip grid.

## Status

**RTL frozen, not signed off.** The RTL is frozen at the RTL of commit `e45c459`, and the floorplan
takes the outline derived from the first full pass from then on: 239.760 x 199.800 um (47,904 um2),
which gives 52.9% utilization with that pass's routed cell area of 11,539 um2. The RTL is complete at full size and passes its bench, mutant, coverage and
gate-level checks. Run 5 has been placed, taken through a balanced clock tree, global routing (no
overflow) and detailed routing, which ended with no violation. With extracted parasitics the routed
database misses setup at one endpoint by 15.0 ps and meets hold. The ECO stage, the final views, the
GDS and the full sign-off run are still to come at this commit. Figures name the commit and run that made them (run records are
in `runs/`). CI (`.ci/run`) passed on commit `d4b73a1` in a fresh clone with an empty environment
and HOME: 34 checks in about 18 minutes. Later commits change only the flow's route and ECO stages,
the records and the documents, none of which CI runs.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, setup at SS after placement | 1.0 GHz | +18.1 ps worst slack | run 3, `e45c459` |
| Clock, setup at SS after the clock tree | 1.0 GHz | +0.6 ps worst slack | run 5, `2dbeeed` on run 3's placement |
| Clock, setup at SS after global route | 1.0 GHz | +5.1 ps worst slack, no negative slack | run 5, `2dbeeed` |
| Hold at FF after global route | no violation | +8.0 ps | run 5, `2dbeeed` |
| Clock, setup at SS after detailed route, extracted | 1.0 GHz | -15.0 ps at one endpoint | run 5, `2dbeeed` |
| Hold at FF after detailed route, extracted | no violation | +2.1 ps | run 5, `2dbeeed` |
| Router's DRC markers | none | 0 after seven passes | run 5, `2dbeeed` |
| Register clock skew at global route | (port registers within 30 ps or 5% of the mean) | 80.4 ps at SS, 57.4 ps at FF, all registers | run 5, `2dbeeed` |
| SRAM clock offset at FF | 58 ps or more (50 ps input hold and 8 ps uncertainty) | 58.3 ps at global route | run 5, `2dbeeed` |
| Cells after synthesis | about 50,000 (ceiling 100,000) | 67,344 | run 3 synthesis, `e45c459` |
| Dot width | 24 to 48 | 32 | bench, `e45c459` |
| Cell interval | at most 688 cycles | 516 cycles | bench workload run, RTL and gate level |
| Multiplier slots a cell | at most 16,512 | 16,512 | 516 x 32 |
| Band latency | at most 2,048 cycles | 1,533 cycles | bench workload run, RTL and gate level |
| Utilization | 53% of the macro-free core | 50.5% at global route (missed) | run 5, `2dbeeed` |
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
- signoff's lock, design, bench, mutants and coverage checks (99.6% of lines and 99.1% of branches;
  four mutant survivors, each shown output-invisible in the verification notes).
- signoff's gatesim, equiv, rtl, structure and crossings on run 5's global-route netlist, in a partial
  run whose configuration named that database in place of the final one.
- Constraints for the `func` and `shift` modes; floorplan, power grid, scan, placement, clock tree
  with balancing and scan order by clock leaf, global route with repair, detailed route, ECO and
  final stages; the floorplan and constraint checks.

Open (rows in `signoff/pending`, each with its figure):
- The ECO stage of run 5, GDS, the final netlist and a full sign-off run in both modes.
- Utilization of run 5 at 50.5%, under the 53% target. The outline derived at RTL freeze gives 52.9%
  for the same cells, for the next pass.
- The project's own scripts (scan shift, four-state run, power at three loads, gated flop share, SLVT
  share, clock arrivals) on a final netlist; all but the clock check pass on run 2's placed netlist.
- IR drop with the specification's bump feed.

## Using it

The tools are the machine's: Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest, and `signoff`, the
sign-off command that judges the design. Only a SIGNOFF PASS from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: cases and model tests, signoff lock, design, bench, mutants and coverage, the flow through global placement with its checks, and signoff's early run |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make synth floorplan pdn place cts route eco final` | the flow stage by stage, each saving a database under `build/flow/db`; `final` also writes the GDS |
| `make signoff` | the flow to GDS, then `signoff` in full and the project's own checks; outside CI |
| `make own-checks` | scan shift, four-state run, power, gating share, SLVT share and clock arrivals on the final views |
| `make outline` | the die that gives 53% utilization from the final cell area at 1.2:1 |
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
