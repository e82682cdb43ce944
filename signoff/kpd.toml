include = "signoff/kpd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/kpd/base/1_synth.v"
odb = "build/flow/final/kpd.odb"
gds = "build/flow/final/kpd.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/kpd.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/kpd.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after synthesis"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the reset is asserted asynchronously by the chip and synchronized by two flops"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["shift"]
reason = "the reset synchronizer stays off the chains, so shift keeps the same two-flop structure"

# HAND-OFF VIEWS
# make views writes them from the final database to build/views, and the copies in views/ must be those.
[[rebuilt]]
committed = "views/kpd.lef"
built = "build/views/kpd.lef"

[[rebuilt]]
committed = "views/kpd_*.lib"
built = "build/views/kpd_*.lib"

[[rebuilt]]
committed = "views/kpd_*.sdc"
built = "build/views/kpd_*.sdc"

[[rebuilt]]
committed = "views/kpd.v.gz"
built = "build/views/kpd.v.gz"

# FAULTS OF THE OWN CHECKS
# Each plants a bad input for one of the project's own checks that confirms a figure of the
# requirements, and the check must fail on it. The slow ones run with --release.
[[fault]]
name = "held_back_band_record"
build = "python3 -B tests/faults/hold_back_record.py tests/cases/latency/good.events"
command = "make latency-check-bad"
says = "over the limit"

[[fault]]
name = "busy_idle_window"
patch = "tests/faults/busy_idle_window.patch"
command = "make power-check"
says = "POWER FAIL"
release = true
needs = ["build/flow/final/kpd.odb", "build/flow/final/kpd.v", "build/flow/final/kpd.spef"]

[[fault]]
name = "bypassed_clock_gates"
build = "python3 -B tests/faults/bypass_clock_gates.py build/flow/final/kpd.v"
command = "make gating-check"
says = "GATED FLOPS FAIL"
needs = ["build/flow/final/kpd.v"]

[[fault]]
name = "cells_swapped_to_slvt"
build = "openroad -no_init -exit -threads 2 tests/faults/swap_to_slvt.tcl"
command = "make slvt-check"
says = "SLVT SHARE FAIL"
needs = ["build/flow/final/kpd.odb"]

[[fault]]
name = "removed_gates"
build = "openroad -no_init -exit -threads 2 tests/faults/remove_cells.tcl"
command = "make floorplan-check-final"
says = "FAIL utilization"
needs = ["build/flow/final/kpd.odb"]

[[fault]]
name = "slow_sram_clock"
build = "openroad -no_init -exit -threads 2 tests/faults/slow_sram_clock.tcl"
command = "make clock-check"
says = "CLOCK FAIL SRAMs ahead"
release = true
needs = ["build/flow/final/kpd.odb", "build/flow/final/kpd.spef"]

[[fault]]
name = "scan_enable_tied_low"
build = "python3 -B tests/faults/cut_scan_enable.py build/flow/final/kpd.v"
command = "make scan-check"
says = "SCAN FAIL"
release = true
needs = ["build/flow/final/kpd.v"]

# IR DROP FEED
# Each bump is taken as its pad, 16 um square, feeding the M9 strap of its rail at points 2 um apart
# along the 16 um under it. A rail's bumps stand 50 um apart on the crossings of its M8 and M9 straps,
# and the VDD array is staggered 25 um from the VSS one (specification, Power grid). The lists are
# written by scripts/feed_points.py for the 239.760 x 199.800 um die.
[power]
sources.VDD = [["M9", 38.58, 30.58], ["M9", 38.58, 32.58], ["M9", 38.58, 34.58], ["M9", 38.58, 36.58], ["M9", 38.58, 38.58], ["M9", 38.58, 40.58], ["M9", 38.58, 42.58], ["M9", 38.58, 44.58], ["M9", 38.58, 46.58], ["M9", 38.58, 80.58], ["M9", 38.58, 82.58], ["M9", 38.58, 84.58], ["M9", 38.58, 86.58], ["M9", 38.58, 88.58], ["M9", 38.58, 90.58], ["M9", 38.58, 92.58], ["M9", 38.58, 94.58], ["M9", 38.58, 96.58], ["M9", 38.58, 130.58], ["M9", 38.58, 132.58], ["M9", 38.58, 134.58], ["M9", 38.58, 136.58], ["M9", 38.58, 138.58], ["M9", 38.58, 140.58], ["M9", 38.58, 142.58], ["M9", 38.58, 144.58], ["M9", 38.58, 146.58], ["M9", 38.58, 180.58], ["M9", 38.58, 182.58], ["M9", 38.58, 184.58], ["M9", 38.58, 186.58], ["M9", 38.58, 188.58], ["M9", 38.58, 190.58], ["M9", 38.58, 192.58], ["M9", 38.58, 194.58], ["M9", 38.58, 196.58], ["M9", 88.58, 30.58], ["M9", 88.58, 32.58], ["M9", 88.58, 34.58], ["M9", 88.58, 36.58], ["M9", 88.58, 38.58], ["M9", 88.58, 40.58], ["M9", 88.58, 42.58], ["M9", 88.58, 44.58], ["M9", 88.58, 46.58], ["M9", 88.58, 80.58], ["M9", 88.58, 82.58], ["M9", 88.58, 84.58], ["M9", 88.58, 86.58], ["M9", 88.58, 88.58], ["M9", 88.58, 90.58], ["M9", 88.58, 92.58], ["M9", 88.58, 94.58], ["M9", 88.58, 96.58], ["M9", 88.58, 130.58], ["M9", 88.58, 132.58], ["M9", 88.58, 134.58], ["M9", 88.58, 136.58], ["M9", 88.58, 138.58], ["M9", 88.58, 140.58], ["M9", 88.58, 142.58], ["M9", 88.58, 144.58], ["M9", 88.58, 146.58], ["M9", 88.58, 180.58], ["M9", 88.58, 182.58], ["M9", 88.58, 184.58], ["M9", 88.58, 186.58], ["M9", 88.58, 188.58], ["M9", 88.58, 190.58], ["M9", 88.58, 192.58], ["M9", 88.58, 194.58], ["M9", 88.58, 196.58], ["M9", 138.58, 30.58], ["M9", 138.58, 32.58], ["M9", 138.58, 34.58], ["M9", 138.58, 36.58], ["M9", 138.58, 38.58], ["M9", 138.58, 40.58], ["M9", 138.58, 42.58], ["M9", 138.58, 44.58], ["M9", 138.58, 46.58], ["M9", 138.58, 80.58], ["M9", 138.58, 82.58], ["M9", 138.58, 84.58], ["M9", 138.58, 86.58], ["M9", 138.58, 88.58], ["M9", 138.58, 90.58], ["M9", 138.58, 92.58], ["M9", 138.58, 94.58], ["M9", 138.58, 96.58], ["M9", 138.58, 130.58], ["M9", 138.58, 132.58], ["M9", 138.58, 134.58], ["M9", 138.58, 136.58], ["M9", 138.58, 138.58], ["M9", 138.58, 140.58], ["M9", 138.58, 142.58], ["M9", 138.58, 144.58], ["M9", 138.58, 146.58], ["M9", 138.58, 180.58], ["M9", 138.58, 182.58], ["M9", 138.58, 184.58], ["M9", 138.58, 186.58], ["M9", 138.58, 188.58], ["M9", 138.58, 190.58], ["M9", 138.58, 192.58], ["M9", 138.58, 194.58], ["M9", 138.58, 196.58], ["M9", 188.58, 30.58], ["M9", 188.58, 32.58], ["M9", 188.58, 34.58], ["M9", 188.58, 36.58], ["M9", 188.58, 38.58], ["M9", 188.58, 40.58], ["M9", 188.58, 42.58], ["M9", 188.58, 44.58], ["M9", 188.58, 46.58], ["M9", 188.58, 80.58], ["M9", 188.58, 82.58], ["M9", 188.58, 84.58], ["M9", 188.58, 86.58], ["M9", 188.58, 88.58], ["M9", 188.58, 90.58], ["M9", 188.58, 92.58], ["M9", 188.58, 94.58], ["M9", 188.58, 96.58], ["M9", 188.58, 130.58], ["M9", 188.58, 132.58], ["M9", 188.58, 134.58], ["M9", 188.58, 136.58], ["M9", 188.58, 138.58], ["M9", 188.58, 140.58], ["M9", 188.58, 142.58], ["M9", 188.58, 144.58], ["M9", 188.58, 146.58], ["M9", 188.58, 180.58], ["M9", 188.58, 182.58], ["M9", 188.58, 184.58], ["M9", 188.58, 186.58], ["M9", 188.58, 188.58], ["M9", 188.58, 190.58], ["M9", 188.58, 192.58], ["M9", 188.58, 194.58], ["M9", 188.58, 196.58], ["M9", 238.58, 30.58], ["M9", 238.58, 32.58], ["M9", 238.58, 34.58], ["M9", 238.58, 36.58], ["M9", 238.58, 38.58], ["M9", 238.58, 40.58], ["M9", 238.58, 42.58], ["M9", 238.58, 44.58], ["M9", 238.58, 46.58], ["M9", 238.58, 80.58], ["M9", 238.58, 82.58], ["M9", 238.58, 84.58], ["M9", 238.58, 86.58], ["M9", 238.58, 88.58], ["M9", 238.58, 90.58], ["M9", 238.58, 92.58], ["M9", 238.58, 94.58], ["M9", 238.58, 96.58], ["M9", 238.58, 130.58], ["M9", 238.58, 132.58], ["M9", 238.58, 134.58], ["M9", 238.58, 136.58], ["M9", 238.58, 138.58], ["M9", 238.58, 140.58], ["M9", 238.58, 142.58], ["M9", 238.58, 144.58], ["M9", 238.58, 146.58], ["M9", 238.58, 180.58], ["M9", 238.58, 182.58], ["M9", 238.58, 184.58], ["M9", 238.58, 186.58], ["M9", 238.58, 188.58], ["M9", 238.58, 190.58], ["M9", 238.58, 192.58], ["M9", 238.58, 194.58], ["M9", 238.58, 196.58]]
sources.VSS = [["M9", 13.58, 5.58], ["M9", 13.58, 7.58], ["M9", 13.58, 9.58], ["M9", 13.58, 11.58], ["M9", 13.58, 13.58], ["M9", 13.58, 15.58], ["M9", 13.58, 17.58], ["M9", 13.58, 19.58], ["M9", 13.58, 21.58], ["M9", 13.58, 55.58], ["M9", 13.58, 57.58], ["M9", 13.58, 59.58], ["M9", 13.58, 61.58], ["M9", 13.58, 63.58], ["M9", 13.58, 65.58], ["M9", 13.58, 67.58], ["M9", 13.58, 69.58], ["M9", 13.58, 71.58], ["M9", 13.58, 105.58], ["M9", 13.58, 107.58], ["M9", 13.58, 109.58], ["M9", 13.58, 111.58], ["M9", 13.58, 113.58], ["M9", 13.58, 115.58], ["M9", 13.58, 117.58], ["M9", 13.58, 119.58], ["M9", 13.58, 121.58], ["M9", 13.58, 155.58], ["M9", 13.58, 157.58], ["M9", 13.58, 159.58], ["M9", 13.58, 161.58], ["M9", 13.58, 163.58], ["M9", 13.58, 165.58], ["M9", 13.58, 167.58], ["M9", 13.58, 169.58], ["M9", 13.58, 171.58], ["M9", 63.58, 5.58], ["M9", 63.58, 7.58], ["M9", 63.58, 9.58], ["M9", 63.58, 11.58], ["M9", 63.58, 13.58], ["M9", 63.58, 15.58], ["M9", 63.58, 17.58], ["M9", 63.58, 19.58], ["M9", 63.58, 21.58], ["M9", 63.58, 55.58], ["M9", 63.58, 57.58], ["M9", 63.58, 59.58], ["M9", 63.58, 61.58], ["M9", 63.58, 63.58], ["M9", 63.58, 65.58], ["M9", 63.58, 67.58], ["M9", 63.58, 69.58], ["M9", 63.58, 71.58], ["M9", 63.58, 105.58], ["M9", 63.58, 107.58], ["M9", 63.58, 109.58], ["M9", 63.58, 111.58], ["M9", 63.58, 113.58], ["M9", 63.58, 115.58], ["M9", 63.58, 117.58], ["M9", 63.58, 119.58], ["M9", 63.58, 121.58], ["M9", 63.58, 155.58], ["M9", 63.58, 157.58], ["M9", 63.58, 159.58], ["M9", 63.58, 161.58], ["M9", 63.58, 163.58], ["M9", 63.58, 165.58], ["M9", 63.58, 167.58], ["M9", 63.58, 169.58], ["M9", 63.58, 171.58], ["M9", 113.58, 5.58], ["M9", 113.58, 7.58], ["M9", 113.58, 9.58], ["M9", 113.58, 11.58], ["M9", 113.58, 13.58], ["M9", 113.58, 15.58], ["M9", 113.58, 17.58], ["M9", 113.58, 19.58], ["M9", 113.58, 21.58], ["M9", 113.58, 55.58], ["M9", 113.58, 57.58], ["M9", 113.58, 59.58], ["M9", 113.58, 61.58], ["M9", 113.58, 63.58], ["M9", 113.58, 65.58], ["M9", 113.58, 67.58], ["M9", 113.58, 69.58], ["M9", 113.58, 71.58], ["M9", 113.58, 105.58], ["M9", 113.58, 107.58], ["M9", 113.58, 109.58], ["M9", 113.58, 111.58], ["M9", 113.58, 113.58], ["M9", 113.58, 115.58], ["M9", 113.58, 117.58], ["M9", 113.58, 119.58], ["M9", 113.58, 121.58], ["M9", 113.58, 155.58], ["M9", 113.58, 157.58], ["M9", 113.58, 159.58], ["M9", 113.58, 161.58], ["M9", 113.58, 163.58], ["M9", 113.58, 165.58], ["M9", 113.58, 167.58], ["M9", 113.58, 169.58], ["M9", 113.58, 171.58], ["M9", 163.58, 5.58], ["M9", 163.58, 7.58], ["M9", 163.58, 9.58], ["M9", 163.58, 11.58], ["M9", 163.58, 13.58], ["M9", 163.58, 15.58], ["M9", 163.58, 17.58], ["M9", 163.58, 19.58], ["M9", 163.58, 21.58], ["M9", 163.58, 55.58], ["M9", 163.58, 57.58], ["M9", 163.58, 59.58], ["M9", 163.58, 61.58], ["M9", 163.58, 63.58], ["M9", 163.58, 65.58], ["M9", 163.58, 67.58], ["M9", 163.58, 69.58], ["M9", 163.58, 71.58], ["M9", 163.58, 105.58], ["M9", 163.58, 107.58], ["M9", 163.58, 109.58], ["M9", 163.58, 111.58], ["M9", 163.58, 113.58], ["M9", 163.58, 115.58], ["M9", 163.58, 117.58], ["M9", 163.58, 119.58], ["M9", 163.58, 121.58], ["M9", 163.58, 155.58], ["M9", 163.58, 157.58], ["M9", 163.58, 159.58], ["M9", 163.58, 161.58], ["M9", 163.58, 163.58], ["M9", 163.58, 165.58], ["M9", 163.58, 167.58], ["M9", 163.58, 169.58], ["M9", 163.58, 171.58], ["M9", 213.58, 5.58], ["M9", 213.58, 7.58], ["M9", 213.58, 9.58], ["M9", 213.58, 11.58], ["M9", 213.58, 13.58], ["M9", 213.58, 15.58], ["M9", 213.58, 17.58], ["M9", 213.58, 19.58], ["M9", 213.58, 21.58], ["M9", 213.58, 55.58], ["M9", 213.58, 57.58], ["M9", 213.58, 59.58], ["M9", 213.58, 61.58], ["M9", 213.58, 63.58], ["M9", 213.58, 65.58], ["M9", 213.58, 67.58], ["M9", 213.58, 69.58], ["M9", 213.58, 71.58], ["M9", 213.58, 105.58], ["M9", 213.58, 107.58], ["M9", 213.58, 109.58], ["M9", 213.58, 111.58], ["M9", 213.58, 113.58], ["M9", 213.58, 115.58], ["M9", 213.58, 117.58], ["M9", 213.58, 119.58], ["M9", 213.58, 121.58], ["M9", 213.58, 155.58], ["M9", 213.58, 157.58], ["M9", 213.58, 159.58], ["M9", 213.58, 161.58], ["M9", 213.58, 163.58], ["M9", 213.58, 165.58], ["M9", 213.58, 167.58], ["M9", 213.58, 169.58], ["M9", 213.58, 171.58]]
