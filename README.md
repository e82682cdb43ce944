# Buckram-KPD

Buckram-KPD is the keypoint detector and descriptor engine of a headset tracking-camera processor.
It takes one 128-channel INT8 backbone feature vector per 8 x 8 cell from the NPU on a 128-bit
AXI4-Stream, computes the heatmap and descriptor heads with 32 INT8 multipliers, runs a table softmax,
selects up to eight keypoints per cell row by 5 x 5 non-maximum suppression, samples and normalizes a
64-channel descriptor for each, and sends five-beat records to the tracking DSP on a second 128-bit
stream. It is one flat ASAP7 hard macro at 1.0 GHz (SS corner) with nine fakeram7_256x256 SRAMs.

![Routed layout, run 9](doc/images/kpd_routed.png)

The picture is run 9's final database: run 7's routed layout (flow of commit `06a1546`), on which the
hold ECO changed the threshold flavor of 24 cells and added two buffers with their four nets, too
small to see at this scale. It shows five
SRAM columns against the north and south edges, the north row mirrored so that every SRAM turns its
clock and control pins to the stream band at mid-height, the three logic channels between the
columns, and the M8 and M9 straps of the chip grid on top.

## Status

**Signed off: SIGNOFF PASS on run 9's final views, with nothing pending.** The RTL is frozen at the
RTL of commit `e45c459`, and the floorplan takes the outline fixed at freeze: 239.760 x 199.800 um
(47,904 um2, 1.2:1).

Run 9 is run 7's routed database with the hold ECO of commit `e59c811` (record `runs/14_run9.rst`):
the 24 cells on the hold paths under 10 ps went to their RVT twins, which moves no wire, and the two
endpoints still under 10 ps got a buffer each, whose four nets were routed with every other net held
as it was. Run 7 is the second full pass on the outline: run 6's placement and a tree with the leaf
drivers moved to their registers (flow of commit `06a1546`, `runs/10_run7.rst`).
`signoff run signoff/kpd.toml --record` ran in full on run 9's final views at commit `297bb35` (both
modes, SS, TT and FF, extracted parasitics) and ended in SIGNOFF PASS: 30 checks pass and frozen,
antenna, levels and record are not applicable (`runs/14_run9.rst`, `runs/signoff.csv`).
`signoff/pending` is empty. The project's own checks pass on the same views. Every figure below is
from run 9's final views unless it names another source.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, setup at SS | 1.0 GHz | +6.7 ps worst slack | signoff slack |
| Hold at SS, TT and FF | no violation | +10.05 ps worst slack (FF; run 8: +10.0 ps, run 7: +2.3 ps) | signoff slack |
| Port registers against the mean clock arrival | 5% of the period | within 46.4 ps at SS (`u_ingress.input_ready`) | signoff clocks |
| Clock slew at register pins | 60 ps at TT (ASAP7) | 31.9 ps | signoff clocks |
| Register clock skew, insertion | | 92 ps and 494 ps at SS; 51 ps and 290 ps at FF | `final.tcl` clock report |
| SRAM clock offset at FF | 58 ps or more (50 ps input hold and 8 ps uncertainty) | 72.1 ps mean, 68.5 ps at the latest SRAM | `make clock-check` |
| Routing, DRC and LVS | no marker | none | signoff routing, drc, lvs |
| Cells after synthesis | about 50,000 (ceiling 100,000) | 67,335 | signoff size |
| Dot width | 24 to 48 | 32 | bench |
| Cell interval | at most 688 cycles | 516 cycles | bench workload run, RTL and gate level |
| Multiplier slots a cell | at most 16,512 | 16,512 | 516 x 32 |
| Band latency | at most 2,048 cycles | 1,533 cycles (workload), 1,476 (gaps), 1,427 (settings), 1,027 (half load), the same on the RTL and the final netlist | `make latency-check latency-check-netlist` |
| Outline | 47,900 to 47,908 um2, 1.2:1 | 47,904 um2, 1.200 | signoff goals |
| Utilization | 53% of the macro-free core | 53.6% (11,697 um2 over 21,822 um2) | `make floorplan-check-final` |
| SLVT share | at most 28% of cells | 0.20% | `make slvt-check` |
| Macro area | at least 25,000 um2 | 25,137 um2 (nine macros) | signoff goals |
| Static IR drop | at most 3% per rail, each SRAM at 2 mW or more | 1.66% VDD, 1.53% VSS, SRAMs at 2.75 to 3.04 mW | signoff ir and power |
| Idle and half-load power | at most 15% and 60% of full load | 3.2% and 54.2% (15.25, 8.26 and 0.49 mW) | `make power-views`, `views/power` |
| Flops behind clock gates | at least 90% (plan 97%) | 99.98% | `make gating-check` |
| Scan | eight chains | eight chains of 1,666 and 1,667 flops shift | `make scan-check` |

## Closed and open

Closed:
- RTL of every unit, one module per file, with two-level clock gating and scan ports; RTL freeze.
- Reference model, ten generated cases and the self-checking bench with twelve runs.
- Sign-off of run 9's final views: every check of `signoff` passes, with an empty pending list.
  Run 6's one miss, a register clock pin at 117.6 ps of slew, is gone since run 7: the tree stage
  moves each leaf driver to the median of its registers and each stray register to a near leaf of
  its gate, and the worst clock-pin slew is 31.9 ps.
- Hold margin: the hold-ECO stage swaps the cells on paths under 10 ps of hold to their RVT twins on
  the routed database, with setup guarded. On run 7's database it took hold at FF from 2.3 to 10.0 ps
  by sign-off (7.7 ps in the flow), with setup unchanged and no wire moved.
- Hold buffers on the routed database: the stage then buffers each endpoint still under 10 ps and
  routes only the buffers' nets, in a session that holds every other net as special wires
  (`flow/scripts/eco_route.py`). On run 9 it routed the four nets of two buffers in 63 s with no
  marker, every one of the 76,415 other nets kept its wire opcode for opcode, patches included, and
  the whole stage took 6 minutes; run 8's trial with every net loaded had been stopped after 2 h 11
  min. Sign-off's routing, DRC and LVS pass on the result, and `make hold-eco-bad` shows the
  session failing on a held net that changed.
- The flow from synthesis to GDS on the frozen outline, with the north SRAMs mirrored, a balanced
  tree with the SRAMs 80 ps early, repair at global route with a 12 ps hold margin, threshold-swap
  ECOs for setup and for hold on the routed database, and the flow's own clock-pin slew report at
  each stage.
- The project's own checks on the final views: scan shift, four-state run, power at three loads with
  their reports and activity, gated flop share, SLVT share, SRAM clock offset and utilization, and
  band latency on the RTL and the final netlist. Each of these has a fault in `signoff/kpd.toml` that
  makes it fail.
- The hand-off views in `views/` (LEF, timing models at three corners, SDC by mode, final netlist,
  power reports), each text view equal to a fresh build by signoff's rebuilt check, and the timing
  models within 1.5 ps of the block's flat timing at every corner (`make liberty-check`).
- The worst IR drop split by layer group (`scripts/ir_layer_split.py`, `runs/excerpts/run6_ir_layers.txt`):
  the M6 and M7 straps carry most of it and the M9 strap under the bump pads little.

Open:
- Detailed routing takes 2 h 47 min and no change to its time has been tried. Its first three passes
  rip up and route every tile whatever the markers (the router's schedule), and took 2 h 5 min in
  run 7; the passes that follow the markers took 41 min. Samples of the router in a rebuild
  (`runs/14_run9.rst`) put its time into routing and the spacing costs around each route (12 to 21%
  in one spacing-table look-up function) and under 2% into its DRC engine. So fewer markers would
  save at most those 41 minutes, and the full passes' cost follows the block's cell and pin density.
  A pass from synthesis to final views and a full sign-off run take about 4.6 h together on an idle
  machine (run 6's placement stages and run 7's later ones), which fits a working session; the
  rebuild took about 5 h beside other work.
- The hold ECO's route session holds every other net fixed, so it cannot move a kept wire to make
  room. It routed run 9's two buffers clean; in a probe with run 8's 28 buffers two M2 shorts
  between new and held nets, in the stream band and the south pin stretch, stayed through all 65
  passes (3 h 13 min on four threads), its pin access took 19.5 minutes on one core, and the session
  stopped as it must (`runs/14_run9.rst`). Larger ECOs need the held nets near each change
  released, which is not written.
- Two margins are thin: 6.7 ps of setup at SS and 3.6 ps of port skew.
- Sign-off's DRC ran the kit's deck on 96 of the die's 480 windows, which it draws itself, and does
  not judge the 16 rules that stock blocks break too.

## Release 1.2

Release 1.2 holds the frozen RTL (commit `e45c459`), the flow and constraints that build run 7's
routed database from it (`06a1546`), the hold ECO that makes run 9 from that database (`e59c811`),
the committed hand-off views (`297bb35`) and power reports in `views/` (`f5fc457`), the documents
below, and the sign-off record of run 9 (`runs/14_run9.rst`, `runs/signoff.csv`, recorded at
`297bb35`). The GDS, SPEF and the physical netlist are rebuilt by `make final views` and are not
committed, because of their size.

`signoff run signoff/kpd.toml --release` ran on run 9's final views at commit `f5fc457`, with the
record of the full run, and ended in SIGNOFF PASS: 31 checks pass, frozen, antenna and levels are not
applicable, and nothing is pending. All seven faults of the project's own checks were planted and
caught, the power, clock and scan faults among them, and the record check found every main figure
within 2% of `runs/signoff.csv`. It took 102 minutes on eight jobs beside other work, most of it in
the faults (3,598 s). `make signoff` rebuilds the flow from the committed files and runs `signoff`
and the own checks on the result.

Against release 1.1 (run 8, released at `c9487cd`), release 1.2 adds two `BUFx2_ASAP7_75t_R` hold
buffers and their four routed nets, one in front of `u_descriptor.u_sampler.corner[775]/SI`, the end
of release 1.1's worst hold path. Hold at FF moves from +10.0 to +10.05 ps, the timing models' arcs
from `scan_in[7]` move by about 13 ps, and the netlist names the two buffers. The pins, the abstract,
both SDC files, the power figures and every other sign-off figure are unchanged.

Open in release 1.2: the router's time is not cut, the hold ECO's route session routed two buffers
clean but not a probe's 28, and the setup and port-skew margins are a few picoseconds (see Closed
and open).

CI (`.ci/run`) passed on commit `8255777` in a fresh clone with an empty environment and HOME (34
checks, 17 minutes), and before it on `49b66b9` (24 minutes beside a 14-thread detailed route). The
commits after `8255777` change only the README and the run records.

A rebuild of the whole flow from the committed files in a fresh folder, from synthesis on, gave
run 9 again: the netlist, every stage's database but global route's (48 bytes apart, with the same
DEF and guides), the routed and final databases, the final DEF and netlist byte for byte, the SPEF
apart from its date line, and a GDS that KLayout's layout comparison finds equal
(`runs/14_run9.rst`).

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
| `make hold-eco-bad` | the hold ECO's route session given a stage input with one held net changed, which it must refuse |
| `make own-checks` | scan shift, four-state run, power, gating share, SLVT share, clock arrivals and the floorplan check on the final views |
| `make views` | the hand-off views from the final database into `build/views` (`views/README.md`) |
| `make liberty-check` | each corner's timing model against the block's flat timing |
| `make power-views power-views-check` | power reports at three loads with their activity into `views/power`, and the comparison with the committed ones |
| `make latency-check latency-check-netlist` | band latency from the bench's event lines, on the RTL and on a netlist |
| `make outline` | the die that gives 53% utilization from the final cell area at 1.2:1 |
| `make flow-report flow-check` | placed timing, layout picture and the floorplan check |
| `make function` | signoff lock, design, bench, mutants and coverage |
| `scripts/ir_layer_split.py --db DB --power TSV` | the worst static IR drop with each layer group made ideal in turn, from sign-off's final database and instance power |
| `openroad -no_init -exit scripts/sram_paths.tcl` | worst setup and hold into the SRAM inputs and out of their outputs on the final views |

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
