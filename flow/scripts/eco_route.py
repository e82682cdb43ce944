# ECO ROUTE WITH THE OTHER NETS HELD
# Second session of the hold-ECO stage, run as
#     openroad -python -exit -threads N flow/scripts/eco_route.py
# after eco_hold.tcl has placed the new cells, destroyed the wires of the nets that they split and
# written 5_5_hold_placed.odb, its DEF, the global-route guides and the list of nets to route.
#
# The router rewrites the wire of every net it reads as routed, and on this block a detailed route
# with all nets loaded costs about 35 minutes a pass even with almost nothing to route (run 8 trial).
# So this session reads the DEF, turns every other routed net into a special net whose wires are the
# same shapes as special boxes, and routes only the listed nets around them. The routed nets' wires
# are then appended to those nets in a fresh copy of 5_5_hold_placed.odb; no other net of that copy
# is written to, so every held net keeps its wire, patches included, as the router left it. The session
# compares each held net's wire with 5_4_eco.odb opcode by opcode and fails on any difference.
#
# Inputs: KPD_BUILD (build folder, default build/flow), FLOW_HOME (default /opt/orfs/flow).
# Output: db/5_5_hold_routed.odb and report/hold_eco_route.txt.

import os
import sys
import time

import odb
from openroad import Design, Tech

WOP_PATH, WOP_SHORT, WOP_JUNCTION, WOP_RULE = 0, 1, 2, 3
WOP_X, WOP_Y, WOP_COLINEAR, WOP_VIA, WOP_TECH_VIA = 4, 5, 6, 7, 8
WOP_OPERAND, WOP_RECT = 11, 14
WOP_OPCODE_MASK = 0x1F


def fail(message):
    print(f"eco_route: {message}")
    sys.exit(1)


flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
flow_build = os.environ.get("KPD_BUILD", "build/flow")
db_dir = os.path.join(flow_build, "db")
report_dir = os.path.join(flow_build, "report")

nets_file = os.path.join(report_dir, "hold_eco_nets.txt")
def_file = os.path.join(report_dir, "hold_eco_placed.def")
guide_file = os.path.join(report_dir, "hold_eco.guide")
placed_db = os.path.join(db_dir, "5_5_hold_placed.odb")
input_db = os.path.join(db_dir, "5_4_eco.odb")
routed_db = os.path.join(db_dir, "5_5_hold_routed.odb")
changed_guides = os.path.join(report_dir, "hold_eco_changed.guide")
drc_report = os.path.join(report_dir, "hold_eco_drc.rpt")
route_report = os.path.join(report_dir, "hold_eco_route.txt")

for path in (nets_file, def_file, guide_file, placed_db, input_db):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")

with open(nets_file) as handle:
    changed = [line.strip() for line in handle if line.strip()]
if not changed:
    fail(f"{nets_file} names no net")
changed_set = set(changed)

start = time.time()
tech = Tech()
tech.readLef(os.path.join(lef_dir, "asap7_tech_1x_201209.lef"))
for vt in ("L", "R", "SL"):
    tech.readLef(os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
tech.readLef(os.path.join(lef_dir, "fakeram7_256x256.lef"))
design = Design(tech)
design.readDef(def_file)
block = design.getBlock()
db_tech = block.getDb().getTech()
layers_by_id = {layer.getId(): layer for layer in db_tech.getLayers()}


def raw_ops(wire):
    return [(wire.getOpcode(i), wire.getData(i)) for i in range(wire.length())]


def patch_rects(wire):
    """The wire's RECT patches as (layer, x1, y1, x2, y2), read from its opcodes.

    The path iterator of this OpenDB skips RECT opcodes, and the decoder's getRect has no Python
    binding, so the opcodes are read directly. A RECT holds its offsets from the last point of its
    path, on the path's layer. Any opcode that would move that point other than X and Y stops the
    session rather than giving a wrong shape.
    """
    rects = []
    ops = raw_ops(wire)
    layer = None
    x = y = None
    i = 0
    while i < len(ops):
        opcode, data = ops[i]
        kind = opcode & WOP_OPCODE_MASK
        if kind == WOP_PATH:
            layer = layers_by_id.get(data)
            if layer is None:
                fail(f"{wire.getNet().getName()}: path on unknown layer id {data}")
            x = y = None
        elif kind == WOP_X:
            x = data
        elif kind == WOP_Y:
            y = data
        elif kind in (WOP_SHORT, WOP_JUNCTION, WOP_COLINEAR):
            fail(f"{wire.getNet().getName()}: opcode {kind} is not handled")
        elif kind == WOP_RECT:
            if i + 3 >= len(ops) or any(ops[i + k][0] & WOP_OPCODE_MASK != WOP_OPERAND for k in (1, 2, 3)):
                fail(f"{wire.getNet().getName()}: RECT without its three operands")
            if x is None or y is None:
                fail(f"{wire.getNet().getName()}: RECT before a point")
            dx1, dy1, dx2, dy2 = data, ops[i + 1][1], ops[i + 2][1], ops[i + 3][1]
            rects.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
            i += 3
        i += 1
    return rects


def add_box(swire, layer, x1, y1, x2, y2):
    """A special box that the router reads back as the same rectangle.

    The router turns a special box into a centre line and a width, so the width must be the even
    side: a box with two odd sides would be read a unit off, and stops the session.
    """
    dx, dy = x2 - x1, y2 - y1
    if dx <= 0 or dy <= 0:
        fail(f"{swire.getNet().getName()}: empty box on {layer.getName()}")
    if dy % 2 == 0 and (dy <= dx or dx % 2 == 1):
        direction = odb.dbSBox.HORIZONTAL
    elif dx % 2 == 0:
        direction = odb.dbSBox.VERTICAL
    else:
        fail(f"{swire.getNet().getName()}: box {x1} {y1} {x2} {y2} on {layer.getName()} has two odd sides")
    odb.dbSBox_create(swire, layer, x1, y1, x2, y2, "STRIPE", direction)


# HOLD EVERY OTHER NET
held = 0
segments = vias = patches = 0
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    name = net.getName()
    wire = net.getWire()
    if name in changed_set:
        if wire is not None:
            fail(f"{name} is listed for routing but still has a wire")
        continue
    if wire is None:
        if len(net.getITerms()) + len(net.getBTerms()) >= 2:
            fail(f"{name} has no wire and is not listed for routing")
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    path_itr = odb.dbWirePathItr()
    path_itr.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    fail(f"{name}: a block via, which this session does not hold")
                point = path_shape.point
                box = odb.dbSBox_create(swire, via, point.getX(), point.getY(), "STRIPE")
                if (box.xMin(), box.yMin(), box.xMax(), box.yMax()) != (
                        shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
                    fail(f"{name}: via {via.getName()} at {point.getX()} {point.getY()} lands elsewhere")
                vias += 1
            else:
                add_box(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                segments += 1
    for layer, x1, y1, x2, y2 in patch_rects(wire):
        add_box(swire, layer, x1, y1, x2, y2)
        patches += 1
    net.setSpecial()
    held += 1
print(f"eco_route: {held} nets held as special wires ({segments} segments, {vias} vias, {patches} patches), "
      f"{len(changed)} nets to route, {time.time() - start:.0f} s")

# GUIDES OF THE NETS TO ROUTE
# The guides come from the incremental global route of the first session, which saw every net.
kept_guides = set()
with open(guide_file) as source, open(changed_guides, "w") as target:
    lines = source.read().split("\n")
    i = 0
    while i < len(lines):
        name = lines[i].strip()
        if not name:
            i += 1
            continue
        if i + 1 >= len(lines) or lines[i + 1].strip() != "(":
            fail(f"{guide_file}: line {i + 1} does not open a net's guides")
        end = i + 2
        while end < len(lines) and lines[end].strip() != ")":
            end += 1
        if end >= len(lines):
            fail(f"{guide_file}: the guides of {name} do not close")
        if name in changed_set:
            target.write("\n".join(lines[i:end + 1]) + "\n")
            kept_guides.add(name)
        i = end + 1
missing = changed_set - kept_guides
if missing:
    fail(f"no guides for {len(missing)} nets to route, such as {sorted(missing)[0]}")

route_start = time.time()
design.evalTclString(f"read_guides {changed_guides}")
design.evalTclString("set_routing_layers -signal M2-M7 -clock M4-M7")
design.evalTclString(f"detailed_route -output_drc {drc_report} -verbose 1")
route_seconds = time.time() - route_start

with open(drc_report) as handle:
    violations = sum(1 for line in handle if line.strip().startswith("violation type:"))
unrouted = [name for name in changed if block.findNet(name).getWire() is None]
if unrouted:
    fail(f"{len(unrouted)} nets are still unrouted, such as {unrouted[0]}")
for name in changed:
    if any(opcode & WOP_OPCODE_MASK == WOP_VIA for opcode, _ in raw_ops(block.findNet(name).getWire())):
        fail(f"{name} has a block via, which the copy below does not carry")

# COPY THE NEW WIRES INTO THE PLACED DATABASE
placed = odb.dbDatabase.create()
odb.read_db(placed, placed_db)
placed_block = placed.getChip().getBlock()
placed_tech = placed.getTech()
for layer in placed_tech.getLayers():
    if layers_by_id.get(layer.getId()) is None or layers_by_id[layer.getId()].getName() != layer.getName():
        fail(f"layer {layer.getName()} has another id in the placed database")
route_vias = {via.getId(): via.getName() for via in db_tech.getVias()}
for via in placed_tech.getVias():
    if route_vias.get(via.getId()) != via.getName():
        fail(f"via {via.getName()} has another id in the placed database")
for name in changed:
    net = placed_block.findNet(name)
    if net is None:
        fail(f"{name} is not in the placed database")
    if net.getWire() is not None:
        fail(f"{name} has a wire in the placed database")
    wire = odb.dbWire_create(net)
    wire.append(block.findNet(name).getWire())
    if raw_ops(wire) != raw_ops(block.findNet(name).getWire()):
        fail(f"{name}: the copied wire differs from the routed one")

# EVERY HELD NET AS IT WAS
# Compared with the stage's input, opcode by opcode.
before = odb.dbDatabase.create()
odb.read_db(before, input_db)
before_block = before.getChip().getBlock()
same = differ = 0
for net in placed_block.getNets():
    if net.isSpecial() or net.getName() in changed_set or net.getWire() is None:
        continue
    old = before_block.findNet(net.getName())
    if old is not None and old.getWire() is not None and raw_ops(old.getWire()) == raw_ops(net.getWire()):
        same += 1
    else:
        differ += 1
        print(f"eco_route: {net.getName()} differs from 5_4_eco.odb")
if differ:
    fail(f"{differ} held nets differ from the stage's input")

odb.write_db(placed, routed_db)
with open(route_report, "w") as handle:
    handle.write(f"nets_routed {len(changed)}\n")
    handle.write(f"nets_held {held}\n")
    handle.write(f"held_segments {segments}\n")
    handle.write(f"held_vias {vias}\n")
    handle.write(f"held_patches {patches}\n")
    handle.write(f"route_seconds {route_seconds:.0f}\n")
    handle.write(f"drc_violations {violations}\n")
    handle.write(f"held_nets_unchanged {same}\n")
    handle.write(f"held_nets_changed {differ}\n")
print(f"eco_route: {len(changed)} nets routed in {route_seconds:.0f} s with {violations} violations; "
      f"{same} held nets unchanged against 5_4_eco.odb")
if violations:
    fail(f"{violations} violations after routing")
