# Buckram-KPD

Buckram-KPD is the keypoint detector and descriptor engine of a headset tracking-camera processor.
It takes one 128-channel INT8 backbone feature vector per 8 x 8 cell from the NPU on a 128-bit
AXI4-Stream, computes the heatmap and descriptor heads with 32 INT8 multipliers, runs a table softmax,
selects up to eight keypoints per cell row by 5 x 5 non-maximum suppression, samples and normalizes a
64-channel descriptor for each, and sends five-beat records to the tracking DSP on a second 128-bit
stream. It is one flat ASAP7 hard macro at 1.0 GHz (SS corner) with nine fakeram7_256x256 SRAMs.

![Routed layout, run 6](doc/images/kpd_routed.png)

The picture is run 6's final database (commit `dce8cc3`): five SRAM columns against the north and
south edges, the north row mirrored so that every SRAM turns its clock and control pins to the stream
band at mid-height, the three logic channels between the columns, and the M8 and M9 straps of the chip
grid on top.

## Status

**RTL frozen, not signed off: one clock slew miss.** The RTL is frozen at the RTL of commit `e45c459`,
and the floorplan takes the outline fixed at freeze: 239.760 x 199.800 um (47,904 um2, 1.2:1).

Run 6 is the first full pass on that outline, from synthesis to GDS, on commits `f9635c6` to
`dce8cc3` (records `runs/08_run6.rst` and `runs/09_signoff_run6.rst`). `signoff` ran in full on its
final views (both modes, SS, TT and FF, extracted parasitics) and ended FAIL: 26 checks pass, and of
the three that fail, slack and ir failed only on pending rows left from run 5, under which nothing
fails now (the rows are removed). The one real miss is the clock slew at one register, which stands in
`signoff/pending`. A recheck of slack, clocks and ir with the mended pending list (`--only`, same views) passed slack
and ir and left clocks OPEN under its pending row. The full run was not repeated with the mended list.
The project's own checks pass on the same views. Every figure below is from run 6's final views
(commit `dce8cc3`) unless it names another source, and `runs/signoff.csv` holds the sign-off run's
figures. CI (`.ci/run`) passed on commit `0142038` in a fresh clone with an empty environment and HOME (34
checks in under 20 minutes); the later commits change the router marker script's report, the
records and the tree stage's stray-register move, which CI does not run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, setup at SS | 1.0 GHz | +4.0 ps worst slack | signoff slack |
| Hold at TT and FF | no violation | +4.5 ps worst slack | signoff slack |
| Port registers against the mean clock arrival | 5% of the period | within 47.8 ps at SS (`u_ingress.input_ready`) | signoff clocks |
| Clock slew at register pins | 60 ps (ASAP7) | 117.6 ps at one pin, `u_descriptor.u_sampler.corner[646]` (missed) | signoff clocks |
| Register clock skew, insertion | | 118 ps and 493 ps at SS; 68 ps and 289 ps at FF | `final.tcl` clock report |
| SRAM clock offset at FF | 58 ps or more (50 ps input hold and 8 ps uncertainty) | 71.8 ps mean, 68.1 ps at the latest SRAM | `make clock-check` |
| Routing, DRC and LVS | no marker | none | signoff routing, drc, lvs |
| Cells after synthesis | about 50,000 (ceiling 100,000) | 67,335 | signoff size |
| Dot width | 24 to 48 | 32 | bench |
| Cell interval | at most 688 cycles | 516 cycles | bench workload run, RTL and gate level |
| Multiplier slots a cell | at most 16,512 | 16,512 | 516 x 32 |
| Band latency | at most 2,048 cycles | 1,533 cycles (workload), 1,476 (gaps), 1,427 (settings), 1,027 (half load), the same on the RTL and the final netlist | `make latency-check latency-check-netlist` |
| Outline | 47,900 to 47,908 um2, 1.2:1 | 47,904 um2, 1.200 | signoff goals |
| Utilization | 53% of the macro-free core | 53.8% (11,735 um2 over 21,822 um2) | `make floorplan-check-final` |
| SLVT share | at most 28% of cells | 0.19% | `make slvt-check` |
| Macro area | at least 25,000 um2 | 25,137 um2 (nine macros) | signoff goals |
| Static IR drop | at most 3% per rail, each SRAM at 2 mW or more | 1.66% VDD, 1.54% VSS, SRAMs at 2.75 to 3.04 mW | signoff ir and power |
| Idle and half-load power | at most 15% and 60% of full load | 3.2% and 54.2% (15.24, 8.26 and 0.49 mW) | `make power-views`, `views/power` |
| Flops behind clock gates | at least 90% (plan 97%) | 99.98% | `make gating-check` |
| Scan | eight chains | eight chains of 1,666 and 1,667 flops shift | `make scan-check` |

## Closed and open

Closed:
- RTL of every unit, one module per file, with two-level clock gating and scan ports; RTL freeze.
- Reference model, ten generated cases and the self-checking bench with twelve runs.
- On run 6's final views, signoff's lock, design, bench, coverage, mutants (four survivors, each shown
  output-invisible), gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
  power, drc, lvs, corners, parasitics, electrical, sdc, constrained, exceptions, goals and faults, and
  slack and ir by their figures (antenna, frozen, rebuilt and levels are not applicable).
- The flow from synthesis to GDS on the frozen outline, with the north SRAMs mirrored so that every
  SRAM's clock and control pins face the stream band, a balanced tree with the SRAMs 80 ps early,
  repair at global route with a 12 ps hold margin, and a threshold-swap ECO on the routed database.
- The project's own checks on the final views: scan shift, four-state run, power at three loads with
  their reports and activity, gated flop share, SLVT share, SRAM clock offset and utilization, and
  band latency on the RTL and the final netlist. Each of these has a fault in `signoff/kpd.toml` that
  makes it fail.
- The hand-off views in `views/` (LEF, timing models at three corners, SDC by mode, final netlist,
  power reports), each text view checked against a fresh build by signoff's rebuilt check, and the
  timing models within 1.5 ps of the block's flat timing at every corner (`make liberty-check`).

Open:
- Clock slew of 117.6 ps at one register's clock pin (`signoff/pending`). The tree builder put
  `u_descriptor.u_sampler.corner[646]` on a leaf whose driver lies 130 um away, and the flow checked
  clock slew against Liberty's limit, not sign-off's 60 ps. `cts.tcl` now moves such registers to a
  near leaf of their own gate; tried at the tree stage on run 6's placement, it brought the worst
  clock-pin slew from 114.5 to 63.6 ps (placement parasitics), and it waits for the next full pass.
- An ECO that adds a cell sends this router through every net again (run 6's one-buffer hold ECO), so
  the hold-ECO stage acts only on endpoints that fail in the flow. A metal-only change costs a full
  detailed route.
- Detailed routing takes 2.9 h of the pass's 5 h, most of it in the three full passes. Its markers
  gather at the west end of the stream band and in the south pin stretch (`runs/08_run6.rst`); no
  change has been tried on them yet.
- The IR drop path was not split by layer: sign-off's files give segment currents without node
  voltages.
- The release run (`signoff run --release`) was not made, so the power, clock and scan faults have
  not been planted by signoff yet. The full sign-off run predates the `[[rebuilt]]` entries, which
  passed in a run of their own.

## Using it

The tools are the machine's: Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest, and `signoff`, the
sign-off command that judges the design. Only a SIGNOFF PASS from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: cases and model tests, signoff lock, design, bench, mutants and coverage, the flow through global placement with its checks, and signoff's early run |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make synth floorplan pdn place cts route eco hold-eco final` | the flow stage by stage, each saving a database under `build/flow/db`; `final` also writes the GDS |
| `make signoff` | the flow to GDS, then `signoff` in full and the project's own checks; outside CI |
| `make own-checks` | scan shift, four-state run, power, gating share, SLVT share, clock arrivals and the floorplan check on the final views |
| `make views` | the hand-off views from the final database into `build/views` (`views/README.md`) |
| `make liberty-check` | each corner's timing model against the block's flat timing |
| `make power-views power-views-check` | power reports at three loads with their activity into `views/power`, and the comparison with the committed ones |
| `make latency-check latency-check-netlist` | band latency from the bench's event lines, on the RTL and on a netlist |
| `make outline` | the die that gives 53% utilization from the final cell area at 1.2:1 |
| `make flow-report flow-check` | placed timing, layout picture and the floorplan check |
| `make function` | signoff lock, design, bench, mutants and coverage |

Each flow stage reruns when the content of its scripts, constraints or RTL changes, not their dates.
`FLOW_BUILD=build/NAME` runs the flow in another folder. CI places without timing to stay within its
time budget (`KPD_FAST_PLACE=1`), so `.ci/run` belongs in a clean checkout.

## Documents

- `doc/specification.rst`: structure, memory maps, latency budget, sizing, floorplan, power grid and clocking.
- `doc/interface.rst`: ports, packets, records, errors, reset and ordering.
- `doc/integration.rst`: what the chip team needs to place the macro: pins, budgets, clock, reset, scan, grid and open items.
- `doc/arithmetic.rst`: the bit-exact arithmetic.
- `doc/design_review.rst`: review cases, fixes and the tests that cover them.
- `doc/verification.rst`: model, bench runs, mutant survivors and the project's own checks.
- `runs/`: the run table and a record of each run that decided something.
- `views/`: the hand-off views and power reports.
