import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
PORT_DECLARATION = re.compile(r"\b(input|output|inout)\s+(?:(?:wire|reg|logic)\s+)?(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)")
SIMPLE_ASSIGN = re.compile(r"assign\s+(\S+)\s*=\s*(~?)\s*([A-Za-z_]\w*|\d+'h[01])\s*;")


@dataclass
class Cell:
    name: str
    inputs: set
    outputs: set
    repeater_parity: int = None  # 0 buffer, 1 inverter, None neither

    @property
    def is_scan_flop(self):
        return "SI" in self.inputs and bool(self.outputs & {"Q", "QN"})

    @property
    def is_clock_gate(self):
        return "CLK" in self.inputs and "GCLK" in self.outputs


@dataclass
class Instance:
    name: str
    cell: str
    cell_span: tuple
    pins: dict = field(default_factory=dict)  # pin: (nets, (start, end) of the expression)

    def net(self, pin):
        nets = self.pins.get(pin, ((), None))[0]
        return nets[0] if len(nets) == 1 else None


@dataclass
class Netlist:
    text: str
    top: str
    inputs: list
    outputs: list
    instances: dict
    assigns: list  # (target, source)


@dataclass
class Chain:
    index: int
    flops: list = field(default_factory=list)
    inversions: int = 0
    clocks: set = field(default_factory=set)
    error: str = None


def read_cells(paths):
    """Pin directions, and the repeaters among one-input cells, from the simulation models."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(#;](.*?)\bendmodule\b", text, re.S):
            name, body = match.groups()
            inputs, outputs = set(), set()
            for direction, port in PORT_DECLARATION.findall(body):
                (inputs if direction == "input" else outputs).add(port)
            cell = Cell(name, inputs, outputs)
            if len(inputs) == 1 and len(outputs) == 1:
                drivers = {target: (source, len(invert)) for target, invert, source in SIMPLE_ASSIGN.findall(body)}
                node, parity = next(iter(outputs)), 0
                while node in drivers and node not in inputs:
                    node, inverted = drivers[node]
                    parity ^= inverted
                if node in inputs:
                    cell.repeater_parity = parity
            cells[name] = cell
    return cells


def _expression(tokens, position):
    """Bit nets of one connection, and the position after it."""
    token = tokens[position][0]
    if token == "{":
        nets = []
        position += 1
        while tokens[position][0] != "}":
            if tokens[position][0] == ",":
                position += 1
                continue
            bits, position = _expression(tokens, position)
            nets += bits
        return nets, position + 1
    if token == ")":
        return [], position
    name = token
    position += 1
    if tokens[position][0] == "[":
        select = []
        position += 1
        while tokens[position][0] != "]":
            select.append(tokens[position][0])
            position += 1
        name += "[" + "".join(select) + "]"
        position += 1
    return [name], position


def _port_names(tokens, position, end):
    """Names declared by one input or output statement, bit by bit."""
    width = None
    names = []
    while position < end:
        token = tokens[position][0]
        if token == "[":
            high, low = int(tokens[position + 1][0]), int(tokens[position + 3][0])
            width = range(min(high, low), max(high, low) + 1)
            position += 5
            continue
        if token not in (",", "wire", "reg"):
            names += [f"{token}[{bit}]" for bit in width] if width else [token]
        position += 1
    return names


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", lambda match: " " * len(match.group()), text, flags=re.S)
    text = re.sub(r"//[^\n]*", lambda match: " " * len(match.group()), text)
    tokens = [(match.group(), match.start()) for match in TOKEN.finditer(text)]

    top = None
    inputs, outputs, assigns = [], [], []
    instances = {}
    position = 0
    while position < len(tokens):
        token = tokens[position][0]
        if token == "endmodule":
            position += 1
            continue
        end = position
        while tokens[end][0] != ";":
            end += 1
        if token == "module":
            if top is not None:
                raise ValueError(f"{path}: more than one module")
            top = tokens[position + 1][0]
        elif token in ("input", "output"):
            (inputs if token == "input" else outputs).extend(_port_names(tokens, position + 1, end))
        elif token == "assign":
            target, after = _expression(tokens, position + 1)
            source, _ = _expression(tokens, after + 1)
            assigns += zip(target, source)
        elif token != "wire":
            start = tokens[position][1]
            instance = Instance(tokens[position + 1][0], token, (start, start + len(token)))
            cursor = position + 3
            while cursor < end and tokens[cursor][0] == ".":
                pin = tokens[cursor + 1][0]
                start = tokens[cursor + 3][1]
                nets, cursor = _expression(tokens, cursor + 3)
                instance.pins[pin] = (nets, (start, tokens[cursor][1]))
                cursor += 1
                if tokens[cursor][0] == ",":
                    cursor += 1
            instances[instance.name] = instance
        position = end + 1
    if top is None:
        raise ValueError(f"{path}: no module")
    return Netlist(text, top, inputs, outputs, instances, assigns)


class Tracer:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.missing = sorted({instance.cell for instance in netlist.instances.values() if instance.cell not in cells})
        self.loads = {}
        self.drivers = {}
        for instance in netlist.instances.values():
            cell = cells.get(instance.cell)
            if cell is None:
                continue
            for pin, (nets, _) in instance.pins.items():
                for net in nets:
                    if pin in cell.inputs:
                        self.loads.setdefault(net, []).append((instance, pin))
                    elif pin in cell.outputs:
                        self.drivers[net] = (instance, pin)
        self.aliases = {}
        for target, source in netlist.assigns:
            self.aliases.setdefault(source, []).append(target)
            self.drivers[target] = (None, source)
        self.scan_flops = [instance for instance in netlist.instances.values()
                           if instance.cell in cells and cells[instance.cell].is_scan_flop]

    def reach(self, net):
        """Scan inputs and scan outputs that the net reaches through repeaters, with the inverters passed."""
        targets, waiting, seen = [], [(net, 0)], set()
        outputs = {port for port in self.netlist.outputs if port.startswith("scan_out[")}
        while waiting:
            current, inverters = waiting.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in outputs:
                targets.append((current, inverters))
            waiting += [(alias, inverters) for alias in self.aliases.get(current, [])]
            for instance, pin in self.loads.get(current, []):
                cell = self.cells[instance.cell]
                if cell.is_scan_flop and pin == "SI":
                    targets.append((instance, inverters))
                elif cell.repeater_parity is not None:
                    output = instance.net(next(iter(cell.outputs)))
                    if output is not None:
                        waiting.append((output, inverters + cell.repeater_parity))
        return targets

    def clock(self, net):
        """The input port behind a clock net, through repeaters and clock gates."""
        for _ in range(256):
            if net in self.netlist.inputs:
                return net
            instance, pin = self.drivers.get(net, (None, None))
            if instance is None:
                if pin is None:
                    return None
                net = pin
                continue
            cell = self.cells[instance.cell]
            if cell.repeater_parity is not None:
                net = instance.net(next(iter(cell.inputs)))
            elif cell.is_clock_gate:
                net = instance.net("CLK")
            else:
                return None
        return None

    def trace(self, index):
        chain = Chain(index)
        net = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        if net not in self.netlist.inputs or end not in self.netlist.outputs:
            chain.error = f"no port {net} or {end}"
            return chain
        members = set()
        while True:
            targets = self.reach(net)
            flops = [target for target in targets if isinstance(target[0], Instance)]
            ports = [target for target in targets if not isinstance(target[0], Instance)]
            if [port for port, _ in ports] == [end] and not flops:
                chain.inversions += ports[0][1]
                return chain
            reached = [target.name for target, _ in flops] + [port for port, _ in ports]
            if not reached:
                chain.error = f"open after {len(chain.flops)} flops, at net {net}"
                return chain
            if len(reached) > 1 or ports:
                chain.error = f"after {len(chain.flops)} flops net {net} reaches {', '.join(reached[:4])}"
                return chain
            flop, inverters = flops[0]
            if flop.name in members:
                chain.error = f"after {len(chain.flops)} flops the chain meets {flop.name} again"
                return chain
            members.add(flop.name)
            chain.flops.append(flop)
            chain.clocks.add(self.clock(flop.net("CLK")))
            output = "QN" if "QN" in self.cells[flop.cell].outputs else "Q"
            chain.inversions += inverters + (output == "QN")
            net = flop.net(output)
            if net is None:
                chain.error = f"{flop.name} has no {output} net"
                return chain
