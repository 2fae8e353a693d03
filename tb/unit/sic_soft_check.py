import argparse
import math
import os
import pathlib
import random
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import soft  # noqa: E402
import soft_tables as tables  # noqa: E402

RTL = sorted(str(path) for path in (ROOT / "rtl").glob("sic_soft*.sv"))
BENCH = str(ROOT / "tb" / "unit" / "sic_soft_tb.sv")
CLOCK_GATE = [str(ROOT / "rtl" / "sic_clock_gate.sv"), str(ROOT / "tb" / "unit" / "ICGx1_ASAP7_75t_L.sv")]
SWEEP_GAP = 64
TERMS_LEAD = 16


def hex_words(values, width):
    return format(soft.pack_words(values, width), "x")


class Schedule:
    def __init__(self, seed, slots, syms_per_slot):
        self.rng = random.Random(seed)
        self.slots = slots
        self.syms_per_slot = syms_per_slot
        self.events = []
        self.unit = soft.SoftUnit()
        self.expected = {"W": [[] for _ in range(4)], "E": [], "S": [], "V": []}
        self.entries = {}
        self.cycle = 10
        self.last_result = None

    def add(self, cycle, text):
        self.events.append((cycle, len(self.events), text))

    # STIMULUS VALUES

    def word16(self, low=0, high=0xFFFF):
        pick = self.rng.random()
        if pick < 0.05:
            return low
        if pick < 0.1:
            return high
        return min(high, max(low, int(2 ** self.rng.uniform(math.log2(max(low, 1)), math.log2(high + 1)))))

    def inv_mu(self):
        pick = self.rng.random()
        if pick < 0.04:
            return 0xFFFF
        if pick < 0.06:
            return 0
        return self.rng.randint(2048, 33000)

    def eb(self):
        if self.rng.random() < 0.1:
            return self.rng.choice([-16, 15, self.rng.randint(-16, 15)])
        return self.rng.randint(-4, 10)

    def z_value(self, target, prior, inv_mu, eb):
        pick = self.rng.random()
        if pick < 0.05:
            return self.rng.choice([0, (1 << 29) - 1, -(1 << 29)])
        if pick < 0.15 or inv_mu == 0:
            return self.rng.randint(-(1 << 29), (1 << 29) - 1)
        real = (target - prior / 64) / (inv_mu / 2048)
        code = round(real * 2.0 ** (20 - eb))
        return max(-(1 << 29), min((1 << 29) - 1, code))

    def target(self, mod):
        d = tables.spacing(mod)
        levels = tables.LEVELS[mod]
        point = d * self.rng.randrange(-(levels - 1), levels, 2)
        spread = self.rng.choice([0.0, 0.02, 0.1, 0.4, 1.0])
        return point + self.rng.gauss(0, spread * d + 1e-9)

    # SCHEDULE

    def run(self):
        for slot in range(self.slots):
            mod = self.rng.randrange(1 << 16) if slot else 0x1B1B
            v_min = self.rng.choice([0x40, 0x0, 0x800, 0x9000]) if slot else 0x40
            self.config(mod, v_min, self.syms_per_slot)
            for index in range(self.syms_per_slot):
                for sweep in (1, 2, 3):
                    self.sweep(sweep, index, index == self.syms_per_slot - 1, index == 0)
        self.add(self.cycle + 40, "X 0")

    def config(self, mod, v_min, syms):
        self.cycle += 2
        self.add(self.cycle, f"C {self.cycle} {mod:x} {v_min:x} {syms:x}")
        self.unit.cfg_mod = mod
        self.unit.cfg_v_min = v_min
        self.unit.cfg_syms_per_slot = syms

    def sweep(self, sweep, index, last, first):
        rng = self.rng
        start = self.cycle + (8 if self.last_result is not None else 2)
        self.add(start, f"S {start} {sweep} {index} {int(last)} {int(first)}")
        self.unit.sweep_start(sweep, index, last, first)
        earliest_result = (self.last_result or 0) + SWEEP_GAP
        cycle = start
        probe_cycle = start + SWEEP_GAP + rng.randint(0, 40)
        probes = list(range(16))
        rng.shuffle(probes)
        for position, rb in enumerate(probes):
            self.add(probe_cycle + position, f"P {probe_cycle + position} {rb}")
            valid = int(self.unit.v_hold_valid)
            self.expected["V"].append((rb, self.unit.v_value(rb) if valid else 0, valid))
        for rb in range(16):
            terms_cycle = cycle + 1 if rb == 0 else cycle + rng.randint(1, 8)
            inv_mu = [self.inv_mu() for _ in range(8)]
            a = [self.word16() for _ in range(8)]
            b = [self.word16() for _ in range(8)]
            eb = self.eb()
            self.add(
                terms_cycle,
                f"T {terms_cycle} {rb} {hex_words(inv_mu, 16)} {hex_words(a, 16)} {hex_words(b, 16)} {eb & 31}",
            )
            sinr = self.unit.terms(rb, inv_mu, a, b, eb)
            if sinr is not None:
                self.expected["S"].append((rb, soft.pack_words(sinr, 16)))
            cycle = max(terms_cycle + TERMS_LEAD, earliest_result)
            if rng.random() < 0.5:
                cycle += rng.randint(0, 30)
            for pass_index in range(3):
                layers = list(range(8))
                if rng.random() < 0.3:
                    rng.shuffle(layers)
                for layer in layers:
                    self.result(cycle, rb, pass_index, layer, inv_mu[layer], eb)
                    self.last_result = cycle
                    cycle += 8 if rng.random() < 0.7 else rng.randint(9, 14)
                cycle += rng.randint(0, 20)
            cycle = self.last_result
        self.cycle = self.last_result

    def result(self, cycle, rb, pass_index, layer, inv_mu, eb):
        mod = soft.layer_mod(self.unit.cfg_mod, layer)
        z = []
        xbar = []
        for lane in range(4):
            pair_z = []
            pair_x = []
            for part in range(2):
                prior = 0
                if self.unit.sweep > 1:
                    if self.rng.random() < 0.9:
                        prior = self.entries.get((rb, pass_index, layer, lane, part), 0)
                    else:
                        prior = self.rng.randint(-128, 127)
                pair_x.append(prior)
                pair_z.append(self.z_value(self.target(mod), prior, inv_mu, eb))
            z.append(tuple(pair_z))
            xbar.append(tuple(pair_x))
        self.add(cycle, f"R {cycle} {rb} {pass_index} {layer} {format(soft.pack_z(z), 'x')} {format(soft.pack_xbar(xbar), 'x')}")
        writes, estimates = self.unit.result(rb, pass_index, layer, z, xbar)
        for lane, (waddr, wdata, wmask) in enumerate(writes):
            self.expected["W"][lane].append((waddr, wdata & wmask, wmask))
            entry = (wdata & wmask) >> (21 * pass_index)
            self.entries[(rb, pass_index, layer, lane, 0)] = soft.to_signed(entry & 0xFF, 8)
            self.entries[(rb, pass_index, layer, lane, 1)] = soft.to_signed((entry >> 8) & 0xFF, 8)
        if estimates is not None:
            self.expected["E"].append((rb, pass_index, layer, soft.pack_estimates(estimates)))

    def write(self, path):
        lines = [text for _, _, text in sorted(self.events)]
        pathlib.Path(path).write_text("\n".join(lines) + "\n")


def simulate(simulator, workdir, stimulus, log):
    if simulator == "icarus":
        binary = workdir / "sic_soft_tb.vvp"
        files = CLOCK_GATE + RTL + [BENCH]
        subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "sic_soft_tb"] + files, check=True)
        subprocess.run(["vvp", "-n", str(binary), f"+stimulus={stimulus}", f"+log={log}"], check=True, stdout=subprocess.DEVNULL)
    else:
        objdir = workdir / "obj_dir"
        files = CLOCK_GATE + RTL + [BENCH]
        subprocess.run(
            ["verilator", "--binary", "--timing", "-j", "2", "--threads", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
             "--top-module", "sic_soft_tb", "--Mdir", str(objdir)] + files,
            check=True, stdout=subprocess.DEVNULL,
        )
        subprocess.run([str(objdir / "Vsic_soft_tb"), f"+stimulus={stimulus}", f"+log={log}"], check=True, stdout=subprocess.DEVNULL)


def parse_log(path):
    seen = {"W": [[] for _ in range(4)], "E": [], "S": [], "V": []}
    cycles = {"E": [], "S": []}
    ended = False
    for line in pathlib.Path(path).read_text().splitlines():
        parts = line.split()
        if parts[0] == "W":
            seen["W"][int(parts[2])].append((int(parts[3]), int(parts[4], 16), int(parts[5], 16)))
        elif parts[0] == "E":
            seen["E"].append((int(parts[2]), int(parts[3]), int(parts[4]), int(parts[5], 16)))
            cycles["E"].append((int(parts[1]), int(parts[2])))
        elif parts[0] == "S":
            seen["S"].append((int(parts[2]), int(parts[3], 16)))
            cycles["S"].append((int(parts[1]), int(parts[2])))
        elif parts[0] == "V":
            valid = int(parts[4])
            seen["V"].append((int(parts[2]), int(parts[3], 16) if valid else 0, valid))
        elif parts[0] == "END":
            ended = True
    return seen, cycles, ended


def compare(expected, seen, cycles, ended):
    errors = []
    if not ended:
        errors.append("simulation did not reach its end")
    streams = [(f"store lane {lane}", expected["W"][lane], seen["W"][lane]) for lane in range(4)]
    streams += [("estimates", expected["E"], seen["E"]), ("sinr", expected["S"], seen["S"]), ("v probes", expected["V"], seen["V"])]
    counts = {}
    for name, want, got in streams:
        counts[name] = len(want)
        if len(want) != len(got):
            errors.append(f"{name}: {len(got)} events, expected {len(want)}")
        for position, (w, g) in enumerate(zip(want, got)):
            if w != g:
                errors.append(f"{name} #{position}: got {g}, expected {w}")
                break
    sinr_cycles = {}
    for cycle, rb in cycles["S"]:
        sinr_cycles.setdefault(rb, []).append(cycle)
    occurrence = {}
    for position, (cycle, rb) in enumerate(cycles["E"]):
        if position % 24 == 0:
            occurrence[rb] = occurrence.get(rb, -1) + 1
            sinr = sinr_cycles.get(rb, [])
            if occurrence[rb] >= len(sinr) or sinr[occurrence[rb]] >= cycle:
                errors.append(f"sinr of rb {rb} not before its first estimate at {cycle}")
                break
    return errors, counts


def break_model():
    broken = list(tables.TANH)
    broken[20] += 1
    tables.TANH = tuple(broken)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--slots", type=int, default=2)
    parser.add_argument("--syms", type=int, default=3)
    parser.add_argument("--sim", choices=["icarus", "verilator"], default="verilator")
    parser.add_argument("--break-model", action="store_true")
    parser.add_argument("--workdir", default=str(ROOT / "build" / "soft"))
    args = parser.parse_args()

    if args.break_model:
        break_model()
    workdir = pathlib.Path(args.workdir)
    workdir.mkdir(parents=True, exist_ok=True)
    schedule = Schedule(args.seed, args.slots, args.syms)
    schedule.run()
    stimulus = workdir / f"stimulus_{args.seed}.txt"
    log = workdir / f"outputs_{args.seed}.txt"
    schedule.write(stimulus)
    simulate(args.sim, workdir, stimulus, log)
    errors, counts = compare(schedule.expected, *parse_log(log))
    summary = ", ".join(f"{name} {count}" for name, count in counts.items())
    if errors:
        for error in errors[:20]:
            print(error)
        print(f"FAIL seed {args.seed}: {summary}")
        return 1
    print(f"PASS seed {args.seed}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
