# Buckram-KPD

Buckram-KPD is the keypoint detector and descriptor engine of a headset tracking-camera processor.
It takes one 128-channel INT8 backbone feature vector per 8 x 8 cell from the NPU on a 128-bit
AXI4-Stream, computes the heatmap and descriptor heads with 32 INT8 multipliers, runs a table softmax,
selects up to eight keypoints per cell row by 5 x 5 non-maximum suppression, samples and normalizes a
64-channel descriptor for each, and sends five-beat records to the tracking DSP on a second 128-bit
stream. It is one flat ASAP7 hard macro at 1.0 GHz (SS corner) with nine fakeram7_256x256 SRAMs.

![Routed layout, run 10](doc/images/kpd_routed.png)

The picture is run 10's final database (RTL of commit `950fcc7`, flow of `ee2f346`). It shows five
SRAM columns against the north and south edges, the north row mirrored so that every SRAM turns its
clock and control pins to the stream band at mid-height, the three logic channels between the
columns, and the M8 and M9 straps of the chip grid on top.

## Status

**Signed off: SIGNOFF PASS on run 10's final views, with nothing pending.** The RTL is that of
commit `950fcc7`: the RTL frozen at `e45c459` with the configuration parser's repair (a third scale
set, flag 2 for a frame that starts inside a weight packet, and unknown packet types kept apart from
the others). The floorplan keeps the outline fixed at freeze: 239.760 x 199.800 um (47,904 um2,
1.2:1).

Run 10 is the whole flow again from synthesis on that RTL (record `runs/15_run10.rst`), with the
flow of run 9 and one change to the tree stage (commit `ee2f346`), which moves the reset
synchronizer's first stage beside the second before the tree is built. Detailed routing ended with
no marker after eight passes, and the hold ECO swapped 18 cells to their RVT twins and routed two
hold buffers' four nets with every other net held as it was.
`signoff run signoff/kpd.toml --record` ran in full on run 10's final views at commit `2887ea9`
(both modes, SS, TT and FF, extracted parasitics) and ended in SIGNOFF PASS: 30 checks pass, and frozen, antenna, levels and record are not applicable
(`runs/15_run10.rst`, `runs/signoff.csv`). `signoff/pending` is empty. The project's own checks pass
on the same views. Release 1.3 is run 10: the whole flow ran again from the committed files on two
new machines and gave the same final database, netlist and views byte for byte each time, and
`signoff run signoff/kpd.toml --release` on those views ended in SIGNOFF PASS at commit `cfa2166` and
again at commit `1228d72`, whose bench has four mid-cell resets in the reset case (no RTL change),
with the seven faults of the own checks caught and every recorded figure within 2%. Every figure below is from run 10's final views unless it names another source.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, setup at SS | 1.0 GHz | +4.0 ps worst slack (`m_axis_tready` into the egress output registers) | signoff slack |
| Hold at SS, TT and FF | no violation | +10.0 ps worst slack (FF) | signoff slack |
| Port registers against the mean clock arrival | 5% of the period | within 18.8 ps at SS (`u_reset_sync.stage_2`) | signoff clocks |
| Clock slew at register pins | 60 ps at TT (ASAP7) | 30.8 ps | signoff clocks |
| Register clock skew, insertion | | 63 ps and 509 ps at SS; 45 ps and 293 ps at FF | `final.tcl` clock report |
| SRAM clock offset at FF | 58 ps or more (50 ps input hold and 8 ps uncertainty) | 74.0 ps mean, 62.2 ps at the latest SRAM | `make clock-check` |
| Routing, DRC and LVS | no marker | none | signoff routing, drc, lvs |
| Cells after synthesis | about 50,000 (ceiling 100,000) | 67,249 (63,130 without buffers and ties) | signoff size |
| Dot width | 24 to 48 | 32 | bench |
| Cell interval | at most 688 cycles | 516 cycles | bench workload run, RTL and gate level |
| Multiplier slots a cell | at most 16,512 | 16,512 | 516 x 32 |
| Band latency | at most 2,048 cycles | 1,533 cycles (workload and settings), 1,476 (gaps), 1,027 (half load), the same on the RTL and the final netlist | `make latency-check latency-check-netlist` |
| Outline | 47,900 to 47,908 um2, 1.2:1 | 47,904 um2, 1.200 | signoff goals |
| Utilization | 53% of the macro-free core | 54.2% (11,826 um2 over 21,822 um2) | `make floorplan-check-final` |
| SLVT share | at most 28% of cells | 0.11% | `make slvt-check` |
| Macro area | at least 25,000 um2 | 25,137 um2 (nine macros) | signoff goals |
| Static IR drop | at most 3% per rail, each SRAM at 2 mW or more | 1.63% VDD, 1.56% VSS, SRAMs at 2.75 to 3.04 mW | signoff ir and power |
| Idle and half-load power | standard-cell power at most 15% and 60% of full load | 3.3% and 54.0% of standard-cell power (15.30, 8.26 and 0.51 mW at TT); the SRAMs add 25.4, 21.1 and 11.9 mW, at idle 11.3 mW of it in the four descriptor SRAMs on the root clock | `make power-views`, `views/power` |
| Flops behind clock gates | at least 90% (plan 97%) | 99.98% | `make gating-check` |
| Scan | eight chains | eight chains of 1,667 flops shift | `make scan-check` |

## Closed and open

Closed:
- RTL of every unit, one module per file, with two-level clock gating and scan ports. The
  configuration parser keeps three scale sets, of which a scale packet writes one that neither the
  next frame nor a frame in flight uses; it gives flag 2 to a frame that starts while a weight packet
  is open; and it gives unknown packet types a kind of their own, whose data beats and cut set no
  error.
- Reference model, ten generated cases and the self-checking bench with twelve runs. The settings
  case covers unknown packet types, scale packets spread over a frame, short, long and cut, and all
  three scale sets held; the weights case covers a frame that starts while a weight packet is open.
- Sign-off of run 10's final views: every check of `signoff` passes, with an empty pending list.
- Hold margin: the hold-ECO stage swaps the cells on paths under 10 ps of hold to their RVT twins on
  the routed database, with setup guarded, and buffers each endpoint still under 10 ps, routing only
  the buffers' nets in a session that holds every other net as special wires
  (`flow/scripts/eco_route.py`). On run 10 it swapped 18 cells and routed two buffers' four nets in
  111 s with no marker, every one of the 78,510 other nets kept its wire opcode for opcode, and hold
  at FF went from 4.9 to 10.0 ps. `make hold-eco-bad` shows the session failing on a held net that
  changed.
- The flow from synthesis to GDS on the frozen outline, with the north SRAMs mirrored, a balanced
  tree with the SRAMs 80 ps early, the reset synchronizer's stages kept together, repair at global
  route with a 12 ps hold margin, threshold-swap ECOs for setup and for hold on the routed database,
  and the flow's own clock-pin slew report at each stage.
- The project's own checks on the final views, all run by `make own-checks` and so by `make
  signoff`: scan shift, four-state run, power at three loads with their reports and activity, gated
  flop share, SLVT share, SRAM clock offset and utilization, and band latency on the RTL and the
  final netlist. Each of these but the four-state run has a fault in `signoff/kpd.toml` that makes it
  fail.
- The hand-off views in `views/` (LEF, timing models at three corners, SDC by mode, final netlist,
  power reports), each text view equal to a fresh build by signoff's rebuilt check, and the timing
  models within 1.7 ps of the block's flat timing at every corner (`make liberty-check`).
- The worst IR drop split by layer group (`scripts/ir_layer_split.py`, `runs/excerpts/run6_ir_layers.txt`,
  run 6): the M6 and M7 straps carry most of it and the M9 strap under the bump pads little.

Open:
- Detailed routing took 2 h 30 min on run 10, and 1 h 16 min with the same passes and markers in
  its rebuild on a newer machine; no change to its time has been tried. Its first three passes rip
  up and route every tile whatever the markers (the router's schedule) and took 1 h 28 min on run
  10 (47 min in the rebuild); the later passes took 62 min, 26 of them in one pass that worked a few
  tiles on about one thread. Samples of the router in run 9's rebuild (`runs/14_run9.rst`) put its time into
  routing and the spacing costs around each route (12 to 21% in one spacing-table look-up function)
  and under 2% into its DRC engine. From synthesis to final views run 10 took about 3 h 40 min on
  an idle machine, the first tree stage and the global route that was stopped not counted, and a
  full sign-off run 52 min beside the own checks; the rebuild took about 2 h to GDS, and the release
  run 56 min beside the own checks.
- The hold ECO's route session holds every other net fixed, so it cannot move a kept wire to make
  room. It routed two buffers clean on runs 9 and 10; in a probe with run 8's 28 buffers two M2
  shorts between new and held nets stayed through all 65 passes (3 h 13 min on four threads), and
  the session stopped as it must (`runs/14_run9.rst`). Larger ECOs need the held nets near each
  change released, which is not written.
- Setup has 4.0 ps to spare at SS by sign-off, on the path from `m_axis_tready` into the egress's
  output registers; the flow read 10.5 ps there. Data path and capture clock are the same in both
  reports. The port budget counts from the register nearest the mean clock arrival, which the flow
  picks over SS, TT and FF loaded together and sign-off at SS alone, and sign-off's register is 6.5
  ps later at SS. The flow's repair therefore judges port paths a few picoseconds apart from
  sign-off (`runs/15_run10.rst`).
- The reset case's four mid-cell resets meet the requantizer in each state of its four-cycle cadence
  only in the run without random gaps; with seed 3 they meet three. With the reset left out of one
  of the requantizer's six stage valids, the run without gaps fails for each of them, and the run
  with seed 3 passes for `operand_valid` and `round_valid` (Verification, Mutants).
- The bench shows that frames keep their scales while all three scale sets are held, but it does
  not observe the scale header's wait itself (an event log of the settings run shows it, 1,113
  cycles until the older frame's trailer).
- Sign-off's DRC ran the kit's deck on 96 of the die's 480 windows, which it draws itself, and does
  not judge the 15 rules that stock blocks break too.

## Release 1.3

Release 1.3 holds the RTL of commit `950fcc7` with run 10's layout; its record is
`runs/15_run10.rst`, with both rebuilds and both release runs. `signoff run signoff/kpd.toml
--release` ran on rebuilt final views at commit `cfa2166` and again at commit `1228d72`, after the
reset case gained its four mid-cell resets, and ended in SIGNOFF PASS each time: 31 checks pass, and
frozen, antenna and levels are not applicable. Release 1.2 held the earlier RTL (commit `e45c459`)
with run 9's layout.

CI (`.ci/run`) passed on commit `be227b2` in a fresh clone with an empty environment and HOME (34
checks, 6 min 48 s, beside the flow's placement and tree stages), and before it on `cfa2166` (about 17 minutes
on the machine of that time). The commits after `be227b2` change only the records and the documents.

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
| `make own-checks` | scan shift, four-state run, power, gating share, SLVT share, clock arrivals, the floorplan check and band latency on the RTL and the final netlist |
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
