# Power views

These are the power reports of kpd at TT for full load, half load and idle, and the activity that they
were read with. Every file here but this one is written by `make power-views`, and the exact command
with its netlist, database and parasitics is kept in `activity/COMMAND`. The files are not edited by
hand.

| File | Contents |
|---|---|
| `report_full.txt`, `report_half.txt`, `report_idle.txt` | inputs and their SHA-1, standard-cell power by group, power of each SRAM, the load ratios and the gated flop share |
| `activity/<load>.saif.gz` | pin activity of the load's window, as `scripts/saif_pins.py` writes it from the testbench's SAIF |
| `activity/<load>.tcl.gz` | activity of the pins whose instance names hold a `/`, which the SAIF reader cannot take |
| `activity/COMMAND` | the command that wrote the folder |

The activity comes from a Verilator run of `tb/kpd_power_tb.sv` on the final netlist, one steady-state
window for each load, as set in the Makefile. OpenROAD reads it with the final database and its
extracted parasitics and reports the power (`scripts/power_patterns.tcl`). The activity files are
compressed with `gzip -n`, so they hold no name or date.

## Limits

| Figure | Limit |
|---|---|
| Idle standard-cell power | at most 15% of full load |
| Half-load standard-cell power | at most 60% of full load |
| Flops behind a clock gate | at least 90% |

The SRAMs are reported apart with the figures of their Liberty model, 1.345 pJ at each clock edge and
128.9 uW of leakage, which is 2.82 mW for a macro clocked on every cycle. The IR drop analysis takes
each SRAM at its power under sign-off's workload, which is 2.75 to 3.04 mW on run 6, at least the 2 mW
of the specification.

## Checking the views

`make power-views-check` runs the simulation and the power report again and compares the results with
this folder. It fails when an activity file or a report differs, and names the inputs whose lines
changed. Reports match byte for byte when the netlist, database, parasitics and activity are the same.
After a new run of the flow the views are written again with `make power-views`.
