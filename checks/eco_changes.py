import argparse
import re

from database import finish, microns, open_block, plain_name

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("eco")
parser.add_argument("--limit-pct", type=float, default=4.0)
arguments = parser.parse_args()

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
PASS_THROUGH = ("u_pt_a.", "u_pt_b.")
CLOCK_PORTS = ("core_clk", "hclk")
LAYERS = ("M4", "M6")
TWO_TRACKS = {"M4": 2 * 0.048, "M6": 2 * 0.064}

base = open_block(arguments.base)
eco = open_block(arguments.eco)
failures = []
passes = []


def cells(block):
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or PHYSICAL.match(master.getName()):
            continue
        found[plain_name(inst.getName())] = inst
    return found


def place(inst):
    return (*inst.getLocation(), inst.getOrient())


# STANDARD-CELL CHANGES
before = cells(base)
after = cells(eco)
added = sorted(set(after) - set(before))
removed = sorted(set(before) - set(after))
resized = []
moved = []
for name in sorted(set(before) & set(after)):
    if before[name].getMaster().getName() != after[name].getMaster().getName():
        resized.append(name)
    elif place(before[name]) != place(after[name]):
        moved.append(name)
changed = len(added) + len(removed) + len(resized) + len(moved)
share = 100.0 * changed / len(before) if before else 100.0
line = (f"{changed} of {len(before)} standard cells changed ({share:.2f}%, limit {arguments.limit_pct:g}%): "
        f"{len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved")
if not before or share > arguments.limit_pct:
    failures.append(line)
else:
    passes.append(line)
for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
    if names:
        passes.append(f"{kind}, first of {len(names)}: {', '.join(names[:5])}")


# FROZEN CELLS
def same_cell(name, old, new, what):
    if new is None:
        failures.append(f"{what} {name} is missing")
    elif old.getMaster().getName() != new.getMaster().getName():
        failures.append(f"{what} {name} changed from {old.getMaster().getName()} to {new.getMaster().getName()}")
    elif place(old) != place(new):
        failures.append(f"{what} {name} moved from {[microns(base, v) for v in old.getLocation()]} "
                        f"to {[microns(eco, v) for v in new.getLocation()]} um")


macros = [inst for inst in base.getInsts() if inst.getMaster().isBlock()]
for inst in macros:
    name = plain_name(inst.getName())
    same_cell(name, inst, eco.findInst(inst.getName()), "macro")
passes.append(f"{len(macros)} macros checked in place")

stages = [name for name in before if name.startswith(PASS_THROUGH) and before[name].getMaster().isSequential()]
for name in stages:
    same_cell(name, before[name], after.get(name), "pass-through flop")
passes.append(f"{len(stages)} pass-through flops checked in place")


# The tree: every buffer, inverter and clock gate from a clock port down to the register pins.
def clock_tree(block):
    tree = {}
    nets = []
    for port in CLOCK_PORTS:
        term = block.findBTerm(port)
        if term is None or term.getNet() is None:
            failures.append(f"no clock port {port} in {block.getName()}")
            continue
        nets.append(term.getNet())
    seen = set()
    while nets:
        net = nets.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster()
            if not iterm.isInputSignal() or master.isBlock():
                continue
            if not re.match(r"^(BUF|INV|ICG|CKINV|HB)", master.getName()):
                continue
            tree[plain_name(inst.getName())] = inst
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    nets.append(output.getNet())
    return tree


tree = clock_tree(base)
for name, inst in tree.items():
    same_cell(name, inst, after.get(name), "clock tree cell")
for name in sorted(set(clock_tree(eco)) - set(tree)):
    failures.append(f"clock tree cell {name} is new")
if not tree:
    failures.append("no clock tree found in the base database")
passes.append(f"{len(tree)} clock tree cells checked in place")


# OUT PINS
def bit_order(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def pin_box(term):
    boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
    if len(boxes) != 1:
        failures.append(f"{plain_name(term.getName())} has {len(boxes)} pin shapes, not one")
        return None
    return boxes[0]


die = eco.getDieArea()
terms = {plain_name(term.getName()): term for term in eco.getBTerms()}
band = [pin_box(term) for name, term in terms.items() if name.startswith("pt_out_")]
band = [box for box in band if box is not None]
if not band:
    failures.append("no pass-through pins on the east edge")
band_bottom = min((box.yMin() for box in band), default=die.yMax())
outputs = sorted((name for name in terms if name.startswith("out_")), key=bit_order)
if len(outputs) != 164:
    failures.append(f"{len(outputs)} out_* ports, not 164")
pin_failures = []
heights = []
for name in outputs:
    box = pin_box(terms[name])
    if box is None:
        continue
    if box.xMax() != die.xMax() or box.xMin() <= die.xMin():
        pin_failures.append(f"{name} is not on the east edge")
    if box.yMax() >= band_bottom:
        pin_failures.append(f"{name} at y {microns(eco, box.yMin()):.3f} um is not below the pass-through band "
                            f"({microns(eco, band_bottom):.3f} um)")
    layer = box.getTechLayer().getName()
    if layer not in LAYERS:
        pin_failures.append(f"{name} is on {layer}, not M4 or M6")
    heights.append((name, layer, (box.yMin() + box.yMax()) // 2))
for (name, _, high), (next_name, _, low) in zip(heights, heights[1:]):
    if low >= high:
        pin_failures.append(f"{next_name} is not below {name}: out_* pins leave bit order")
for layer in LAYERS:
    row = [height for _, used, height in heights if used == layer]
    for high, low in zip(row, row[1:]):
        if microns(eco, high - low) < TWO_TRACKS[layer] - 1e-6:
            pin_failures.append(f"out_* pins on {layer} at {microns(eco, low):.3f} um are under two tracks apart")
if heights and not pin_failures:
    passes.append(f"{len(heights)} out_* pins on the east edge in bit order from {microns(eco, heights[0][2]):.2f} "
                  f"down to {microns(eco, heights[-1][2]):.2f} um, below the pass-through band at {microns(eco, band_bottom):.2f} um")
failures.extend(pin_failures)

finish("eco_changes", failures, passes)
