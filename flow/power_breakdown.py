#!/usr/bin/env python3
# power/instances.tsv of each corner by unit, threshold voltage and role
import argparse
import collections
import csv
import json
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")

ROLES = [
    "clock tree buffers and inverters",
    "clock gates",
    "flops",
    "transmit and forwarded-clock paths",
    "hold buffers",
    "receive delay cells",
    "port buffers",
    "added by timing repair",
    "resized by timing repair",
    "synthesized logic",
    "tie cells",
    "spares",
]


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances as name -> (master, {pin: net}), and the module's ports."""
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = {}
    for master, name, pins in STATEMENT.findall(body):
        if master in ("input", "output", "wire", "inout", "assign", "endmodule", "module"):
            continue
        connections = {pin: clean(net) for pin, net in PIN.findall(pins + " ")}
        instances[clean(name)] = (master, connections)
    return instances


def cell_family(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def threshold(master):
    found = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return {"R": "RVT", "L": "LVT", "SL": "SLVT"}[found.group(1)] if found else "macro"


def unit_of(name):
    if name.startswith("spare_"):
        return "spares"
    head = name.split(".")[0]
    if "." in name and head.startswith(("u_", "g_")):
        return re.sub(r"\[\d+\]$", "", head)
    return None


def connectivity(instances):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (not master.endswith(("_R", "_L", "_SL")) and pin.startswith(("rd_out", "r0_rd_out"))):
                drivers[net] = name
            else:
                loads[net].append((name, pin))
    return drivers, loads


def is_buffer(master):
    return re.match(r"(BUF|INV|HB\d|CKINV)", master) is not None


def clock_network(instances, loads, roots):
    """Buffers, inverters and gates reached from the clock ports through clock pins."""
    seen = set()
    todo = list(roots)
    while todo:
        net = todo.pop()
        for name, pin in loads.get(net, []):
            master = instances[name][0]
            if name in seen:
                continue
            through = is_buffer(master) and pin == "A" or master.startswith("ICG") and pin == "CLK"
            if not through:
                continue
            seen.add(name)
            for out_pin in ("Y", "GCLK"):
                if out_pin in instances[name][1]:
                    todo.append(instances[name][1][out_pin])
    return seen


def backward_buffers(instances, drivers, net, limit=12):
    """The buffers and inverters that drive a port, back to the first other cell."""
    chain = []
    while net in drivers and limit:
        name = drivers[net]
        master = instances[name][0]
        chain.append(name)
        if not is_buffer(master):
            break
        net = instances[name][1].get("A")
        limit -= 1
    return chain


def assign_units(instances, drivers, named):
    """Each unnamed cell gets the unit of the nearest named register, gate,
    macro or port that it feeds, by a breadth-first search backwards."""
    unit = dict(named)
    frontier = [name for name in named]
    while frontier:
        following = []
        for name in frontier:
            for pin, net in instances[name][1].items():
                if pin in OUTPUT_PINS:
                    continue
                driver = drivers.get(net)
                if driver is not None and driver not in unit:
                    unit[driver] = unit[name]
                    following.append(driver)
        frontier = following
    return unit


def read_power(path):
    power = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = tuple(float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w", "total_w"))
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("synth")
    parser.add_argument("--power", action="append", required=True, help="LABEL=instances.tsv, the first is the workload's corner")
    parser.add_argument("--title", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--json", help="the groups' figures, for flow/power_compare.py")
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    synthesized = read_netlist(args.synth)
    drivers, loads = connectivity(instances)
    corners = []
    for entry in args.power:
        label, path = entry.split("=", 1)
        corners.append((label, read_power(path)))
    first_label, first = corners[0]

    missing = [name for name in first if first[name][3] > 0 and name not in instances]
    if missing:
        sys.exit(f"power_breakdown: {len(missing)} instances with power are not in the netlist, such as {missing[0]}")

    clock_roots = ["core_clk", "link_clk", "rx0_clk", "rx1_clk", "rx2_clk", "rx3_clk"]
    clock_cells = clock_network(instances, loads, clock_roots)
    transmit = set()
    for name in instances:
        if re.match(r"g_tx_lane\[\d\]\.u_lane_tx\.(word|u_clock_forward)", name) or "u_clock_forward" in name \
                or re.match(r"tx\d_clock_port", name) or re.match(r"lane_tx\d_clock", name):
            transmit.add(name)
    for net in list(drivers):
        if re.match(r"tx\d_(data|ctrl|clk)", net):
            transmit.update(backward_buffers(instances, drivers, net))

    named = {}
    for name in instances:
        unit = unit_of(name)
        if unit:
            named[name] = unit
    for net in list(loads):
        if re.match(r"(rsp|req)_", net):
            for chain_name in backward_buffers(instances, drivers, net):
                named.setdefault(chain_name, "ports")
    unit = assign_units(instances, drivers, named)

    def role(name):
        master = instances[name][0]
        if name.startswith("spare_"):
            return "spares"
        if name in transmit:
            return "transmit and forwarded-clock paths"
        if master.startswith("ICG"):
            return "clock gates"
        if name in clock_cells:
            return "clock tree buffers and inverters"
        if master.startswith(("SDF", "DFF", "DLL", "DHL")):
            return "flops"
        if master.startswith("TIE"):
            return "tie cells"
        if name.startswith("hold"):
            return "hold buffers"
        if re.match(r"rx\d_hold", name):
            return "receive delay cells"
        if re.match(r"(input|output)\d+$", name):
            return "port buffers"
        if name not in synthesized:
            return "added by timing repair"
        if synthesized[name][0] != master:
            return "resized by timing repair"
        return "synthesized logic"

    groups = {key: collections.defaultdict(lambda: [0] + [0.0] * (4 * len(corners))) for key in ("unit", "vt", "role", "family")}
    totals = [0.0] * (4 * len(corners))
    for name, (master, _) in instances.items():
        if threshold(master) == "macro":
            continue
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        values = []
        for _, power in corners:
            values.extend(power.get(name, (0.0, 0.0, 0.0, 0.0)))
        keys = {"unit": unit.get(name, "flow, unattached"), "vt": threshold(master), "role": role(name),
                "family": re.sub(r"x.*$", "", cell_family(master))}
        for group, key in keys.items():
            entry = groups[group][key]
            entry[0] += 1
            for index, value in enumerate(values):
                entry[index + 1] += value
        for index, value in enumerate(values):
            totals[index] += value

    lines = [args.title, "=" * len(args.title), ""]
    lines.append("Generated by flow/power_breakdown.py. Power in mW; the cells only, without macros, fill, decap and taps.")
    lines.append("")
    header = ["count"]
    for label, _ in corners:
        header += [f"{label} internal", f"{label} switching", f"{label} leakage", f"{label} total"]

    def table(title, group, order=None):
        rows = groups[group]
        keys = order if order else sorted(rows, key=lambda key: -rows[key][4])
        lines.extend([title, "-" * len(title), ""])
        widths = [34] + [max(9, len(column)) for column in header]
        rule = " ".join("=" * width for width in widths)
        lines.append(rule)
        lines.append(" ".join(text.ljust(width) for text, width in zip([group] + header, widths)))
        lines.append(rule)
        for key in keys:
            if key not in rows:
                continue
            entry = rows[key]
            cells = [str(key), str(entry[0])] + [f"{value:.4f}" for value in entry[1:]]
            lines.append(" ".join(text.ljust(width) for text, width in zip(cells, widths)))
        count = sum(rows[key][0] for key in rows)
        cells = ["all cells", str(count)] + [f"{value:.4f}" for value in totals]
        lines.append(" ".join(text.ljust(width) for text, width in zip(cells, widths)))
        lines.append(rule)
        lines.append("")

    table("By role", "role", ROLES)
    table("By threshold voltage", "vt", ["RVT", "LVT", "SLVT"])
    table("By unit", "unit")
    table("By cell family", "family")
    open(args.output, "w").write("\n".join(lines))
    if args.json:
        labels = [label for label, _ in corners]
        figures = {group: {key: dict(count=entry[0], **{"%s %s" % (label, part): entry[1 + 4 * k + j]
                                                          for k, label in enumerate(labels)
                                                          for j, part in enumerate(("internal", "switching", "leakage", "total"))})
                           for key, entry in groups[group].items()}
                   for group in groups}
        figures["all"] = {"all cells": dict(count=sum(e[0] for e in groups["vt"].values()),
                                            **{"%s %s" % (label, part): totals[4 * k + j]
                                               for k, label in enumerate(labels)
                                               for j, part in enumerate(("internal", "switching", "leakage", "total"))})}
        json.dump(figures, open(args.json, "w"), indent=1)
    print(f"power_breakdown: {len(instances)} instances, cells' own {first_label} total {totals[3]:.3f} mW")


if __name__ == "__main__":
    main()
