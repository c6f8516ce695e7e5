#!/usr/bin/env python3
"""Holds the spare clusters of a layout to the plan of the specification."""
import argparse
import collections
import math
import re
import sys

# one cluster, as the specification gives it
MIX = {
    "SDFHx1_ASAP7_75t_SL": 2,
    "XOR2x1_ASAP7_75t_SL": 1,
    "AO22x1_ASAP7_75t_SL": 1,
    "AOI21x1_ASAP7_75t_SL": 1,
    "OAI21x1_ASAP7_75t_SL": 1,
    "NAND2x1_ASAP7_75t_SL": 2,
    "NOR2x1_ASAP7_75t_SL": 2,
    "BUFx2_ASAP7_75t_SL": 2,
    "INVx2_ASAP7_75t_SL": 2,
    "TIEHIx1_ASAP7_75t_SL": 1,
    "TIELOx1_ASAP7_75t_SL": 2,
}
INPUTS = {
    "SDFHx1_ASAP7_75t_SL": ["D", "SE", "SI", "CLK"],
    "XOR2x1_ASAP7_75t_SL": ["A", "B"],
    "AO22x1_ASAP7_75t_SL": ["A1", "A2", "B1", "B2"],
    "AOI21x1_ASAP7_75t_SL": ["A1", "A2", "B"],
    "OAI21x1_ASAP7_75t_SL": ["A1", "A2", "B"],
    "NAND2x1_ASAP7_75t_SL": ["A", "B"],
    "NOR2x1_ASAP7_75t_SL": ["A", "B"],
    "BUFx2_ASAP7_75t_SL": ["A"],
    "INVx2_ASAP7_75t_SL": ["A"],
    "TIEHIx1_ASAP7_75t_SL": [],
    "TIELOx1_ASAP7_75t_SL": [],
}
OUTPUTS = {"Y", "QN", "H", "L"}
SHARE = 0.01
TIE_FANOUT = 16


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("plan")
    parser.add_argument("def_file")
    args = parser.parse_args()

    # the plan: units, their logic and their clusters
    logic = 0
    units = {}
    cluster_unit = {}
    cluster_fence = {}
    for line in open(args.plan):
        words = line.split()
        if words[:1] == ["logic_cells"]:
            logic = int(words[1])
        elif words[:1] == ["unit"]:
            units[words[1]] = int(words[3])
        elif words[:1] == ["cluster"]:
            cluster_unit[words[1]] = words[3]
            cluster_fence[words[1]] = words[5]
    if not logic or not units or not cluster_unit:
        sys.exit("check_spares: %s lacks its logic count, units or clusters" % args.plan)

    text = open(args.def_file).read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM) \( (\d+) (\d+) \)", components, re.M):
        cells[match.group(1)] = (match.group(2), int(match.group(4)), int(match.group(5)))
    fences = {}
    for line in re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M).group(1).strip().splitlines():
        fences[line.split()[1]] = [tuple(map(int, box)) for box in
                                   re.findall(r"\( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)]
    group_of = {}
    groups = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.S | re.M)
    for entry in groups.group(1).split(";"):
        words = entry.split()
        for member in words[2:]:
            if member.startswith("+"):
                break
            group_of[member] = words[1]
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    pins_of = {}
    net_of = {}
    for match in re.finditer(r"^\s*- (\S+)((?:\s*\( \S+ \S+ \))*)", nets, re.M):
        pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        pins_of[match.group(1)] = pins
        for pin in pins:
            net_of[pin] = match.group(1)

    failures = []

    # clusters by unit, in proportion to each unit's logic
    per_cluster = collections.defaultdict(collections.Counter)
    for name, (master, _, _) in cells.items():
        found = re.match(r"^(spare_\d+)_", name)
        if found:
            per_cluster[found.group(1)][master] += 1
    for cluster in per_cluster:
        if cluster not in cluster_unit:
            failures.append("%s is in the layout but not in the plan" % cluster)
    total = round(SHARE * logic / sum(count for master, count in MIX.items() if not master.startswith("TIELO")))
    shares = {unit: count * total / logic for unit, count in units.items()}
    expected = {unit: max(1, math.floor(share)) for unit, share in shares.items()}
    for unit in sorted(units, key=lambda unit: shares[unit] - math.floor(shares[unit]), reverse=True):
        if sum(expected.values()) >= total:
            break
        expected[unit] += 1
    placed = collections.Counter(cluster_unit[c] for c in per_cluster if c in cluster_unit)
    for unit in units:
        print("unit %-14s logic %6d clusters %3d planned %3d" % (unit, units[unit], placed[unit], expected[unit]))
        if placed[unit] != expected[unit]:
            failures.append("unit %s has %d clusters, not %d" % (unit, placed[unit], expected[unit]))
    if len(per_cluster) != total:
        failures.append("%d clusters, not %d" % (len(per_cluster), total))

    # each cluster's cells, inside its fence or outside every fence
    for cluster in sorted(cluster_unit):
        mix = per_cluster.get(cluster, collections.Counter())
        if mix != collections.Counter(MIX):
            missing = collections.Counter(MIX) - mix
            extra = mix - collections.Counter(MIX)
            failures.append("cluster %s lacks %s and has %s more" % (
                cluster, dict(missing) or "nothing", dict(extra) or "nothing"))
        fence = cluster_fence[cluster]
        for name, (master, x, y) in cells.items():
            if not name.startswith(cluster + "_"):
                continue
            inside = [f for f, boxes in fences.items() if any(b[0] <= x < b[2] and b[1] <= y < b[3] for b in boxes)]
            if (inside[:1] or ["-"])[0] != fence or group_of.get(name, "-") != fence:
                failures.append("%s stands in %s and its group is %s, not %s" % (
                    name, inside[:1] or "no fence", group_of.get(name, "none"), fence))

    # inputs held by the cluster's tie cells, outputs driving nothing
    ties = 0
    for name, (master, _, _) in sorted(cells.items()):
        found = re.match(r"^(spare_\d+)_", name)
        if not found:
            continue
        cluster = found.group(1)
        for pin in INPUTS.get(master, []):
            net = net_of.get((name, pin))
            drivers = [p for p in pins_of.get(net, []) if p[1] in OUTPUTS]
            if net is None or len(drivers) != 1 or not drivers[0][0].startswith(cluster + "_tielo_") or \
                    cells.get(drivers[0][0], ("",))[0] != "TIELOx1_ASAP7_75t_SL":
                failures.append("input %s of %s is not held by a tie cell of %s" % (pin, name, cluster))
        for pin in OUTPUTS:
            net = net_of.get((name, pin))
            if net is None:
                continue
            loads = [p for p in pins_of[net] if p != (name, pin)]
            if master.startswith("TIELO"):
                ties += 1
                if len(loads) > TIE_FANOUT or any(not p[0].startswith(cluster + "_") for p in loads):
                    failures.append("tie cell %s holds %d pins, some outside %s" % (name, len(loads), cluster))
            elif loads:
                failures.append("output %s of %s drives %s" % (pin, name, " ".join("%s/%s" % p for p in loads[:3])))
    print("%d clusters, %d spare cells, %d tie nets" % (
        len(per_cluster), sum(sum(m.values()) for m in per_cluster.values()), ties))

    for failure in failures:
        print("FAILED " + failure)
    if failures:
        sys.exit(1)
    print("spare check passed")


if __name__ == "__main__":
    main()
