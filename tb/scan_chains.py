#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 16
CHAIN_CLOCKS = ["core_clk"] * 10 + ["link_clk"] * 2 + [f"rx{lane}_clk" for lane in range(4)]

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
OUTPUT_PINS = {"Y", "QN", "GCLK", "H", "L"}


def read_netlist(path):
    text = open(path).read()
    cells = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                driver[net] = (name, pin)
    return text, cells, driver


def kind(master):
    if re.match(r"(BUF|HB)", master):
        return "buffer"
    if re.match(r"(INV|CKINV)", master):
        return "inverter"
    if master.startswith("SDF"):
        return "scan_flop"
    if master.startswith("ICG"):
        return "clock_gate"
    return "other"


def clock_of(cells, driver, net):
    inverted = False
    for _ in range(256):
        if net not in driver:
            return net, inverted
        name, _pin = driver[net]
        master, pins = cells[name]
        cell_kind = kind(master)
        if cell_kind == "clock_gate":
            net = pins["CLK"]
        elif cell_kind in ("buffer", "inverter"):
            net = pins["A"]
            inverted ^= cell_kind == "inverter"
        else:
            raise ValueError(f"clock net {net} is driven by {master} {name}")
    raise ValueError(f"clock net {net} has no root")


def trace(cells, driver, chain):
    net = f"scan_out[{chain}]"
    port = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    while net != port:
        if net not in driver:
            raise ValueError(f"chain {chain}: net {net} has no driver after {len(flops)} flops")
        name, pin = driver[net]
        master, pins = cells[name]
        cell_kind = kind(master)
        if cell_kind == "scan_flop" and pin == "QN":
            flops.append(name)
            inversions += 1
            net = pins["SI"]
        elif cell_kind == "buffer":
            net = pins["A"]
        elif cell_kind == "inverter":
            inversions += 1
            net = pins["A"]
        else:
            raise ValueError(f"chain {chain}: net {net} is driven by {master} {name}")
        if len(flops) > len(cells):
            raise ValueError(f"chain {chain} loops")
    flops.reverse()
    return flops, inversions % 2 == 1


def latency(cells, driver, flops):
    # Times are in quarter cycles. The testbench drives and samples at 1, the
    # rising edge is at 2 and the falling edge at 0, so a flop on an inverted
    # clock passes its bit on half a cycle early.
    time = 1
    roots = set()
    for name in flops:
        master, pins = cells[name]
        root, inverted = clock_of(cells, driver, pins["CLK"])
        roots.add(root)
        falling = master.startswith("SDFL") != inverted
        edge = 0 if falling else 2
        time += (edge - time) % 4 or 4
    time += (1 - time) % 4
    return (time - 1) // 4, roots


def cut(text, cells, flops, chain, path):
    victim = flops[len(flops) // 2]
    master, pins = cells[victim]
    pattern = re.compile(r"(^\s*" + re.escape(master) + r"\s+" + re.escape(victim) + r"\s*\(.*?\.SI\()\s*" + re.escape(pins["SI"]) + r"\s*\)", re.M | re.S)
    copy, count = pattern.subn(lambda match: match.group(1) + "1'b0)", text, count=1)
    if count != 1:
        raise ValueError(f"chain {chain}: SI of {victim} not found")
    with open(path, "w") as out:
        out.write(copy)
    return victim, len(flops) // 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("include", help="SV include written with the chains' lengths, latencies and inversions")
    parser.add_argument("--cut", type=int, metavar="CHAIN", help="chain to cut in a copy of the netlist")
    parser.add_argument("--copy", help="path of the cut copy")
    parser.add_argument("--spares", metavar="PREFIX",
                        help="scan flops named PREFIX* with every input on a tie cell are spares, off the chains")
    args = parser.parse_args()
    if (args.cut is None) != (args.copy is None):
        parser.error("--cut and --copy go together")

    text, cells, driver = read_netlist(args.netlist)
    lengths, latencies, inverts = [], [], []
    chain_flops = []
    for chain in range(CHAINS):
        flops, inverted = trace(cells, driver, chain)
        cycles, roots = latency(cells, driver, flops)
        lengths.append(len(flops))
        latencies.append(cycles)
        inverts.append(int(inverted))
        chain_flops.append(flops)
        print(f"chain {chain}: {len(flops)} flops on {' '.join(sorted(roots))}, "
              f"{cycles} shift cycles, {'inverting' if inverted else 'not inverting'}")
        if roots != {CHAIN_CLOCKS[chain]}:
            print(f"chain {chain} should shift on {CHAIN_CLOCKS[chain]} alone", file=sys.stderr)
            sys.exit(1)

    # A spare flop joins a chain only when a metal fix puts it to use.
    spares = 0
    for name, (master, pins) in cells.items():
        if kind(master) != "scan_flop" or not args.spares or not name.startswith(args.spares):
            continue
        tied = all(pins.get(pin) in driver and cells[driver[pins[pin]][0]][0].startswith("TIELO")
                   for pin in ("D", "SE", "SI", "CLK"))
        if not tied:
            print(f"spare flop {name} has an input that no tie cell holds", file=sys.stderr)
            sys.exit(1)
        spares += 1
    flop_count = sum(1 for master, _ in cells.values() if kind(master) == "scan_flop")
    print(f"scan flops: {sum(lengths)} on chains, {spares} spares, {flop_count} in the netlist")
    if sum(lengths) + spares != flop_count:
        print("scan flops that no chain reaches", file=sys.stderr)
        sys.exit(1)

    with open(args.include, "w") as out:
        out.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};\n")
        out.write(f"localparam int CHAIN_LATENCY [{CHAINS}] = '{{{', '.join(map(str, latencies))}}};\n")
        out.write(f"localparam bit CHAIN_INVERTS [{CHAINS}] = '{{{', '.join(map(str, inverts))}}};\n")

    if args.cut is not None:
        victim, position = cut(text, cells, chain_flops[args.cut], args.cut, args.copy)
        print(f"chain {args.cut} cut at flop {position} ({victim}), SI tied to 0")


if __name__ == "__main__":
    main()
