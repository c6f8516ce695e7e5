#!/usr/bin/env python3
# the spare clusters of a layout against the plan of the specification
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
CLUSTERS = 55
# the farthest logic cell from a cluster centre in release 1.1
REACH_UM = 49.3
TIE_FANOUT = 16


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("plan")
    parser.add_argument("def_file")
    parser.add_argument("--used", metavar="MAPPING",
                        help="gate mapping of a fix: instance, pin and net of every connection it makes")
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
    used = {}
    if args.used:
        used = check_used(args.used, args.plan, components, nets, failures)

    # clusters by unit, in proportion to each unit's logic
    per_cluster = collections.defaultdict(collections.Counter)
    for name, (master, _, _) in cells.items():
        found = re.match(r"^(spare_\d+)_", name)
        if found:
            per_cluster[found.group(1)][master] += 1
    for cluster in per_cluster:
        if cluster not in cluster_unit:
            failures.append("%s is in the layout but not in the plan" % cluster)
    total = CLUSTERS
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
        # the guide regions of the placement are gone from a layout after the tree
        fence = cluster_fence[cluster] if cluster_fence[cluster] in fences else "-"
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
        if name in used:
            continue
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
    # every logic cell within reach of a cluster centre, by the cells' origins
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    centres = []
    for cluster in sorted(per_cluster):
        places = [(x, y) for name, (_, x, y) in cells.items() if name.startswith(cluster + "_")]
        centres.append((sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places)))
    farthest = (0.0, None)
    for name, (master, x, y) in cells.items():
        if name.startswith("spare_") or re.match(r"(FILLER|DECAP|TAPCELL|fake)", master):
            continue
        distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres) / dbu if centres else math.inf
        if distance > farthest[0]:
            farthest = (distance, name)
    print("farthest logic cell %.1f um from a cluster centre (%s), bound %.1f um" % (farthest[0], farthest[1], REACH_UM))
    if farthest[0] > REACH_UM:
        failures.append("logic cell %s is %.1f um from the nearest cluster centre, over %.1f um" % (
            farthest[1], farthest[0], REACH_UM))

    print("%d clusters, %d spare cells, %d tie nets" % (
        len(per_cluster), sum(sum(m.values()) for m in per_cluster.values()), ties))
    if args.used:
        print("%d spares used by %s, %d spares still tied" % (
            len(used), args.used, sum(sum(m.values()) for m in per_cluster.values()) - len(used) - ties))

    for failure in failures:
        print("FAILED " + failure)
    if failures:
        sys.exit(1)
    print("spare check passed")


def check_used(mapping_file, plan_file, components, nets, failures):
    # DEF escapes brackets in names, the mapping does not
    def plain(name):
        return name.replace("\\", "")

    mapping = collections.defaultdict(dict)
    for number, line in enumerate(open(mapping_file), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 3:
            sys.exit("check_spares: %s line %d is not 'instance pin net': %s" % (mapping_file, number, line.strip()))
        if words[1] in mapping[words[0]]:
            sys.exit("check_spares: %s line %d names pin %s of %s again" % (mapping_file, number, words[1], words[0]))
        mapping[words[0]][words[1]] = words[2]
    if not mapping:
        sys.exit("check_spares: %s holds no connection" % mapping_file)

    planned = {}
    for line in open(plan_file):
        words = line.split()
        if words[:1] == ["cell"]:
            planned[words[1]] = (words[2], int(words[3]), int(words[4]), words[5])
    if not planned:
        sys.exit("check_spares: %s lacks the places of its cells" % plan_file)

    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                             components, re.M):
        cells[plain(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    pins_of = {}
    net_of = {}
    for match in re.finditer(r"^\s*- (\S+)((?:\s*\( \S+ \S+ \))*)", nets, re.M):
        net = plain(match.group(1))
        pins_of[net] = [(plain(instance), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
        for pin in pins_of[net]:
            net_of[pin] = net

    # every spare cell where the plan put it
    for name, place in sorted(planned.items()):
        if cells.get(name) != place:
            failures.append("%s is %s, not %s at ( %d %d ) %s as planned" % (
                name, "%s at ( %d %d ) %s" % cells[name] if name in cells else "not in the layout", *place))

    def tie_of(net):
        for instance, pin in pins_of.get(net, []):
            if cells.get(instance, ("",))[0].startswith(("TIELO", "TIEHI")) and pin in OUTPUTS:
                return instance
        return None

    # each mapped pin on its net, and no pin of a used spare left over
    used = {}
    for instance, connections in sorted(mapping.items()):
        if instance not in cells:
            failures.append("%s of the mapping is not in the layout" % instance)
            continue
        master = cells[instance][0]
        spare = re.match(r"^spare_\d+_", instance) is not None
        if spare:
            used[instance] = master
            for pin in INPUTS.get(master, []) + sorted(OUTPUTS):
                if pin in connections:
                    continue
                if (instance, pin) in net_of:
                    failures.append("pin %s of used spare %s is on %s, which the mapping does not give" % (
                        pin, instance, net_of[(instance, pin)]))
                elif pin in INPUTS.get(master, []):
                    failures.append("input %s of used spare %s is on no net" % (pin, instance))
        for pin, net in sorted(connections.items()):
            if pin in INPUTS.get(master, []):
                kind = "input"
            elif spare and pin in OUTPUTS:
                kind = "output"
            elif spare:
                failures.append("%s is not a pin of %s (%s)" % (pin, instance, master))
                continue
            else:
                kind = "pin"
            actual = net_of.get((instance, pin))
            if actual == net:
                continue
            if actual is None:
                failures.append("%s %s of %s is on no net, not on %s" % (kind, pin, instance, net))
            elif tie_of(actual):
                failures.append("%s %s of %s is held by tie cell %s, not on %s" % (
                    kind, pin, instance, tie_of(actual), net))
            else:
                failures.append("%s %s of %s is on %s, not on %s" % (kind, pin, instance, actual, net))
        print("mapped %s %s %s" % (instance, master, " ".join("%s %s" % item for item in sorted(connections.items()))))

    # a net that a used spare drives carries the mapping's pins and no others
    for instance, master in sorted(used.items()):
        for pin in sorted(OUTPUTS):
            net = mapping[instance].get(pin)
            if net is None or net_of.get((instance, pin)) != net:
                continue
            expected = {(name, port) for name, connections in mapping.items()
                        for port, target in connections.items() if target == net}
            extra = sorted(set(pins_of[net]) - expected)
            if extra:
                failures.append("net %s of %s/%s also reaches %s, which the mapping does not give" % (
                    net, instance, pin, " ".join("%s/%s" % p for p in extra[:3])))
    return used


if __name__ == "__main__":
    main()
