import pathlib
import sys

from database import finish, open_block, plain_name

CHAINS = {index: "core_clk" if index < 7 else "hclk" for index in range(8)}
PASS_THROUGH = ("BUF", "INV", "HB")

block = open_block(sys.argv[1])
first_stages = set(pathlib.Path(sys.argv[2]).read_text().split()) if len(sys.argv) > 2 else set()
failures = []


def is_repeater(inst):
    return inst.getMaster().getName().startswith(PASS_THROUGH)


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def source_port(net, through_gates=False):
    """The port that drives the net, through buffers, and through clock gates when asked."""
    for _ in range(64):
        ports = [term for term in net.getBTerms() if term.getIoType() == "INPUT"]
        if ports:
            return plain_name(ports[0].getName())
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        name = inst.getMaster().getName()
        pin = "CLK" if through_gates and name.startswith("ICG") else "A" if is_repeater(inst) else None
        if pin is None:
            return None
        net = inst.findITerm(pin).getNet()
        if net is None:
            return None
    return None


def reached(net):
    """Scan inputs and output ports that the net reaches through buffers."""
    inputs, ports, waiting, seen = [], [], [net], set()
    while waiting:
        current = waiting.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        ports += [plain_name(term.getName()) for term in current.getBTerms() if term.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI" and inst.getMaster().getName().startswith("SDF"):
                inputs.append(inst)
            elif iterm.isInputSignal() and is_repeater(inst) and inst.getMaster().getName().startswith(("BUF", "HB")):
                output = [other for other in inst.getITerms() if other.isOutputSignal()]
                if output and output[0].getNet() is not None:
                    waiting.append(output[0].getNet())
    return inputs, ports


scan_flops = {inst.getId(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if name.startswith("DFFHQN") and plain_name(inst.getName()).split("$")[0] not in first_stages:
        failures.append(f"{plain_name(inst.getName())} is a plain flop but no synchronizer first stage")
for inst in scan_flops.values():
    enable = inst.findITerm("SE").getNet()
    if enable is None or source_port(enable) != "scan_en":
        failures.append(f"{plain_name(inst.getName())}: SE is not on scan_en")

# CHAINS
visited = {}
lengths = {}
for index, clock in CHAINS.items():
    port = block.findBTerm(f"scan_in[{index}]")
    net = port.getNet() if port is not None else None
    length = 0
    while net is not None:
        inputs, ports = reached(net)
        if f"scan_out[{index}]" in ports and not inputs:
            break
        if len(inputs) != 1:
            failures.append(f"chain {index} after {length} flops reaches {len(inputs)} scan inputs and ports {ports}")
            break
        inst = inputs[0]
        if inst.getId() in visited:
            failures.append(f"chain {index} meets {plain_name(inst.getName())} again, of chain {visited[inst.getId()]}")
            break
        visited[inst.getId()] = index
        length += 1
        domain = source_port(inst.findITerm("CLK").getNet(), through_gates=True)
        if domain != clock:
            failures.append(f"chain {index} holds {plain_name(inst.getName())} of {domain}, not {clock}")
        net = inst.findITerm("QN").getNet()
    else:
        failures.append(f"chain {index} has no scan input or ends open")
    lengths[index] = length

missing = [plain_name(inst.getName()) for key, inst in scan_flops.items() if key not in visited]
if missing:
    failures.append(f"{len(missing)} scan flops are in no chain, such as {missing[:3]}")
passes = [f"{len(scan_flops)} scan flops on scan_en, chains of " + ", ".join(f"{length}" for length in lengths.values())]
finish("scan", failures, passes)
