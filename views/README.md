# kpd hand-off views

These are the views of Buckram-KPD, the keypoint engine, as a flat ASAP7 hard macro of 239.760 x
199.800 um with nine fakeram7_256x256 SRAMs, clocked at 1.0 GHz at SS. `make views` generates them
from the final database (`build/flow/final/kpd.odb`) and its extraction into `build/views`, and the
text views are committed here unchanged. Sign-off compares each committed view with the one just
built. Pins, power grid and port timing are described in the integration document.

The views are those of run 10's final database (RTL of commit `950fcc7` laid out from synthesis
with the flow of `ee2f346`, whose hold ECO swapped 18 cells to their RVT twins and added two hold
buffers; views committed in `2887ea9`), on which `signoff` ended in SIGNOFF PASS. Figures that rest on the SRAM's typical-only
view are estimates.

## Files

| File | Content | Written by |
|---|---|---|
| `kpd.lef` | abstract: outline, signal pins, VDD and VSS pins, obstructions | `write_abstract_lef` |
| `kpd_ss.lib`, `kpd_tt.lib`, `kpd_ff.lib` | timing model, one corner each | `write_timing_model` |
| `kpd_func.sdc`, `kpd_shift.sdc` | the block's constraints in each sign-off mode | `write_sdc` |
| `kpd.v.gz` | final netlist, logical cells only | `write_verilog` |
| `power/` | power reports at full, half and idle load with their activity | `make power-views` |

`kpd.v.gz` is the logical netlist without taps, decaps and fillers, compressed with `gzip -n`.
`make views` also writes the following, which the repository does not keep because of their size: the
GDS (105 MB, a copy of the final rule's), the physical netlist `kpd_physical.v` with every cell and
its supply pins (19 MB), and `kpd_ss.spef`, `kpd_tt.spef` and `kpd_ff.spef` (126 MB each, equal, since
the kit has one set of extraction rules). They are rebuilt from the committed files by `make final
views`.

## Modes

One SDC, `flow/constraints/kpd.sdc`, serves both sign-off modes, which the variable `SIGNOFF_MODE`
selects. The two files here are that SDC written out with the mode resolved.

| Mode | Period | `scan_en` | Port budgets (max) | Use |
|---|---|---|---|---|
| func | 1,000 ps | 0 by case analysis | west 450 ps, east and south 500 ps | normal operation |
| shift | 10,000 ps | 1 by case analysis | 4,000 ps on every port | scan shift at 100 MHz, with every clock gate enabled |

Both modes have 30 ps setup and 8 ps hold uncertainty, 5% derates (10% on the SRAMs) and a 0 ps
minimum input and output delay. The budgets count from the clock pin of one named register, the one
nearest the registers' mean arrival at SS, TT and FF. `rst_n` keeps a one-cycle maximum delay
without clock latency and no hold check. Neither mode times a change of `scan_en`. The flow times it
as a path of ten 1 ns cycles, and the chip must switch it only while the clock runs at the test
period.

## Corners

| Corner | Standard cells | SRAM | Parasitics |
|---|---|---|---|
| ss | ASAP7 NLDM SS, LVT, RVT and SLVT | fakeram7_256x256, typical only | the final extraction |
| tt | ASAP7 NLDM TT | same | same |
| ff | ASAP7 NLDM FF | same | same |

The kit has one set of extraction rules, so the three SPEF files are equal.

## Timing models

Each model is written in an OpenROAD session that holds its corner alone, because with several
corners loaded write_timing_model can give the fast model the slow corner's clock-to-output. The
models read the flow's constraints, in which `scan_en` is free, so that every port has its arcs.

- The clock port carries the block's clock latency as `min_clock_tree_path` and
  `max_clock_tree_path`, the earliest and the latest arrival over all register and SRAM clock pins.
- The setup, hold and clock-to-output arcs count from the clock port, so they include that latency.
- The constraints are read without `set_driving_cell` and `set_load`, because write_timing_model
  counts a driving cell into every arc through the clock port and a port load into the output arcs,
  on top of their load tables.
- The models carry no derates and no uncertainty. The top applies its own.
- Clock-to-output is a table over the load at the port, and only the latest value is kept, which
  hold at the top reads too. The wire of the port net inside the block is left out, so the arc
  reads slightly early, by up to 1.65 ps on run 10's final views.
- The arcs of `scan_en` are single-cycle figures. The top must give it the block's ten-cycle
  multicycle path. `rst_n` has a setup arc only.
- `VDD` and `VSS` appear as plain inputs without arcs.

`make liberty-check` compares each model with the block's own flat timing in OpenSTA at the same
corner, with the same parasitics and no derates: setup and hold of `s_axis_tvalid` and
`s_axis_tdata[0]`, clock-to-output of `m_axis_tvalid` and `m_axis_tdata[0]` at the SDC's 10 fF, and
the clock latency. Each figure must agree within 2 ps or 1%, whichever is larger. On run 10's final
views all 16 figures agree at SS, TT and FF, the largest difference being 1.65 ps.

## Abstract

- Signal pins lie on M4 on the west and east edges and on M5 on the south edge.
- The VDD and VSS pins are the M9 straps of the chip grid, with the ends of its M8 straps at the
  west and east edges. The chip grid joins the block there.
- M1 to M7 are obstructed over the whole outline. M8 and M9 hold only the block's part of the chip
  grid and are left open, so the chip's straps must continue the block's at the same pitch and
  offset.
- The abstract has no antenna data.

## Rebuilding

    make final views liberty-check
    cp build/views/kpd.lef build/views/kpd_*.lib build/views/kpd_*.sdc build/views/kpd.v.gz views/
