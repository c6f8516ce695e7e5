#!/usr/bin/env python3
# the threshold-voltage recovery against the netlist before it: only moves
# up in flavour, and none in a clock network, a transmit or forwarded-clock path, a
# receive capture leaf or a spare
import argparse
import re
import sys

import power_breakdown

HELD = re.compile(r"^(lane_|tx\d_clock_port|rx\d_hold|lift_|clkbuf|clkinv|spare_)|u_clock_forward|u_lane_tx\.word|u_lane_rx\.word")


def footprint(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    before = power_breakdown.read_netlist(args.before)
    after = power_breakdown.read_netlist(args.after)
    drivers, loads = power_breakdown.connectivity(before)
    clock_cells = power_breakdown.clock_network(before, loads, ["core_clk", "link_clk", "rx0_clk", "rx1_clk", "rx2_clk", "rx3_clk"])
    transmit = set()
    for net in drivers:
        if re.match(r"tx\d_(data|ctrl|clk)", net):
            transmit.update(power_breakdown.backward_buffers(before, drivers, net))

    failures = []
    if set(before) != set(after):
        failures.append("the instances differ: %d only before, %d only after" % (
            len(set(before) - set(after)), len(set(after) - set(before))))
    moved = {"SL to L": 0, "SL to R": 0, "L to R": 0}
    for name in sorted(set(before) & set(after)):
        old, new = before[name][0], after[name][0]
        if old == new:
            continue
        if footprint(old) != footprint(new) or before[name][1] != after[name][1]:
            failures.append("%s changed from %s to %s, or its nets changed" % (name, old, new))
            continue
        step = "%s to %s" % (old.rsplit("_", 1)[1], new.rsplit("_", 1)[1])
        if step not in moved:
            failures.append("%s went %s (%s to %s), not up in flavour" % (name, step, old, new))
            continue
        moved[step] += 1
        if name in clock_cells or name in transmit or HELD.search(name) or old.startswith(("ICG", "TIE")):
            failures.append("%s (%s) is held, but went from %s to %s" % (name, old, old, new))
    print("recovery check: %d cells SLVT to LVT, %d SLVT to RVT, %d LVT to RVT; %d clock network cells and %d transmit "
          "path cells held" % (moved["SL to L"], moved["SL to R"], moved["L to R"], len(clock_cells), len(transmit)))
    for failure in failures[:20]:
        print("FAILED " + failure)
    if failures:
        print("FAILED %d faults in all" % len(failures))
        sys.exit(1)
    print("recovery check passed")


if __name__ == "__main__":
    main()
