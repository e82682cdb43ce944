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

# IR DROP FEED
# The chip's bumps, a VDD and a VSS bump every 50 um in a staggered array (specification, Power grid), are
# taken as one feed point each on the M9 strap of their rail under the bump: VDD straps at x = 38.58 +
# 50k um with bumps at y = 12.5 + 50j, VSS straps at x = 13.58 + 50k with bumps at y = 37.5 + 50j, on the
# 242.352 x 201.960 um die of the first full pass. One point a bump counts no spread under the pad.
[power]
sources.VDD = [["M9", 38.58, 12.5], ["M9", 38.58, 62.5], ["M9", 38.58, 112.5], ["M9", 38.58, 162.5], ["M9", 88.58, 12.5], ["M9", 88.58, 62.5], ["M9", 88.58, 112.5], ["M9", 88.58, 162.5], ["M9", 138.58, 12.5], ["M9", 138.58, 62.5], ["M9", 138.58, 112.5], ["M9", 138.58, 162.5], ["M9", 188.58, 12.5], ["M9", 188.58, 62.5], ["M9", 188.58, 112.5], ["M9", 188.58, 162.5], ["M9", 238.58, 12.5], ["M9", 238.58, 62.5], ["M9", 238.58, 112.5], ["M9", 238.58, 162.5]]
sources.VSS = [["M9", 13.58, 37.5], ["M9", 13.58, 87.5], ["M9", 13.58, 137.5], ["M9", 13.58, 187.5], ["M9", 63.58, 37.5], ["M9", 63.58, 87.5], ["M9", 63.58, 137.5], ["M9", 63.58, 187.5], ["M9", 113.58, 37.5], ["M9", 113.58, 87.5], ["M9", 113.58, 137.5], ["M9", 113.58, 187.5], ["M9", 163.58, 37.5], ["M9", 163.58, 87.5], ["M9", 163.58, 137.5], ["M9", 163.58, 187.5], ["M9", 213.58, 37.5], ["M9", 213.58, 87.5], ["M9", 213.58, 137.5], ["M9", 213.58, 187.5]]
