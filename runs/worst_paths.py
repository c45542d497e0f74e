#!/usr/bin/env python3
"""Print the worst setup path of each mode at the slow corner and the worst hold path of each mode at the
fast corner from a sign-off run's timing reports, cut to the lines that runs/worst_paths.rst quotes: the
launch clock at the startpoint, the largest arcs of the data path, the endpoint, the capture clock, the
library check and the slack."""
import pathlib
import re
import sys

LARGEST_ARCS = 5
ARC = re.compile(r"^\s+(\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+-?[\d.]+ [\^v] (\S+)")
TIME = re.compile(r"^.*?(-?[\d.]+) [\^v] \S+")


def paths(report):
    for block in re.split(r"\n(?=Startpoint: )", report.read_text()):
        if not block.startswith("Startpoint: "):
            continue
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack:
            sys.exit(f"FAIL {report}: a path without a slack line")
        yield float(slack.group(1)), block


def excerpt(block):
    lines = block.splitlines()
    start = re.match(r"Startpoint: (\S+)", lines[0]).group(1)
    end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
    head = [line for line in lines if re.match(r"^(Startpoint|Endpoint|\s+\()", line)][:4]
    arrival = next(i for i, line in enumerate(lines) if "data arrival time" in line)
    launch = next((i for i, line in enumerate(lines)
                   if ARC.match(line) and ARC.match(line).group(3) in (start, ) + tuple([start + "/" + pin for pin in ("CLK", "clk")])), None)
    if launch is None and "(input port" in lines[0]:
        # an input counted from the mean clock arrival: the launch is the reference pin, the line before the
        # step in time that the input delay makes
        timed = [i for i in range(arrival) if ARC.match(lines[i])]
        steps = [(float(TIME.match(lines[b]).group(1)) - float(TIME.match(lines[a]).group(1))
                  - float(ARC.match(lines[b]).group(2)), a) for a, b in zip(timed, timed[1:])]
        if steps:
            launch = max(steps)[1]
    if launch is None:
        sys.exit(f"FAIL: no launch line for {start}")
    data = [i for i in range(launch + 1, arrival) if ARC.match(lines[i])]
    if not data:
        sys.exit(f"FAIL: no data arcs from {start}")
    endpoint = data[-1]
    largest = sorted(data[:-1], key=lambda i: -float(ARC.match(lines[i]).group(2)))[:LARGEST_ARCS]
    capture = [i for i in range(arrival + 1, len(lines))
               if ARC.match(lines[i]) and ARC.match(lines[i]).group(3).startswith(end + "/")]
    checks = [i for i in range(arrival + 1, len(lines)) if re.search(r"library (setup|hold) time|clock reconvergence|uncertainty", lines[i])]
    slack = [i for i, line in enumerate(lines) if "slack (" in line]
    kept = sorted(set([launch] + largest + [endpoint] + capture[:1] + checks + slack))
    out = head + ["  ..."]
    previous = None
    for i in kept:
        if previous is not None and i != previous + 1:
            out.append("  ...")
        out.append(lines[i])
        previous = i
    return out


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: runs/worst_paths.py SIGNOFF_OUT (such as build/signoff/cre)")
    timing = pathlib.Path(sys.argv[1]) / "timing"
    for mode in ("full", "half", "shift"):
        for corner, kind in (("SS", "setup"), ("FF", "hold")):
            report = timing / mode / corner / f"{kind}.rpt"
            if not report.is_file():
                sys.exit(f"FAIL: {report} is missing")
            found = list(paths(report))
            if not found:
                sys.exit(f"FAIL: {report} holds no path")
            slack, block = min(found, key=lambda item: item[0])
            print(f"{mode}, {kind}, {corner}: slack {slack * 1000:.1f} ps")
            for line in excerpt(block):
                print("   " + line.rstrip())
            print()


main()
