# BAD INPUT FOR THE ECO ROUTE SESSION
# Writes a copy of the hold-ECO stage's input (5_4_eco.odb) in which one net that the stage holds has
# lost its wire, so that eco_route.py's comparison of the held nets must fail on it (make hold-eco-bad).
# Inputs in the environment: KPD_BAD_SOURCE (the stage's input), KPD_BAD_TARGET (the copy), KPD_BAD_NETS
# (the stage's list of nets to route, which are not held).

import os
import sys

import odb

source = os.environ["KPD_BAD_SOURCE"]
target = os.environ["KPD_BAD_TARGET"]
with open(os.environ["KPD_BAD_NETS"]) as handle:
    routed = {line.strip() for line in handle if line.strip()}

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
for net in block.getNets():
    if net.isSpecial() or net.getName() in routed or net.getWire() is None:
        continue
    print(f"eco_hold_bad: destroying the wire of {net.getName()}")
    odb.dbWire_destroy(net.getWire())
    break
else:
    print("eco_hold_bad: no held net with a wire")
    sys.exit(1)
odb.write_db(db, target)
