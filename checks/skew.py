import argparse
import csv
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("arrivals")
parser.add_argument("--skew-limit", type=float, default=80.0)
parser.add_argument("--port-limit", type=float, default=30.0)
parser.add_argument("--skew-clock", default="core_clk")
arguments = parser.parse_args()

latencies = defaultdict(list)
with open(arguments.arrivals) as stream:
    for row in csv.DictReader(stream, delimiter="\t"):
        latencies[row["clock"], row["corner"]].append((float(row["latency_ps"]), row["sink"], row["port"] == "1", row["pin"]))
if not latencies:
    print(f"skew: no clock arrivals in {arguments.arrivals}")
    sys.exit(1)

# The mean counts registers only, as the port budgets do; the skew counts the macros too.
failures = []
for (clock, corner), sinks in sorted(latencies.items()):
    registers = [sink for sink in sinks if sink[1] == "register"]
    if not registers:
        failures.append(f"{clock} {corner}: no registers")
        continue
    mean = sum(sink[0] for sink in registers) / len(registers)
    times = [sink[0] for sink in sinks]
    spread = max(times) - min(times)
    register_spread = max(sink[0] for sink in registers) - min(sink[0] for sink in registers)
    ports = sorted(((sink[0] - mean, sink[3]) for sink in registers if sink[2]), key=lambda item: abs(item[0]))
    print(f"skew: {clock} {corner}: {len(registers)} registers, {len(sinks) - len(registers)} macro pins, "
          f"mean {mean:.1f} ps, from {min(times):.1f} to {max(times):.1f} ps, skew {spread:.1f} ps "
          f"({register_spread:.1f} ps over registers)")
    if ports:
        low = min(offset for offset, pin in ports)
        high = max(offset for offset, pin in ports)
        worst_offset, worst_pin = ports[-1]
        print(f"skew: {clock} {corner}: {len(ports)} port registers from {low:+.1f} to {high:+.1f} ps of the mean, "
              f"worst {worst_pin} {worst_offset:+.1f} ps")
        if abs(worst_offset) > arguments.port_limit:
            outside = sum(1 for offset, pin in ports if abs(offset) > arguments.port_limit)
            failures.append(f"{clock} {corner}: {outside} port registers more than {arguments.port_limit:g} ps from the mean")
    if clock == arguments.skew_clock and spread > arguments.skew_limit:
        failures.append(f"{clock} {corner}: skew {spread:.1f} ps over {arguments.skew_limit:g} ps")

for failure in failures:
    print(f"skew: FAIL {failure}")
if failures:
    sys.exit(1)
print("skew: pass")
