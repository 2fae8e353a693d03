import sys

from database import finish, microns, open_block, plain_name

PIN_CHANNEL_UM = 10.0
EDGE_GAP_UM = 14.0
EAST_GAP_UM = 20.0
NORTH_CHANNEL_UM = 40.0
PIN_EDGE = {"R0": "west", "MX": "west", "MY": "east", "R180": "east"}
PAIRS = [("u_store.u_gram0.u_macro", "u_store.u_inv0.u_macro"), ("u_store.u_gram1.u_macro", "u_store.u_inv1.u_macro")]

block = open_block(sys.argv[1])
core = block.getCoreArea()
macros = {plain_name(inst.getName()): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
boxes = {name: inst.getBBox() for name, inst in macros.items()}
failures = []


def um(value):
    return microns(block, value)


def overlaps(left, low, right, high, box):
    return left < box.xMax() and right > box.xMin() and low < box.yMax() and high > box.yMin()


for name, inst in sorted(macros.items()):
    box = boxes[name]
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        failures.append(f"{name} is {inst.getPlacementStatus()}, not fixed")
    if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMin() < core.yMin() or box.yMax() > core.yMax():
        failures.append(f"{name} is not inside the core")
    for other, other_box in boxes.items():
        if other < name and overlaps(box.xMin(), box.yMin(), box.xMax(), box.yMax(), other_box):
            failures.append(f"{name} overlaps {other}")

    # KEEP-OUTS
    gaps = {"west": box.xMin() - core.xMin(), "east": core.xMax() - box.xMax(),
            "south": box.yMin() - core.yMin(), "north": core.yMax() - box.yMax()}
    for edge, gap in gaps.items():
        if 0 < gap < EDGE_GAP_UM * block.getDbUnitsPerMicron():
            failures.append(f"{name} is {um(gap):.2f} um from the {edge} core edge: flush or {EDGE_GAP_UM:g} um or more")
    if gaps["east"] < EAST_GAP_UM * block.getDbUnitsPerMicron():
        failures.append(f"{name} is {um(gaps['east']):.2f} um from the east edge, under {EAST_GAP_UM:g} um")

    # PINS FACE A CHANNEL
    orientation = inst.getOrient()
    if orientation not in PIN_EDGE:
        failures.append(f"{name} is turned {orientation}: its pins face neither west nor east")
        continue
    reach = round(PIN_CHANNEL_UM * block.getDbUnitsPerMicron())
    if PIN_EDGE[orientation] == "west":
        channel = (box.xMin() - reach, box.yMin(), box.xMin(), box.yMax())
    else:
        channel = (box.xMax(), box.yMin(), box.xMax() + reach, box.yMax())
    if channel[0] < core.xMin() or channel[2] > core.xMax():
        failures.append(f"{name} has its pins toward the {PIN_EDGE[orientation]} core edge")
    for other, other_box in boxes.items():
        if other != name and overlaps(*channel, other_box):
            failures.append(f"{name}: {other} lies in the {PIN_CHANNEL_UM:g} um channel that its pins face")

# MATRIX PAIRS
for gram, inverse in PAIRS:
    if gram in macros and inverse in macros:
        faces = (PIN_EDGE.get(macros[gram].getOrient()), PIN_EDGE.get(macros[inverse].getOrient()))
        if faces != ("east", "west") or boxes[gram].xMax() >= boxes[inverse].xMin():
            failures.append(f"{gram} and {inverse} do not face each other across their channel")
    else:
        failures.append(f"{gram} or {inverse} is missing")

north_channel = core.yMax() - max((box.yMax() for box in boxes.values()), default=core.yMin())
if north_channel < NORTH_CHANNEL_UM * block.getDbUnitsPerMicron():
    failures.append(f"the north channel is {um(north_channel):.2f} um, under {NORTH_CHANNEL_UM:g}")
passes = [f"{len(macros)} macros fixed, pins facing channels of {PIN_CHANNEL_UM:g} um or more",
          f"north channel {um(north_channel):.2f} um"]
finish("macros", failures, passes)
