"""Choose clock tree cells to change from LVT to SLVT (stage 5_5_trim, flow/vt_trim.tcl).

Inputs, written by flow/vt_trim.tcl from the routed database and its extraction:
  cells  tree cells: name, master, parent cell, candidate flag and the cell's own gain in ps at
         SS, FF and TT when it changes to SLVT (measured with every candidate swapped at once);
  sinks  every core_clk register and SRAM clock pin with its leaf cell, whether it is an SRAM,
         whether it is a port register, and its latency in ps at SS, FF and TT, as measured now;
  paths  setup paths at SS and hold paths at FF, SS and TT near their limits, by start and end
         instance, with their slack in ps as measured now; first-paths the same before any swap.

A swap makes every sink under the cell earlier by the cell's gain. A sink's change moves a
path's setup slack by (launch gain - capture gain) and its hold slack by the opposite; a port
counts with the change of the registers' mean, from which its budget is set.

The greedy step takes the port register furthest past the window (the specification's 45 ps
from the registers' mean, less a margin) at any corner and swaps the one unswapped ancestor of
its leaf that most reduces the total excess of all port registers, among those that keep every
listed path's hold slack at HOLD_MARGIN or above (or no worse, where it was below already) and
take no setup path below min(SETUP_FLOOR, its measured slack - SETUP_LOSS): a late port
register often captures failing paths too (u_gram_load's head registers on droute-13), and the
setup repair by flavour after the trim works on what they lose. A register that no ancestor can
help is left. A second step swaps ancestors of the launch registers of setup misses under the
same guards, where no port register leaves the window. A third takes the sinks latest past the
spread limit (the specification's skew less a margin, over every sink, at every corner) and swaps
the one ancestor of each that most reduces the spread, under the same guards and window, where
the swap makes no sink near the earliest one earlier.

Before choosing, a swap whose subtree launches a hold path that is now under HOLD_MARGIN but was
not before any swap (paths against first-paths) is undone and blocked: the gains are estimates.

Writes the swaps as 'cell<TAB>master' lines. With --report, prints the port window at each corner.
"""
import argparse
import sys
from collections import defaultdict

import numpy as np

CORNERS = ("slow", "fast", "typical")
WINDOW_PS = 45.0      # specification: port registers within 5% of the period of the mean
MARGIN_PS = 4.0       # kept in hand against the window
HOLD_MARGIN = 3.0     # hold slack kept on every listed path
SETUP_FLOOR = -10.0   # setup paths may go down to this, or lose SETUP_LOSS where they are below it;
SETUP_LOSS = 8.0      # the setup repair after the trim works on what they lose
TOLERANCE = 0.5      # ps a path may lose against its floor: the mean's own shift on port paths
SETUP_WINDOW_MARGIN = 2.0  # ps kept against the window by the setup step (estimates held within 2 ps)
SETUP_TARGET = 5.0    # ps of setup slack that the setup step works to on each path
SETUP_PATHS = 300     # setup misses whose launch branches are tried
SPREAD_PS = 80.0      # specification: skew within core_clk, over registers and SRAM clock pins
SPREAD_MARGIN_PS = 4.0


def read_table(path):
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        rows = []
        for number, line in enumerate(stream, 2):
            line = line.rstrip("\n")
            if not line:
                continue
            fields = line.split("\t")
            if len(fields) != len(header):
                sys.exit(f"vt_trim: {path}:{number}: {len(fields)} fields, expected {len(header)}")
            rows.append(dict(zip(header, fields)))
    return rows


class Tree:
    def __init__(self, cells_path, sinks_path):
        cells = read_table(cells_path)
        self.names = [row["cell"] for row in cells]
        self.index = {name: i for i, name in enumerate(self.names)}
        self.master = [row["master"] for row in cells]
        self.parent = [self.index.get(row["parent"], -1) for row in cells]
        self.candidate = np.array([row["candidate"] == "1" for row in cells])
        self.gain = np.array([[float(row[c]) for c in CORNERS] for row in cells])
        self.swapped = np.array([m.endswith("_ASAP7_75t_SL") for m in self.master])
        sinks = read_table(sinks_path)
        self.sink_inst = [row["inst"] for row in sinks]
        self.macro = np.array([row["macro"] == "1" for row in sinks])
        self.port = np.array([row["port"] == "1" for row in sinks]) & ~self.macro
        self.latency = np.array([[float(row[c]) for c in CORNERS] for row in sinks])
        self.measured = len(sinks)  # clock gates that end paths are added after these
        self.leaf = [self.index.get(row["leaf"], -1) for row in sinks]
        # A sink whose clock pin no tree cell drives keeps its latency.
        self.untreed = sum(1 for leaf in self.leaf if leaf < 0)
        # Sinks under each cell, through the ancestor chains of the leaves.
        self.ancestors = []
        under = defaultdict(list)
        chains = {}
        for s, leaf in enumerate(self.leaf):
            if leaf < 0:
                self.ancestors.append([])
                continue
            if leaf not in chains:
                chain = []
                cell = leaf
                while cell >= 0:
                    if cell in chain:
                        sys.exit(f"vt_trim: loop in the tree at {self.names[cell]}")
                    chain.append(cell)
                    cell = self.parent[cell]
                chains[leaf] = chain
            for cell in chains[leaf]:
                under[cell].append(s)
            self.ancestors.append(chains[leaf])
        self.under = {cell: np.array(sinks_) for cell, sinks_ in under.items()}
        self.registers = np.flatnonzero(~self.macro)
        self.ports = np.flatnonzero(self.port)
        self.inst_sink = {}
        for s, inst in enumerate(self.sink_inst):
            self.inst_sink.setdefault(inst, s)

    def sink_of(self, inst):
        """The sink index of a path's start or end instance; -1 for a port. A clock gate that
        ends a path (its enable) is added as a sink that takes the gains of the cells above it
        and counts in no mean."""
        if inst in self.inst_sink:
            return self.inst_sink[inst]
        if inst not in self.index:
            return -1
        s = len(self.sink_inst)
        self.sink_inst.append(inst)
        self.inst_sink[inst] = s
        self.latency = np.vstack([self.latency, np.zeros((1, len(CORNERS)))])
        self.macro = np.append(self.macro, True)
        self.port = np.append(self.port, False)
        chain = []
        cell = self.parent[self.index[inst]]
        while cell >= 0:
            chain.append(cell)
            self.under[cell] = np.append(self.under.get(cell, np.array([], dtype=int)), s)
            cell = self.parent[cell]
        self.ancestors.append(chain)
        self.leaf.append(-1)
        return s


class Paths:
    def __init__(self, path, tree):
        rows = read_table(path)
        self.setup = np.array([row["check"] == "setup" for row in rows], dtype=bool)
        self.corner = np.array([CORNERS.index(row["corner"]) for row in rows], dtype=int)
        self.start = np.array([tree.sink_of(row["start"]) for row in rows], dtype=int)
        self.end = np.array([tree.sink_of(row["end"]) for row in rows], dtype=int)
        self.slack = np.array([float(row["slack"]) for row in rows])
        self.keys = [(row["check"], row["corner"], row["start"], row["end"]) for row in rows]
        self.rows = rows


class State:
    """Gains of the sinks from the swaps chosen in this run, on top of the measured latencies."""

    def __init__(self, tree, paths):
        self.tree = tree
        self.paths = paths
        self.sink_gain = np.zeros_like(tree.latency)
        self.chosen = {}

    def mean_shift(self, sink_gain):
        return sink_gain[self.tree.registers].sum(axis=0) / self.tree.registers.size

    def excess(self, sink_gain):
        t = self.tree
        mean = t.latency[t.registers].sum(axis=0) / t.registers.size - self.mean_shift(sink_gain)
        return t.latency[t.ports] - sink_gain[t.ports] - mean

    def path_slack(self, sink_gain, idx=None):
        p = self.paths
        if idx is None:
            idx = np.arange(p.slack.size)
        shift = self.mean_shift(sink_gain)
        start, end, corner = p.start[idx], p.end[idx], p.corner[idx]
        launch = np.where(start >= 0, sink_gain[np.maximum(start, 0), corner], shift[corner])
        capture = np.where(end >= 0, sink_gain[np.maximum(end, 0), corner], shift[corner])
        return np.where(p.setup[idx], p.slack[idx] + launch - capture, p.slack[idx] - launch + capture)

    def trial(self, cell, sign=1.0):
        gain = self.sink_gain.copy()
        gain[self.tree.under[cell]] += sign * self.tree.gain[cell]
        return gain

    def allowed(self, gain, cell):
        """Every listed path that the swap of cell moves keeps its floor."""
        p = self.paths
        if p.slack.size == 0:
            return True
        inside = np.zeros(len(self.tree.sink_inst), dtype=bool)
        inside[self.tree.under[cell]] = True
        moved = (p.start < 0) | (p.end < 0)
        moved |= inside[np.maximum(p.start, 0)] & (p.start >= 0)
        moved |= inside[np.maximum(p.end, 0)] & (p.end >= 0)
        idx = np.flatnonzero(moved)
        now = self.path_slack(self.sink_gain, idx)
        new = self.path_slack(gain, idx)
        setup_floor = np.minimum(SETUP_FLOOR, p.slack[idx] - SETUP_LOSS)
        floor = np.where(p.setup[idx], setup_floor, np.minimum(now, HOLD_MARGIN))
        return bool(np.all(new >= floor - TOLERANCE))


def total_excess(offset, limit):
    return np.clip(np.abs(offset) - limit, 0, None).sum()


def choose(tree, paths, first_paths, window=WINDOW_PS):
    limit = window - MARGIN_PS
    state = State(tree, paths)
    swaps = {}
    lines = []

    # Undo swaps whose branch launches a new hold miss.
    first = {key: float(row["slack"]) for key, row in zip(first_paths.keys, first_paths.rows)}
    blocked = set()
    for i, key in enumerate(paths.keys):
        if paths.setup[i] or paths.slack[i] >= HOLD_MARGIN or paths.start[i] < 0:
            continue
        if key in first and first[key] < HOLD_MARGIN:
            continue
        for cell in tree.ancestors[paths.start[i]]:
            if tree.swapped[cell] and cell not in blocked:
                blocked.add(cell)
                state.sink_gain = state.trial(cell, -1.0)
                swaps[cell] = tree.master[cell].replace("_ASAP7_75t_SL", "_ASAP7_75t_L")
                lines.append(f"vt_trim: {tree.names[cell]} back to LVT, its branch launches "
                             f"{key[2]} -> {key[3]}, hold {paths.slack[i]:.1f} ps at {key[1]}")
                break

    stuck = set()
    steps = 0
    while True:
        offset = state.excess(state.sink_gain)
        late = offset - limit
        ports = np.flatnonzero(tree.port)
        worst = None
        order = np.argsort(-late.max(axis=1))
        for k in order:
            if late[k].max() <= 0:
                break
            if ports[k] not in stuck:
                worst = ports[k]
                break
        if worst is None:
            break
        base = total_excess(offset, limit)
        best = None
        for cell in tree.ancestors[worst]:
            if not tree.candidate[cell] or tree.swapped[cell] or cell in swaps or cell in blocked:
                continue
            gain = state.trial(cell)
            new = state.excess(gain)
            score = total_excess(new, limit)
            k = int(np.flatnonzero(ports == worst)[0])
            if new[k].max() >= offset[k].max() - 1e-6 or score >= base - 1e-6:
                continue
            if not state.allowed(gain, cell):
                continue
            if best is None or score < best[0]:
                best = (score, cell, gain)
        if best is None:
            stuck.add(worst)
            continue
        score, cell, gain = best
        state.sink_gain = gain
        swaps[cell] = tree.master[cell].replace("_ASAP7_75t_L", "_ASAP7_75t_SL")
        steps += 1

    # Setup misses, the worst SETUP_PATHS of them: launch registers' ancestors, where the window
    # holds.
    slack = state.path_slack(state.sink_gain)
    misses = [i for i in np.argsort(slack) if paths.setup[i] and slack[i] < 0 and paths.start[i] >= 0]
    # A launch branch's swap moves the mean too, and with a port register at the window's margin
    # every such swap was refused (trim-3: u_soft.u_average.add_value[0] -> sweep_sum[25] stayed
    # at -9.9 ps with u_pt_a at +40.6 ps at FF), so this step keeps SETUP_WINDOW_MARGIN instead,
    # and takes as many ancestors of a launch register as its path needs.
    setup_limit = window - SETUP_WINDOW_MARGIN
    for i in misses[:SETUP_PATHS]:
        for cell in tree.ancestors[paths.start[i]]:
            if state.path_slack(state.sink_gain, [i])[0] >= SETUP_TARGET:
                break
            if not tree.candidate[cell] or tree.swapped[cell] or cell in swaps or cell in blocked:
                continue
            gain = state.trial(cell)
            if state.path_slack(gain, [i])[0] <= state.path_slack(state.sink_gain, [i])[0]:
                continue
            new = state.excess(gain)
            if np.abs(new).max() > max(setup_limit, np.abs(state.excess(state.sink_gain)).max()):
                continue
            if not state.allowed(gain, cell):
                continue
            state.sink_gain = gain
            swaps[cell] = tree.master[cell].replace("_ASAP7_75t_L", "_ASAP7_75t_SL")

    # Spread over every sink: pull the latest in while the earliest stays.
    spread_limit = SPREAD_PS - SPREAD_MARGIN_PS
    window_limit = max(limit, np.abs(state.excess(state.sink_gain)).max())
    late_stuck = set()
    measured = tree.measured
    while True:
        arrival = (tree.latency - state.sink_gain)[:measured]
        spread = arrival.max(axis=0) - arrival.min(axis=0)
        base = np.clip(spread - spread_limit, 0, None)
        if base.max() <= 0:
            break
        c = int(np.argmax(base))
        order = [s_ for s_ in np.argsort(-arrival[:, c]) if s_ not in late_stuck]
        worst = order[0] if order and arrival[order[0], c] - arrival[:, c].min() > spread_limit else None
        if worst is None:
            break
        best = None
        for cell in tree.ancestors[worst]:
            if not tree.candidate[cell] or tree.swapped[cell] or cell in swaps or cell in blocked:
                continue
            gain = state.trial(cell)
            new_arrival = (tree.latency - gain)[:measured]
            if (new_arrival.min(axis=0) < arrival.min(axis=0) - 1e-6).any():
                continue
            new_base = np.clip(new_arrival.max(axis=0) - new_arrival.min(axis=0) - spread_limit, 0, None)
            if new_arrival[worst, c] >= arrival[worst, c] - 1e-6 or new_base.sum() > base.sum() + 1e-6:
                continue
            if np.abs(state.excess(gain)).max() > window_limit:
                continue
            if not state.allowed(gain, cell):
                continue
            score = (new_base.sum(), tree.under[cell].size)
            if best is None or score < best[0]:
                best = (score, cell, gain)
        if best is None:
            late_stuck.add(worst)
            continue
        state.sink_gain = best[2]
        swaps[best[1]] = tree.master[best[1]].replace("_ASAP7_75t_L", "_ASAP7_75t_SL")

    offset = state.excess(state.sink_gain)
    slack = state.path_slack(state.sink_gain)
    arrival = (tree.latency - state.sink_gain)[:measured]
    for c, corner in enumerate(CORNERS):
        lines.append(f"vt_trim: estimate at {corner}: spread over all sinks "
                     f"{arrival[:, c].max() - arrival[:, c].min():.1f} ps")
    for c, corner in enumerate(CORNERS):
        lines.append(f"vt_trim: estimate at {corner}: port registers {offset[:, c].min():+.1f} to "
                     f"{offset[:, c].max():+.1f} ps from the mean")
    setup = slack[paths.setup]
    hold = slack[~paths.setup]
    lines.append(f"vt_trim: estimate: listed setup worst {setup.min() if setup.size else 0:.1f} ps, "
                 f"hold worst {hold.min() if hold.size else 0:.1f} ps")
    lines.append(f"vt_trim: {len(swaps)} changes ({len(blocked)} undone), {len(stuck)} port registers "
                 f"no ancestor could help")
    return swaps, lines


def report(tree):
    lat = tree.latency
    mean = lat[tree.registers].mean(axis=0)
    offset = lat[tree.port] - mean
    for c, corner in enumerate(CORNERS):
        over = int((np.abs(offset[:, c]) > WINDOW_PS).sum())
        spread = lat[:, c].max() - lat[:, c].min()
        print(f"vt_trim: measured at {corner}: registers' mean {mean[c]:.1f} ps, spread over all sinks {spread:.1f} ps; "
              f"port registers {offset[:, c].min():+.1f} to {offset[:, c].max():+.1f} ps from the mean, "
              f"{over} of {offset.shape[0]} outside {WINDOW_PS:g} ps")
    swapped = int(tree.swapped.sum())
    print(f"vt_trim: {swapped} of {len(tree.names)} tree cells are SLVT; {tree.untreed} sinks have no tree cell as their leaf")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cells", required=True)
    parser.add_argument("--sinks", required=True)
    parser.add_argument("--paths")
    parser.add_argument("--first-paths")
    parser.add_argument("--swaps")
    parser.add_argument("--report", action="store_true")
    parser.add_argument("--window", type=float, default=WINDOW_PS,
                        help="port window in ps (the specification's 45 ps; smaller for trials only)")
    args = parser.parse_args()
    tree = Tree(args.cells, args.sinks)
    if args.report:
        report(tree)
        return
    if not (args.paths and args.first_paths and args.swaps):
        sys.exit("vt_trim: --paths, --first-paths and --swaps are needed without --report")
    report(tree)
    paths = Paths(args.paths, tree)
    first = Paths(args.first_paths, tree)
    swaps, lines = choose(tree, paths, first, args.window)
    for line in lines:
        print(line)
    with open(args.swaps, "w") as stream:
        for cell, master in sorted(swaps.items(), key=lambda item: tree.names[item[0]]):
            stream.write(f"{tree.names[cell]}\t{master}\n")


if __name__ == "__main__":
    main()
