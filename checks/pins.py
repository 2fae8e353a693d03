import sys

from database import finish, microns, open_block, plain_name

SIDES = {"mf_": "north", "gram_": "north", "out_": "south", "ahb_": "south", "scan_": "south",
         "pt_in_": "west", "pt_out_": "east"}
BUS_WIDTH = 513
LAYERS = ("M4", "M6")
TWO_TRACKS = {"M4": 2 * 0.048, "M6": 2 * 0.064}
STRAP_SETBACK_UM = 3.0

block = open_block(sys.argv[1])
die = block.getDieArea()
core = block.getCoreArea()
failures = []


def pin_of(name):
    term = block.findBTerm(name)
    if term is None:
        failures.append(f"no port {name}")
        return None
    boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
    if len(boxes) != 1:
        failures.append(f"{name} has {len(boxes)} pin shapes, not one")
        return None
    return boxes[0]


def side_of(box):
    touching = {"north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin(),
                "west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax()}
    sides = [side for side, touches in touching.items() if touches]
    return sides[0] if len(sides) == 1 else None


# SIDES
counts = {}
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    name = plain_name(term.getName())
    box = pin_of(name)
    if box is None:
        continue
    side = side_of(box)
    if side is None:
        failures.append(f"{name} is not on one edge of the die")
    for prefix, wanted in SIDES.items():
        if name.startswith(prefix):
            counts[prefix] = counts.get(prefix, 0) + 1
            if side != wanted:
                failures.append(f"{name} is on the {side} edge, not {wanted}")
    if name.startswith("out_") and (box.xMin() + box.xMax()) / 2 <= (core.xMin() + core.xMax()) / 2:
        failures.append(f"{name} lies west of the centre, outside the south-east range")

# PASS-THROUGH ORDER
heights = {}
for index in range(BUS_WIDTH):
    suffix = "valid" if index == BUS_WIDTH - 1 else f"data[{index}]"
    boxes = [pin_of(f"pt_{way}_{suffix}") for way in ("in", "out")]
    if None in boxes:
        continue
    layers = {box.getTechLayer().getName() for box in boxes}
    wanted = LAYERS[index % 2]
    if layers != {wanted}:
        failures.append(f"bit {index} of the pass-through is on {sorted(layers)}, not {wanted}")
    centres = {(box.yMin() + box.yMax()) // 2 for box in boxes}
    if len(centres) != 1:
        failures.append(f"bit {index} of the pass-through sits at different heights: {sorted(microns(block, y) for y in centres)} um")
    heights[index] = (wanted, min(centres))
for index in range(BUS_WIDTH - 2):
    if index in heights and index + 2 in heights:
        layer, height = heights[index]
        gap = microns(block, abs(height - heights[index + 2][1]))
        if gap < TWO_TRACKS[layer] - 1e-6:
            failures.append(f"bits {index} and {index + 2} on {layer} are {gap:.3f} um apart, under two tracks")
if heights:
    ordered = [heights[index][1] for index in sorted(heights)]
    if ordered != sorted(ordered, reverse=True):
        failures.append("the pass-through bits do not run in one order down the edge")

# NO STRAP ACROSS THE BAND
# In the band's rows, M4 and M6 supply straps must stop short of both edges, so that every
# pass-through pin has its tracks and room to leave them.
if heights:
    low = min(height for _, height in heights.values())
    high = max(height for _, height in heights.values())
    reach = round(STRAP_SETBACK_UM * block.getDbUnitsPerMicron())
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia() or box.getTechLayer().getName() not in LAYERS:
                    continue
                if box.yMin() <= high and box.yMax() >= low and (box.xMin() < core.xMin() + reach or box.xMax() > core.xMax() - reach):
                    failures.append(f"{net.getName()} strap on {box.getTechLayer().getName()} at y {microns(block, box.yMin()):.3f} um "
                                    f"reaches within {STRAP_SETBACK_UM:g} um of an edge in the pass-through band")

passes = [f"{count} {prefix}* pins on the {SIDES[prefix]} edge" for prefix, count in sorted(counts.items())]
if heights:
    passes.append(f"pass-through: {len(heights)} bits, M4 and M6 alternately, from {microns(block, max(h for _, h in heights.values())):.2f} "
                  f"down to {microns(block, min(h for _, h in heights.values())):.2f} um on both edges")
finish("pins", failures, passes)
