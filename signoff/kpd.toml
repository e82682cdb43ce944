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
