import argparse
import re
import sys
from collections import defaultdict

from database import finish, open_block, plain_name

# The tree stage splits each RTL clock gate into copies named GATE_rN by region. Each copy must
# take the same enable, test enable and clock as the gate it was split from: through buffers and
# pairs of inverters back to one driver or port. A gate behind another gate may take its clock
# from another copy of that gate, so a source that is a copy counts as the gate it was split from.
PASSING = ("BUF", "HB")
INVERTING = ("INV", "CKINV")

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--break-copy", help="reconnect this gate's ENA to another gate's enable first (test of the check)")
arguments = parser.parse_args()

block = open_block(arguments.database)


def source(iterm):
    """The first driver behind buffers and inverters, with the number of inversions."""
    inversions = 0
    net = iterm.getNet()
    for _ in range(200):
        if net is None:
            return ("unconnected", inversions)
        driver = None
        for candidate in net.getITerms():
            if candidate.isOutputSignal():
                driver = candidate
        if driver is None:
            ports = [bterm.getName() for bterm in net.getBTerms()]
            return (f"port {ports[0]}" if ports else f"undriven {net.getName()}", inversions)
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith(PASSING) or master.startswith(INVERTING):
            if master.startswith(INVERTING):
                inversions += 1
            net = inst.findITerm("A").getNet()
            continue
        name = re.sub(r"_r\d+$", "", plain_name(inst.getName())) if master.startswith("ICG") else plain_name(inst.getName())
        return (f"{name}/{driver.getMTerm().getName()}", inversions)
    return ("chain of more than 200 buffers", inversions)


gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
groups = defaultdict(list)
for inst in gates:
    groups[re.sub(r"_r\d+$", "", inst.getName())].append(inst)

if arguments.break_copy:
    broken = block.findInst(arguments.break_copy)
    if broken is None or not broken.getMaster().getName().startswith("ICG"):
        print(f"gate_copies: no clock gate {arguments.break_copy}")
        sys.exit(2)
    own = broken.findITerm("ENA").getNet()
    other = next(inst.findITerm("ENA").getNet() for inst in gates
                 if inst.findITerm("ENA").getNet() is not None and source(inst.findITerm("ENA"))[0] != source(broken.findITerm("ENA"))[0])
    broken.findITerm("ENA").disconnect()
    broken.findITerm("ENA").connect(other)
    print(f"gate_copies: test: {plain_name(broken.getName())}/ENA moved from {own.getName()} to {other.getName()}")

failures = []
copies = 0
for base, members in sorted(groups.items()):
    reference = next((inst for inst in members if inst.getName() == base), members[0])
    expected = {pin: source(reference.findITerm(pin)) for pin in ("ENA", "SE", "CLK")}
    for inst in members:
        if inst is reference:
            continue
        copies += 1
        for pin, wanted in expected.items():
            found = source(inst.findITerm(pin))
            if found[0] != wanted[0] or found[1] % 2 != wanted[1] % 2:
                failures.append(f"{plain_name(inst.getName())}/{pin} comes from {found[0]} ({found[1]} inversions), "
                                f"{plain_name(reference.getName())}/{pin} from {wanted[0]} ({wanted[1]} inversions)")
finish("gate_copies", failures, [f"{len(gates)} clock gates, {len(groups)} from the RTL, {copies} copies"])
