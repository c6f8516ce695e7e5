#!/usr/bin/env python3
"""Copies the next-state cones of named registers from a new synthesis into a released one."""
import argparse
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
INSTANCE = re.compile(r"^(\s*)([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def read(path):
    text = open(path).read()
    if text.count("endmodule") != 1 or "assign " in text:
        sys.exit("patch_synth: %s is not one flat module without assignments" % path)
    cells = {}
    order = []
    for found in INSTANCE.finditer(text):
        master, name, body = found.group(2), found.group(3).strip(), found.group(4)
        if master in KEYWORDS:
            continue
        pins = [(pin, net.strip()) for pin, net in PIN.findall(body)]
        if not pins:
            sys.exit("patch_synth: no pins on %s in %s" % (name, path))
        cells[name] = (master, pins, found.span())
        order.append(name)
    if not cells:
        sys.exit("patch_synth: no cells in %s" % path)
    drivers = {}
    loads = {}
    for name, (master, pins, _) in cells.items():
        for pin, net in pins:
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return text, cells, order, drivers, loads


def stops(master, pins):
    return master.startswith("fake") or any(pin in ("CLK", "clk") for pin, _ in pins)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("resynthesized")
    parser.add_argument("out")
    parser.add_argument("registers", help="file with the registers whose next state changes, one a line")
    parser.add_argument("--prefix", default="eco_1_2_")
    args = parser.parse_args()
    text, cells, order, drivers, loads = read(args.released)
    ports = set(re.findall(r"^\s*(?:input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", text, re.M))
    if not ports:
        sys.exit("patch_synth: no ports in %s" % args.released)
    _, new_cells, _, new_drivers, _ = read(args.resynthesized)

    # the cone of each register's D in the new netlist, to registers and ports
    copied = {}
    renamed = {}

    def net_in_released(net):
        if net in renamed:
            return renamed[net]
        if re.match(r"^\d+'b[01]$", net):
            return net
        driver = new_drivers.get(net)
        if driver is None:
            renamed[net] = net
            return net
        name, pin = driver
        master, pins, _ = new_cells[name]
        if stops(master, pins):
            if name not in cells:
                sys.exit("patch_synth: %s feeds the cone but is not in %s" % (name, args.released))
            released_net = dict(cells[name][1]).get(pin)
            if released_net is None:
                sys.exit("patch_synth: %s has no pin %s in %s" % (name, pin, args.released))
            renamed[net] = released_net
            return released_net
        renamed[net] = args.prefix + net.strip("\\").replace("[", "_").replace("]", "_")
        copied[name] = None
        copied[name] = [(pin_name, net_in_released(pin_net)) for pin_name, pin_net in pins]
        return renamed[net]

    sys.setrecursionlimit(100000)
    rewired = {}
    registers = [line.strip() for line in open(args.registers) if line.strip() and not line.startswith("#")]
    if not registers:
        sys.exit("patch_synth: no register in %s" % args.registers)
    for register in registers:
        if register not in cells or register not in new_cells:
            sys.exit("patch_synth: register %s is missing from a netlist" % register)
        new_d = dict(new_cells[register][1]).get("D")
        if new_d is None:
            sys.exit("patch_synth: register %s has no D pin" % register)
        rewired[register] = net_in_released(new_d)

    # the released register takes the copied cone, and gates left without a load go
    old_d = {}
    for register, net in rewired.items():
        pins = cells[register][1]
        old_d[register] = dict(pins)["D"]
        cells[register] = (cells[register][0], [(pin, net if pin == "D" else old) for pin, old in pins],
                           cells[register][2])
        loads[old_d[register]] = [load for load in loads[old_d[register]] if load != (register, "D")]
    removed = set()
    queue = list(old_d.values())
    while queue:
        net = queue.pop()
        if loads.get(net) or net not in drivers or net.split("[")[0].strip() in ports:
            continue
        name, _ = drivers[net]
        master, pins, _ = cells[name]
        if name in removed or stops(master, pins):
            continue
        if any(loads.get(out_net) for pin, out_net in pins if pin in OUTPUTS):
            continue
        removed.add(name)
        for pin, in_net in pins:
            if pin not in OUTPUTS:
                loads[in_net] = [load for load in loads.get(in_net, []) if load[0] != name]
                queue.append(in_net)

    # the new text: released cells in place, the cone appended
    pieces = []
    position = 0
    for name in order:
        start, end = cells[name][2]
        pieces.append(text[position:start])
        if name in removed:
            pieces.append("")
        elif name in rewired:
            original = text[start:end]
            changed = re.sub(r"\.D\(\s*%s\s*\)" % re.escape(old_d[name]), ".D(%s)" % rewired[name], original)
            if changed == original:
                sys.exit("patch_synth: the D pin of %s was not rewired" % name)
            pieces.append(changed)
        else:
            pieces.append(text[start:end])
        position = end
    tail = text[position:]

    # new wires ahead of the first cell, which the rewired registers may follow
    wires = sorted({net for net in renamed.values() if net.startswith(args.prefix)})
    pieces[0] = pieces[0] + "".join("  wire %s;\n" % net for net in wires)
    added = []
    for name, pins in copied.items():
        master = new_cells[name][0]
        copy_name = args.prefix + name.strip("\\").strip()
        body = ",\n    ".join(".%s(%s)" % pin for pin in pins)
        added.append(" %s %s (%s);" % (master, copy_name, body))
    tail = tail.replace("endmodule", "\n".join(added) + "\nendmodule", 1)
    with open(args.out, "w") as out:
        out.write("/* generated by flow/patch_synth.py from %s and %s */\n" % (args.released, args.resynthesized))
        out.write("".join(pieces) + tail)
    print("patch_synth: %d cells copied, %d released cells removed, %d registers rewired"
          % (len(copied), len(removed), len(rewired)))


if __name__ == "__main__":
    main()
