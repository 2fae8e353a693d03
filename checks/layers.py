import pathlib
import re
import sys

from database import finish, open_block, plain_name

TOP_SIGNAL_LAYER = "M7"

block = open_block(sys.argv[1])
tech = block.getDataBase().getTech()
levels = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getRoutingLevel() > 0}
top = levels[TOP_SIGNAL_LAYER]
failures = []

# FLOW SETTINGS
settings = 0
for script in sorted(pathlib.Path("flow").glob("*.tcl")):
    for number, line in enumerate(script.read_text().splitlines(), 1):
        if not line.strip().startswith("set_routing_layers"):
            continue
        settings += 1
        ranges = re.findall(r"-(signal|clock)\s+(\w+)-(\w+)", line)
        if not ranges:
            failures.append(f"{script}:{number} sets routing layers without a -signal or -clock range")
        for kind, low, high in ranges:
            if levels.get(high, top + 1) > top:
                failures.append(f"{script}:{number} lets {kind} nets route up to {high}, above {TOP_SIGNAL_LAYER}")
if settings == 0:
    failures.append("no flow script sets the routing layers")

# DATABASE
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for box in pin.getBoxes():
            if levels.get(box.getTechLayer().getName(), top + 1) > top:
                failures.append(f"port {plain_name(term.getName())} has a pin on {box.getTechLayer().getName()}")

finish("layers", failures, [f"{settings} routing-layer settings in flow/ and every signal port on M1 to {TOP_SIGNAL_LAYER}"])
