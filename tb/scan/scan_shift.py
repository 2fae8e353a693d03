import argparse
import random
import subprocess
import sys
import time
from pathlib import Path

from chains import Tracer, read_cells, read_netlist

CHAINS = 8
CLOCKS = {index: "core_clk" if index < 7 else "hclk" for index in range(CHAINS)}
REPEAT_BITS = 128
RANDOM_BITS = 128
MARGIN_BITS = 64
MESSAGES = 20


def arguments():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    return parser.parse_args()


# Every flop sees the whole packet pass, but only the flops under it toggle. A pattern that
# toggled every flop in every cycle ran past 15 minutes in Icarus on the placed netlist.
def stream(length, generator):
    """A packet of 0011 repeated and random bits, then zeros."""
    bits = [(position >> 1) & 1 for position in range(REPEAT_BITS)]
    bits += [generator.getrandbits(1) for _ in range(RANDOM_BITS)]
    return (bits + [0] * length)[:length]


def simulate(options, work, stimulus, cycles):
    stimulus_path = work / "stimulus.txt"
    stimulus_path.write_text("".join("".join(str(stimulus[index][cycle]) for index in reversed(range(CHAINS))) + "\n"
                                     for cycle in range(cycles)))
    program = work / "shift.vvp"
    try:
        build = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(program), options.bench,
                                *options.models, options.netlist], capture_output=True, text=True,
                               timeout=options.timeout)
        (work / "compile.log").write_text(build.stdout + build.stderr)
        if build.returncode != 0:
            raise RuntimeError(f"the bench does not build, see {work / 'compile.log'}: "
                               + " ".join(build.stderr.strip().splitlines()[-2:]))
        run = subprocess.run(["vvp", "-n", str(program), f"+stimulus={stimulus_path}", f"+cycles={cycles}"],
                             capture_output=True, text=True, timeout=options.timeout)
    except subprocess.TimeoutExpired as expired:
        raise RuntimeError(f"{expired.cmd[0]} timed out after {options.timeout} s")
    (work / "shift.log").write_text(run.stdout + run.stderr)
    samples = [line for line in run.stdout.splitlines() if len(line) == CHAINS and set(line) <= set("01xzXZ")]
    if run.returncode != 0 or "SHIFT DONE" not in run.stdout or len(samples) != cycles:
        raise RuntimeError(f"the simulation stopped after {len(samples)} of {cycles} cycles, see {work / 'shift.log'}")
    return samples


def compare(chain, inputs, samples, polarity):
    """Mismatches and unknowns at scan_out once the chain is full."""
    length = len(chain.flops)
    mismatches, unknowns = [], []
    for cycle in range(length, len(samples)):
        value = samples[cycle][CHAINS - 1 - chain.index]
        if value not in "01":
            unknowns.append(cycle)
        elif int(value) != inputs[cycle - length] ^ polarity:
            mismatches.append(cycle)
    return mismatches, unknowns


def main():
    options = arguments()
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    cells = read_cells(options.models)
    netlist = read_netlist(options.netlist)
    tracer = Tracer(netlist, cells)
    failures = []
    if tracer.missing:
        failures.append(f"cells without a model: {', '.join(tracer.missing[:5])}")
    scan_in_ports = [port for port in netlist.inputs if port.startswith("scan_in[")]
    scan_out_ports = [port for port in netlist.outputs if port.startswith("scan_out[")]
    if len(scan_in_ports) != CHAINS or len(scan_out_ports) != CHAINS:
        failures.append(f"{len(scan_in_ports)} scan inputs and {len(scan_out_ports)} scan outputs, not {CHAINS}")
    chains = [tracer.trace(index) for index in range(CHAINS)]
    print(f"scan: {netlist.top} in {options.netlist}, {len(netlist.instances)} cells, {len(tracer.scan_flops)} scan flops, "
          f"traced in {time.time() - started:.0f} s")

    # The pattern is longer than the longest chain, and every chain is clocked until all of it
    # has come out again.
    longest = max([len(chain.flops) for chain in chains if chain.error is None] or [len(tracer.scan_flops)])
    cycles = 2 * longest + MARGIN_BITS
    generator = random.Random(options.seed)
    stimulus = [stream(cycles, generator) for _ in range(CHAINS)]
    samples = None
    simulation_started = time.time()
    try:
        samples = simulate(options, work, stimulus, cycles)
    except RuntimeError as error:
        failures.append(str(error))
    simulation_seconds = time.time() - simulation_started

    reached = 0
    for chain in chains:
        length = len(chain.flops)
        clocks = ", ".join(sorted(str(clock) for clock in chain.clocks)) or "no clock"
        polarity = chain.inversions % 2
        line = f"scan: chain {chain.index}, {clocks}, length {length}, inversions {chain.inversions} " \
               f"({'inverted' if polarity else 'not inverted'})"
        problems = []
        if chain.error is not None:
            problems.append(f"trace: {chain.error}")
        elif chain.clocks != {CLOCKS[chain.index]}:
            problems.append(f"clocked by {clocks}, not {CLOCKS[chain.index]}")
        if chain.error is None and samples is not None:
            mismatches, unknowns = compare(chain, stimulus[chain.index], samples, polarity)
            line += f", {len(samples) - length} bits compared"
            if unknowns:
                problems.append(f"{len(unknowns)} unknown bits at scan_out, the first in cycle {unknowns[0]}")
            if mismatches:
                problems.append(f"{len(mismatches)} wrong bits, the first in cycle {mismatches[0]}")
        elif chain.error is None:
            problems.append("not simulated")
        reached += length if chain.error is None else 0
        print(f"{line}: " + ("; ".join(problems) + ", FAIL" if problems else "PASS"))
        if problems:
            failures.append(f"chain {chain.index}")

    if reached != len(tracer.scan_flops):
        failures.append(f"{reached} of {len(tracer.scan_flops)} scan flops in complete chains")
    print(f"scan: {reached} of {len(tracer.scan_flops)} scan flops in complete chains; {cycles} cycles at 10 ns, "
          f"built and simulated in {simulation_seconds:.0f} s, {time.time() - started:.0f} s in all")
    for failure in failures[:MESSAGES]:
        print(f"scan: FAIL {failure}")
    print("SCAN SHIFT FAIL" if failures else "SCAN SHIFT PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"scan: FAIL {type(error).__name__}: {error}")
        print("SCAN SHIFT FAIL")
        sys.exit(1)
