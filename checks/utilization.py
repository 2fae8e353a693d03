import sys

from database import finish, microns, open_block

TARGET_PCT = 50.0
TOLERANCE_PCT = 0.5

block = open_block(sys.argv[1])
scale = microns(block, 1) ** 2
cell_area = 0.0
macro_area = 0.0
flops = 0
scan_flops = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() * scale
    if master.isBlock():
        macro_area += area
    else:
        cell_area += area
    flops += master.getName().startswith(("DFF", "SDF"))
    scan_flops += master.getName().startswith("SDF")

core = block.getCoreArea()
core_area = core.dx() * core.dy() * scale
utilization = 100.0 * (cell_area + macro_area) / core_area
failures = []
if abs(utilization - TARGET_PCT) > TOLERANCE_PCT:
    failures.append(f"starting utilization {utilization:.2f}%, not {TARGET_PCT:g} +- {TOLERANCE_PCT:g}%")
if scan_flops == 0:
    failures.append("the netlist has no scan flops, so the area is not the scan netlist's")
width = microns(block, core.dx())
height = microns(block, core.dy())
if abs(width / height - 2.0) > 0.02:
    failures.append(f"core {width:.2f} x {height:.2f} um is not a 2:1 rectangle, long side west to east")
passes = [f"cells {cell_area:.1f} um2 ({scan_flops} of {flops} flops scanned), macros {macro_area:.1f} um2, "
          f"core {width:.2f} x {height:.2f} um, utilization {utilization:.2f}%"]
finish("utilization", failures, passes)
