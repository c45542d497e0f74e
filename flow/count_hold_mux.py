#!/usr/bin/env python3
"""Hold multiplexers of a synthesized netlist, by unit and register group.

A register has a hold multiplexer when the cell that drives its D pin takes the
register's own output, directly or through one inverter or buffer. Registers
whose own output reaches D only one cell further back are counted apart, since
those are mostly counters and arithmetic rather than holds. Exits 1 on a
netlist that it cannot read.
"""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--groups", action="store_true", help="print every group with a hold multiplexer")
args = parser.parse_args()

try:
    text = open(args.netlist).read()
except OSError as error:
    print(f"FAIL input: {error}")
    sys.exit(1)

instance_re = re.compile(r"^  (\w+) +(\\\S+|[\w$]+) *\((.*?)\n  \);", re.M | re.S)
pin_re = re.compile(r"\.(\w+)\(([^()]*)\)")
declared = len(re.findall(r"^  \w+ +(?:\\\S+|[\w$]+) *\(\s*$", text, re.M))

cells = {}
driver = {}
for match in instance_re.finditer(text):
    master, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in pin_re.findall(body)}
    cells[name] = (master, pins)
    for pin, net in pins.items():
        if pin in OUTPUT_PINS or pin.startswith("rd_out"):
            driver[net] = name

if not cells or len(cells) != declared:
    print(f"FAIL input: read {len(cells)} of {declared} instances in {args.netlist}")
    sys.exit(1)
modules = len(re.findall(r"^module ", text, re.M))
ends = len(re.findall(r"^endmodule", text, re.M))
if modules == 0 or modules != ends or not text.rstrip().endswith("endmodule"):
    print(f"FAIL input: {args.netlist} opens {modules} modules and closes {ends}, or does not end with endmodule")
    sys.exit(1)


def inputs(name):
    return [net for pin, net in cells[name][1].items() if pin not in OUTPUT_PINS and not pin.startswith("rd_out")]


def own_output(net, q):
    # the register's output, or that output through one inverter or buffer
    if net == q:
        return True
    source = driver.get(net)
    return bool(source) and cells[source][0].startswith(("INV", "BUF")) and inputs(source) == [q]


groups = collections.defaultdict(lambda: [0, 0, 0])
registers = 0
for name, (master, pins) in cells.items():
    if not master.startswith(("DFF", "SDF")):
        continue
    registers += 1
    q = pins.get("QN") or pins.get("Q")
    base = name.lstrip("\\").split("$")[0]
    group = re.sub(r"\[\d+\]", "[*]", re.sub(r"\[\d+\]$", "", base))
    counts = groups[group]
    counts[0] += 1
    source = driver.get(pins.get("D"))
    if source is None or cells[source][0].startswith(("DFF", "SDF")):
        continue
    if any(own_output(net, q) for net in inputs(source)):
        counts[1] += 1
        continue
    for net in inputs(source):
        back = driver.get(net)
        if back and not cells[back][0].startswith(("DFF", "SDF")) and any(own_output(n, q) for n in inputs(back)):
            counts[2] += 1
            break

if registers == 0:
    print(f"FAIL input: no registers in {args.netlist}")
    sys.exit(1)

units = collections.defaultdict(lambda: [0, 0, 0])
for group, counts in groups.items():
    unit = group.split(".")[0] if "." in group else "cre"
    for index in range(3):
        units[unit][index] += counts[index]

print(f"{'unit or group':56s} {'registers':>9s} {'hold mux':>9s} {'one back':>9s}")
for unit in sorted(units):
    print(f"{unit:56s} {units[unit][0]:9d} {units[unit][1]:9d} {units[unit][2]:9d}")
if args.groups:
    print()
    for group in sorted(groups):
        counts = groups[group]
        if counts[1] or counts[2]:
            print(f"{group:56s} {counts[0]:9d} {counts[1]:9d} {counts[2]:9d}")
total = [sum(counts[index] for counts in groups.values()) for index in range(3)]
print(f"FIGURE registers {total[0]}")
print(f"FIGURE hold_muxes {total[1]}")
print(f"FIGURE hold_muxes_one_back {total[2]}")
print(f"FIGURE cells {len(cells)}")
