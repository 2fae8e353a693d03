import sys

from database import finish, open_block, plain_name

SLVT_LIMIT_PCT = 35.0
# Clock gates stay LVT. Flops are LVT but for those at either end of a critical setup path,
# which the setup stage by flavour may change to SLVT (flow/setup_swap.tcl); they are counted.
LVT_ONLY = ("ICG",)
FLOPS = ("DFF", "SDF")

block = open_block(sys.argv[1])
cells = 0
slvt = 0
slvt_flops = 0
failures = []
for inst in block.getInsts():
    name = inst.getMaster().getName()
    # Macros, taps and fillers are not logic: on a filled database the fillers alone are about
    # seven in eight of the instances, and would hide the share.
    if inst.getMaster().isBlock() or name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    cells += 1
    if name.endswith("_SL"):
        slvt += 1
        if name.startswith(LVT_ONLY):
            failures.append(f"{plain_name(inst.getName())} is {name}: clock gates stay LVT")
        if name.startswith(FLOPS):
            slvt_flops += 1
share = 100.0 * slvt / max(cells, 1)
if share > SLVT_LIMIT_PCT:
    failures.append(f"SLVT is {share:.1f}% of the cells, above {SLVT_LIMIT_PCT:g}%")
finish("vt_mix", failures, [f"{slvt} SLVT of {cells} cells, {share:.1f}%, {slvt_flops} of them flops"])
