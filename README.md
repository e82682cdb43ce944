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
which gives 52.9% utilization with that pass's routed cell area of 11,539 um2.

Run 5, the first full pass, went from synthesis to GDS on the pre-freeze die of 242.352 x 201.960 um,
and `signoff` ran in full on it (both modes, SS, TT and FF, extracted parasitics). That run's verdict
was FAIL. Sixteen checks failed only on pending rows left from before the route, which are removed,
and the routing, DRC and LVS misses came from patches that the ECO stage had dropped. After the fix a
recheck of the layout and timing checks passes routing, drc and lvs. What remains open is in
`signoff/pending` and below. Figures name the commit and run that made them
(run records are in `runs/`, the sign-off run in `runs/07_signoff_run5.rst`). CI (`.ci/run`) passed on
commit `d4b73a1` in a fresh clone with an empty environment and HOME: 34 checks in about 18 minutes.
Later commits change only the flow's route and ECO stages (their scripts and make rules), the scan check's bench, the records and the
documents; of these CI runs none.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, setup at SS | 1.0 GHz | +8.3 ps worst slack | signoff, run 5 final views |
| Hold at TT and FF | no violation | -0.46 ps at FF, one port path (missed) | signoff, run 5 final views |
| Port registers against the mean clock arrival | 30 ps or 5% of the period | within 40 ps, passes | signoff clocks, run 5 |
| Register clock skew, insertion | | 86 ps and 516 ps at SS; 62 ps and 300 ps at FF | signoff clocks; `make clock-check`, run 5 |
| SRAM clock offset at FF | 58 ps or more (50 ps input hold and 8 ps uncertainty) | 54.2 ps (missed) | `make clock-check`, run 5 |
| Routing and DRC | no marker | none on the views with the patches kept (the first views lost them: 29,983 and 34,109 markers) | signoff routing and drc, run 5 recheck |
| LVS | every pin on its net | passes on the views with the patches kept | signoff lvs, run 5 recheck |
| Cells after synthesis | about 50,000 (ceiling 100,000) | 67,335 | signoff size, run 3 synthesis |
| Dot width | 24 to 48 | 32 | bench |
| Cell interval | at most 688 cycles | 516 cycles | bench workload run, RTL and gate level |
| Multiplier slots a cell | at most 16,512 | 16,512 | 516 x 32 |
| Band latency | at most 2,048 cycles | 1,533 cycles | bench workload run, RTL and gate level |
| Utilization | 53% of the macro-free core | 50.5% on run 5's die (missed); 52.9% on the frozen outline | run 5 |
| SLVT share | at most 28% of cells | 0.16% | `make slvt-check`, run 5 |
| Macro area | at least 25,000 um2 | 25,137 um2 (nine macros) | signoff goals |
| Static IR drop | at most 3% per rail, each SRAM at 2 mW | 6.59% VDD, 6.17% VSS, with the SRAMs at 4.8 mW each (missed) | signoff ir, run 5 |
| Idle and half-load power | at most 15% and 60% of full load | 3.8% and 54.3% (15.20, 8.26 and 0.57 mW) | `make power-check`, run 5 |
| Flops behind clock gates | at least 90% (plan 97%) | 99.98% | `make gating-check`, run 5 |
| Scan | eight chains | eight chains of 1,666 and 1,667 flops shift | `make scan-check`, run 5 |

## Closed and open

Closed:
- RTL of every unit, one module per file, with two-level clock gating and scan ports; RTL freeze.
- Reference model, ten generated cases and the self-checking bench with twelve runs.
- On run 5's final views, signoff's lock, design, bench, coverage (99.6% of lines, 99.1% of branches),
  mutants (four survivors, each shown output-invisible), gatesim, size, equiv, rtl, structure,
  crossings, placement, macros, grid, power, corners, parasitics, clocks, electrical, sdc,
  constrained, exceptions and goals, and routing, drc and lvs on the views rewritten with the
  router's patches kept (antenna is not applicable: the kit has no antenna rules).
- The flow from synthesis to GDS with scan, a balanced clock tree, scan order by clock leaf, repair at
  global route and a threshold-swap ECO on the routed database.
- The project's own checks on the final netlist: scan shift, four-state run, power at three loads,
  gated flop share and SLVT share.

Open (the first two are rows in `signoff/pending`, the last two are the project's own checks):
- Hold at FF at one port path (-0.46 ps).
- IR drop of 6.6% against 3%, with one feed point a bump and the SRAMs at 4.8 mW each.
- The SRAM clock offset at FF, 54.2 ps against 58 (`make clock-check`).
- Utilization on run 5's die, 50.5% against 53% (`scripts/check_floorplan.tcl`); the frozen outline
  gives 52.9% for the same cells.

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
