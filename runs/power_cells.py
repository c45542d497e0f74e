#!/usr/bin/env python3
"""Break the workload power of two routed layouts down by cell, from runs/power_cells.tcl's files, and print the
tables of runs/power_release_1_2.rst.

usage: power_cells.py BEFORE_DIR BEFORE_NETLIST AFTER_DIR AFTER_NETLIST"""
import collections
import re
import sys

SUPPLY = 0.63
EDGES_PER_S = 2e9
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}


def is_output(pin):
    return pin.split("[")[0] in OUTPUT_PINS
NO_POWER = re.compile(r"^(FILLER|TAPCELL|DECAP)")
# the gated groups of release 1.2 by their register names in release 1.1
GATED_1_1 = re.compile(
    r"\.(buf_tag[01]|buf_data[01]|data0|cpl_q_(tag|lower_addr|status|byte_count|length)|held|entry_tag|entry_word"
    r"|timeout_q|hold_\w+|cfg_\w+|count_q|copy_count_q|snap_\w+|copy_outstanding_q|copy_retired_q|plan_last"
    r"|plan_rotate|plan_mask|last_grant|br_addr|read_(err|last|eop|sop|shift|rotate|stream|tag)"
    r"|free_(retire|stream|tag)|skid|rel_data|rel_tag|rel_stream|rel_last"
    r"|ctx_(end_granule|shift|block|remaining|last|live|class|tag)|alloc_(len|start|stream|tag)|head_tag"
    r"|head_start|head_lenm1|head_endg|sec_start|sec_lenm1|sec_lastk|sec_endg|third_start|third_lenm1"
    r"|third_endg)(\[|\$)")


def gated_before(name):
    return bool(GATED_1_1.search(name))


def gated_after(name):
    return ".g_slice[" in name


def tcl_list(text):
    items, i = [], 0
    while i < len(text):
        if text[i] == " ":
            i += 1
        elif text[i] == "{":
            depth, j = 1, i + 1
            while depth:
                depth += {"{": 1, "}": -1}.get(text[j], 0)
                j += 1
            items.append(text[i + 1:j - 1])
            i = j
        else:
            j = text.find(" ", i)
            j = len(text) if j < 0 else j
            items.append(text[i:j])
            i = j
    return items


def cell_family(ref):
    base = re.sub(r"_ASAP7_75t_\w+$", "", ref)
    match = re.match(r"(AOI|OAI|AO|OA|NAND|NOR|AND|OR|XNOR|XOR|INV|BUF|HB|MAJ|FA|HA|TIE|SDF|DFF|DLL|DHL|ICG|FILLER|TAPCELL|DECAP|fakeram)",
                     base)
    return match.group(1) if match else base


def threshold(ref):
    suffix = ref.rsplit("_", 1)[-1]
    return {"R": "RVT", "L": "LVT", "SL": "SLVT"}.get(suffix, "macro")


def origin(name):
    if re.match(r"^_\d+_(_\d+)?$", name):
        return "synthesis"
    for prefix, label in (("rebuffer", "repair rebuffer"), ("hold", "hold buffer"), ("remap", "repair remap"),
                          ("load_slew", "repair slew"), ("input", "port buffer"), ("output", "port buffer"),
                          ("clkbuf", "clock tree"), ("clknet", "clock tree"), ("split", "repair split"),
                          ("wire", "repair wire")):
        if name.startswith(prefix):
            return label
    return "rtl name"


def read_netlist(path):
    text = open(path).read()
    body = text[text.find(");", text.find("module ")) + 2:]
    drivers, loads, pins = {}, collections.defaultdict(list), {}
    for match in re.finditer(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.M | re.S):
        ref, name, connections = match.groups()
        if ref in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        name = name.lstrip("\\")
        pins[name] = {}
        for pin, nets in re.findall(r"\.(\w+)\(\s*(\{.*?\}|\\\S+\s|[^()\s]+)\s*\)", connections, re.S):
            for index, net in enumerate(nets.strip("{} \n").split(",")):
                net = net.strip().lstrip("\\")
                key = pin if nets[0] != "{" else f"{pin}[{index}]"
                pins[name][key] = net
                if is_output(pin):
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))
    return drivers, loads, pins


def unit_of(name):
    head = name.split(".", 1)[0]
    return head if head.startswith("u_") and "." in name else None


def assign_units(drivers, loads, pins):
    """Give every cell without a unit in its name the unit of the nearest named cell behind it, else in front."""
    units = {name: unit_of(name) for name in pins}
    queue = collections.deque(name for name, unit in units.items() if unit)
    # backwards from named cells through their inputs
    while queue:
        name = queue.popleft()
        for pin, net in pins[name].items():
            if is_output(pin):
                continue
            driver = drivers.get(net)
            if driver and units.get(driver) is None:
                units[driver] = units[name]
                queue.append(driver)
    # forwards for what reaches only ports
    queue = collections.deque(name for name, unit in units.items() if unit)
    while queue:
        name = queue.popleft()
        for pin, net in pins[name].items():
            if not is_output(pin):
                continue
            for load, _ in loads.get(net, ()):
                if units.get(load) is None:
                    units[load] = units[name]
                    queue.append(load)
    return {name: unit or "top" for name, unit in units.items()}


def enable_cone(drivers, loads, pins):
    """Cells in the fan-in of the leaf gates' enables, up to registers, ports and other clock gates."""
    cone = set()
    stack = [drivers.get(net) for name, connection in pins.items() if ".u_gate.u_icg" in name
             for pin, net in connection.items() if pin == "ENA"]
    while stack:
        name = stack.pop()
        if name is None or name in cone:
            continue
        if "$_" in name or "u_icg" in name:
            continue
        cone.add(name)
        stack.extend(drivers.get(net) for pin, net in pins[name].items() if not is_output(pin))

    # of those, the cells whose every load is a leaf gate's enable or another such cell
    only = set(cone)
    changed = True
    while changed:
        changed = False
        for name in list(only):
            for pin, net in pins[name].items():
                if is_output(pin) and any(not (".u_gate.u_icg" in load and load_pin == "ENA") and load not in only
                                              for load, load_pin in loads.get(net, ())):
                    only.discard(name)
                    changed = True
                    break
    return cone, only


def load_kinds(name, pins, loads, refs, gated):
    kinds = set()
    for pin, net in pins.get(name, {}).items():
        if not is_output(pin):
            continue
        if not loads.get(net):
            kinds.add("port")
        for load, load_pin in loads.get(net, ()):
            ref = refs.get(load, "")
            if ref.startswith("fakeram"):
                kinds.add("macro input")
            elif ref.startswith(("SDF", "DFF")):
                kinds.add({"D": "gated flop D" if gated(load) else "flop D", "SI": "scan input"}.get(load_pin, "flop"))
            elif ref.startswith("ICG"):
                kinds.add("gate enable" if load_pin == "ENA" else "gate")
            else:
                kinds.add("logic")
    return " and ".join(sorted(kinds)) or "nothing"


def read_release(directory, netlist, gated, with_flops=True):
    clock_cells = {line.split()[1] for line in open(f"{directory}/branches.txt")}
    drivers, loads, pins = read_netlist(netlist)
    units = assign_units(drivers, loads, pins)
    cone, only = enable_cone(drivers, loads, pins)
    refs = {}
    for line in open(f"{directory}/cells.txt"):
        name, ref = tcl_list(line.rstrip("\n"))[:2]
        refs[name] = ref
    cells = {}
    for line in open(f"{directory}/cells.txt"):
        name, ref, internal, switching, leakage, total, outputs = tcl_list(line.rstrip("\n"))
        outputs = outputs.split()
        if ref.startswith("fakeram"):
            group = "macro"
        elif name in clock_cells or not outputs:
            group = "clock"
        elif cell_family(ref) in ("SDF", "DFF", "DLL", "DHL", "ICG"):
            group = "sequential"
        else:
            group = "combinational"
        density = sum(float(outputs[i + 1]) for i in range(0, len(outputs), 3) if outputs[i + 1] != "-")
        cells[name] = dict(ref=ref, group=group, internal=float(internal), switching=float(switching),
                           leakage=float(leakage), total=float(total), density=density,
                           family=cell_family(ref), vt=threshold(ref), origin=origin(name),
                           unit=units.get(name, "top"), enable=name in cone,
                           enable_only=name in only, drives=load_kinds(name, pins, loads, refs, gated))
    flops = {}
    if not with_flops:
        return cells, flops
    for line in open(f"{directory}/flops.txt"):
        items = tcl_list(line.rstrip("\n"))
        record = {"name": items[0]}
        for i in range(1, len(items), 4):
            record[items[i]] = (items[i + 1], items[i + 2], items[i + 3])
        flops[items[0]] = record
    for label in ("clock_stopped", "inputs_stopped"):
        for line in open(f"{directory}/flops_{label}.txt"):
            name, internal, switching, leakage, total, clock = tcl_list(line.rstrip("\n"))
            flops[name][label] = float(total)
            flops[name][label + "_internal"] = float(internal)
    return cells, flops


def mw(value):
    return f"{value * 1e3:.3f}"


def table(title, header, rows):
    print(f"\n{title}")
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(rule)


def sums(cells, key, group):
    result = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for cell in cells.values():
        if cell["group"] != group:
            continue
        entry = result[cell[key]]
        entry[0] += 1
        entry[1] += cell["internal"]
        entry[2] += cell["switching"]
        entry[3] += cell["leakage"]
        entry[4] += cell["total"]
        entry[5] += cell["density"]
    return result


def compare(before, after, key, group, title, limit=None):
    first, second = sums(before, key, group), sums(after, key, group)
    keys = sorted(set(first) | set(second), key=lambda k: -abs(second[k][4] - first[k][4]))
    rows = []
    rest = [0, 0, 0.0, 0.0, 0.0, 0.0, 0.0]
    for index, name in enumerate(keys):
        a, b = first[name], second[name]
        row = [name, a[0], b[0], mw(a[4]), mw(b[4]), mw(b[1] - a[1]), mw(b[2] - a[2]), mw(b[3] - a[3]),
               mw(b[4] - a[4])]
        if limit and index >= limit:
            rest = [r + x for r, x in zip(rest, [a[0], b[0], a[4], b[4], b[1] - a[1], b[2] - a[2], b[3] - a[3]])]
            continue
        rows.append(row)
    if limit and len(keys) > limit:
        rows.append(["others", rest[0], rest[1], mw(rest[2]), mw(rest[3]), mw(rest[4]), mw(rest[5]), mw(rest[6]),
                     mw(rest[3] - rest[2])])
    total_a = [sum(v[i] for v in first.values()) for i in range(5)]
    total_b = [sum(v[i] for v in second.values()) for i in range(5)]
    rows.append(["all", total_a[0], total_b[0], mw(total_a[4]), mw(total_b[4]), mw(total_b[1] - total_a[1]),
                 mw(total_b[2] - total_a[2]), mw(total_b[3] - total_a[3]), mw(total_b[4] - total_a[4])])
    table(title, [key, "cells 1.1", "cells 1.2", "mW 1.1", "mW 1.2", "d internal", "d switching", "d leakage",
                  "d total"], rows)


def main():
    before, before_flops = read_release(sys.argv[1], sys.argv[2], gated_before)
    after, after_flops = read_release(sys.argv[3], sys.argv[4], gated_after)

    # groups against make measure
    rows = []
    for group in ("sequential", "combinational", "clock", "macro"):
        values = [sum(c["total"] for c in cells.values() if c["group"] == group) for cells in (before, after)]
        rows.append([group, mw(values[0]), mw(values[1]), mw(values[1] - values[0])])
    table("Power groups, workload", ["group", "1.1 mW", "1.2 mW", "change"], rows)

    for key, limit in (("family", 14), ("vt", None), ("origin", None), ("unit", None)):
        compare(before, after, key, "combinational", f"Combinational group by {key}", limit)

    for cells in (before, after):
        for cell in cells.values():
            cell["unit and loads"] = f"{cell['unit']}, {cell['drives']}"
            cell["unit and origin"] = f"{cell['unit']}, {cell['origin']}"
            cell["unit, origin and loads"] = f"{cell['unit']}, {cell['origin']}, {cell['drives']}"
    compare(before, after, "unit and loads", "combinational", "Combinational group by unit and what the cell drives",
            12)
    compare(before, after, "unit and origin", "combinational", "Combinational group by unit and origin", 12)
    compare(before, after, "unit, origin and loads", "combinational",
            "Combinational group by unit, origin and what the cell drives", 16)

    # the same with the bank macros' inputs at their recorded activity
    for label, directory, netlist, gated in (("1.1", sys.argv[1], sys.argv[2], gated_before),
                                            ("1.2", sys.argv[3], sys.argv[4], gated_after)):
        recorded, _ = read_release(f"{directory}/macro_inputs", netlist, gated, with_flops=False)
        pins = [line.split() for line in open(f"{directory}/macro_inputs.txt")]
        propagated = sum(float(pin[-2]) for pin in pins) / len(pins) / EDGES_PER_S
        bench = sum(float(pin[-1]) for pin in pins) / len(pins) / EDGES_PER_S
        combinational = [c for c in recorded.values() if c["group"] == "combinational"]
        bank = [c for c in combinational if c["unit"] == "u_bank_array"]
        print(f"\nrelease {label}, {len(pins)} bank macro inputs: {propagated:.3f} toggles per cycle propagated, "
              f"{bench:.3f} recorded; with the recorded activity the combinational group is "
              f"{mw(sum(c['total'] for c in combinational))} mW (internal {mw(sum(c['internal'] for c in combinational))}, "
              f"switching {mw(sum(c['switching'] for c in combinational))}), of it u_bank_array "
              f"{mw(sum(c['total'] for c in bank))} mW")

    # toggle rates and load of the combinational cells by origin
    rows = []
    for name in sorted({c["origin"] for c in list(before.values()) + list(after.values())}):
        row = [name]
        for cells in (before, after):
            chosen = [c for c in cells.values() if c["group"] == "combinational" and c["origin"] == name]
            density = sum(c["density"] for c in chosen)
            switching = sum(c["switching"] for c in chosen)
            load = switching / (0.5 * SUPPLY ** 2 * density) * 1e15 if density else 0.0
            row += [len(chosen), f"{density / max(len(chosen), 1) / EDGES_PER_S:.3f}", f"{load:.2f}"]
        rows.append(row)
    table("Combinational toggles per cycle per output and switched load (fF) by origin",
          ["origin", "cells 1.1", "toggles 1.1", "load 1.1", "cells 1.2", "toggles 1.2", "load 1.2"], rows)

    cone = [c for c in after.values() if c["enable"] and c["group"] == "combinational"]
    only = [c for c in after.values() if c["enable_only"] and c["group"] == "combinational"]
    print(f"\ncells that drive only leaf-gate enables in 1.2: {len(only)} cells, {mw(sum(c['total'] for c in only))} mW "
          f"(internal {mw(sum(c['internal'] for c in only))}, switching {mw(sum(c['switching'] for c in only))}, "
          f"leakage {mw(sum(c['leakage'] for c in only))})")
    print(f"\nleaf-gate enable cone of 1.2: {len(cone)} cells, {mw(sum(c['total'] for c in cone))} mW "
          f"(internal {mw(sum(c['internal'] for c in cone))}, switching {mw(sum(c['switching'] for c in cone))}, "
          f"leakage {mw(sum(c['leakage'] for c in cone))})")

    # leakage by group and threshold
    rows = []
    for group in ("sequential", "combinational", "clock"):
        for vt in ("RVT", "LVT", "SLVT"):
            values = [sum(c["leakage"] for c in cells.values() if c["group"] == group and c["vt"] == vt)
                      for cells in (before, after)]
            counts = [sum(1 for c in cells.values() if c["group"] == group and c["vt"] == vt and c["family"]
                          not in ("FILLER", "TAPCELL", "DECAP")) for cells in (before, after)]
            rows.append([group, vt, counts[0], counts[1], mw(values[0]), mw(values[1]), mw(values[1] - values[0])])
    table("Leakage by group and threshold", ["group", "vt", "cells 1.1", "cells 1.2", "mW 1.1", "mW 1.2", "change"],
          rows)

    # flops by unit and gating: what the clock, the data and scan inputs and the rest draw
    def flop_sums(cells, flops, gated_test):
        result = collections.defaultdict(collections.Counter)
        for name, flop in flops.items():
            cell = cells[name]
            entry = result[(cell["unit"], gated_test(name))]
            entry["count"] += 1
            entry["total"] += cell["total"]
            entry["clock"] += cell["total"] - flop["clock_stopped"]
            entry["inputs"] += flop["clock_stopped"] - flop["inputs_stopped"]
            entry["rest"] += flop["inputs_stopped"]
            entry["leakage"] += cell["leakage"]
            entry["slvt"] += cell["vt"] == "SLVT"
            for pin in ("CLK", "D", "SI"):
                if flop[pin][0] != "-":
                    entry[pin] += float(flop[pin][0]) / EDGES_PER_S
            if flop["CLK"][2] not in ("-", ""):
                entry["slew"] += float(flop["CLK"][2])
        return result

    first = flop_sums(before, before_flops, gated_before)
    second = flop_sums(after, after_flops, gated_after)
    rows = []
    total = collections.Counter()
    for unit in sorted({key[0] for key in first if key[1]}):
        a, b = first[(unit, True)], second[(unit, True)]
        share = (b["CLK"] / b["count"]) / (a["CLK"] / a["count"])
        removed = a["clock"] * (1 - share)
        expected = a["total"] - removed
        gap = b["total"] - expected
        rows.append([unit, a["count"], mw(a["total"]), mw(a["clock"]), f"{share:.3f}", mw(removed), mw(b["total"]),
                     mw(gap), mw(b["clock"] - a["clock"] * share), mw(b["inputs"] - a["inputs"]),
                     mw(b["rest"] - a["rest"]), f"{a['D'] / a['count']:.3f}", f"{b['D'] / b['count']:.3f}",
                     f"{a['slew'] / a['count']:.1f}", f"{b['slew'] / b['count']:.1f}", a["slvt"], b["slvt"],
                     f"{a['clock'] * 1e6 / a['CLK']:.3f}", f"{b['clock'] * 1e6 / b['CLK']:.3f}"])
        for key, value in (("count", a["count"]), ("total", a["total"]), ("clock", a["clock"]), ("removed", removed),
                           ("after", b["total"]), ("gap", gap), ("gap_clock", b["clock"] - a["clock"] * share),
                           ("gap_inputs", b["inputs"] - a["inputs"]), ("gap_rest", b["rest"] - a["rest"]),
                           ("d_before", a["D"]), ("d_after", b["D"])):
            total[key] += value
    rows.append(["all gated", total["count"], mw(total["total"]), mw(total["clock"]), "", mw(total["removed"]),
                 mw(total["after"]), mw(total["gap"]), mw(total["gap_clock"]), mw(total["gap_inputs"]),
                 mw(total["gap_rest"]), f"{total['d_before'] / total['count']:.3f}",
                 f"{total['d_after'] / total['count']:.3f}", "", "", "", "", "", ""])
    table("Gated flops by unit: release 1.1 power and its clock part, clocked share in 1.2, clock power removed, "
          "release 1.2 power, and the gap to 1.1 less the removed part, split by clock, inputs and rest (mW); "
          "D toggles per flop per cycle, mean clock pin slew (ps), SLVT flops, clock power per flop and edge",
          ["unit", "flops", "1.1", "clock 1.1", "share", "removed", "1.2", "gap", "clock", "inputs", "rest",
           "D 1.1", "D 1.2", "slew 1.1", "slew 1.2", "SLVT 1.1", "SLVT 1.2", "uW/edge 1.1", "uW/edge 1.2"], rows)

    rows = []
    total = collections.Counter()
    for unit in sorted({key[0] for key in list(first) + list(second) if not key[1]}):
        a, b = first[(unit, False)], second[(unit, False)]
        if not a["count"] and not b["count"]:
            continue
        rows.append([unit, a["count"], b["count"], mw(a["total"]), mw(b["total"]), mw(b["total"] - a["total"]),
                     mw(b["clock"] - a["clock"]), mw(b["inputs"] - a["inputs"]), mw(b["rest"] - a["rest"]),
                     f"{a['slew'] / max(a['count'], 1):.1f}", f"{b['slew'] / max(b['count'], 1):.1f}",
                     a["slvt"], b["slvt"]])
        for key in ("count", "total", "clock", "inputs", "rest", "slvt"):
            total[key + "_a"] += a[key]
            total[key + "_b"] += b[key]
    rows.append(["all ungated", total["count_a"], total["count_b"], mw(total["total_a"]), mw(total["total_b"]),
                 mw(total["total_b"] - total["total_a"]), mw(total["clock_b"] - total["clock_a"]),
                 mw(total["inputs_b"] - total["inputs_a"]), mw(total["rest_b"] - total["rest_a"]), "", "",
                 total["slvt_a"], total["slvt_b"]])
    table("Ungated flops by unit: power in 1.1 and 1.2 and the change split by clock, inputs and rest (mW), "
          "mean clock pin slew (ps) and SLVT flops",
          ["unit", "flops 1.1", "flops 1.2", "1.1", "1.2", "change", "clock", "inputs", "rest", "slew 1.1",
           "slew 1.2", "SLVT 1.1", "SLVT 1.2"], rows)

    for label, cells, flops, test in (("1.1", before, before_flops, gated_before),
                                      ("1.2", after, after_flops, gated_after)):
        types = collections.defaultdict(collections.Counter)
        for name, flop in flops.items():
            cell = cells[name]
            entry = types[(cell["ref"], "gated" if test(name) else "ungated")]
            entry["count"] += 1
            entry["total"] += cell["total"]
            entry["clock"] += cell["total"] - flop["clock_stopped"]
            entry["edges"] += float(flop["CLK"][0]) / EDGES_PER_S
        table(f"Flops by type, release {label}: power, its clock part (mW) and clock power per flop and edge (uW)",
              ["type", "flops", "count", "mW", "clock mW", "uW per edge"],
              [[ref, kind, e["count"], mw(e["total"]), mw(e["clock"]),
                f"{e['clock'] * 1e6 / max(e['edges'], 1e-9):.3f}"] for (ref, kind), e in sorted(types.items())])

if __name__ == "__main__":
    main()
