#!/usr/bin/env python3
"""Weighs each group of exceptions of the functional constraints on path searches
from and to the ports of the routed layout.

It writes copies of constraints/func.sdc (with no exceptions, with all of them,
and with all but one group), times in flow/port_search_time.tcl a search from
every sampled input port and to every sampled output port under each copy, and
prints a table of the mean time a port. It measures and judges nothing of the
sign-off. Usage:

    port_search_time.py OUT_DIR EVERY -- LAYOUT_COMMAND...

EVERY samples every EVERY-th port in name order; LAYOUT_COMMAND runs an OpenROAD
script (the script's path is appended). Five sessions run side by side, each on one thread.
"""
import concurrent.futures
import os
import re
import subprocess
import sys

EXCEPTION = re.compile(r"^\s*(set_max_delay|set_false_path|set_multicycle_path)\b")
# the groups of exceptions in constraints/func.sdc, by the objects they name
GROUPS = [
    ("lane window", "$lane_outputs"),
    ("raw resets", "$raw_resets"),
    ("scan inputs", "$scan_inputs"),
    ("scan outputs", "scan_out"),
    ("synchronizers", "$sync_inputs"),
    ("transmit FIFO words", "$tx_words"),
    ("receive FIFO words", "$rx_words"),
]


def variants(lines):
    """The copies: name -> lines. Every exception line must fall in one group."""
    for number, line in enumerate(lines, 1):
        if EXCEPTION.match(line):
            found = [name for name, token in GROUPS if token in line]
            if len(found) != 1:
                sys.exit(f"constraints/func.sdc:{number}: exception in {len(found)} groups: {line.strip()}")
    def without(tokens):
        return [line for line in lines
                if not (EXCEPTION.match(line) and any(token in line for token in tokens))]
    copies = {"none": without([token for _, token in GROUPS]), "all": list(lines)}
    for name, token in GROUPS:
        copies[f"all but {name}"] = without([token])
    return copies


def ports(layout, out):
    """Port names and directions from the routed DEF's PINS section."""
    names = []
    with open(layout) as def_file:
        inside = False
        for line in def_file:
            if line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+\S+.*?\+\s+DIRECTION\s+(\w+)", line)
                if match and "USE CLOCK" not in line and "USE POWER" not in line and "USE GROUND" not in line:
                    names.append((match.group(1).replace("\\", ""), match.group(2).lower()))
    if not names:
        sys.exit(f"{layout}: no ports read")
    return names


def main():
    out, every, command = sys.argv[1], int(sys.argv[2]), sys.argv[sys.argv.index("--") + 1:]
    os.makedirs(out, exist_ok=True)
    lines = open("constraints/func.sdc").read().splitlines(keepends=True)
    copies = variants(lines)
    layout = os.path.join(os.environ["BUILD_DIR"], "eco", "mfp.def")
    listed = sorted(ports(layout, out))
    clocks = {"core_clk", "link_clk"} | {f"{side}{lane}_clk" for side in ("rx", "tx") for lane in range(4)}
    sample = [name for index, (name, _) in enumerate(
        [port for port in listed if port[0] not in clocks]) if index % every == 0]
    with open(os.path.join(out, "ports.txt"), "w") as file:
        file.write("\n".join(sample) + "\n")

    def run(name):
        slug = re.sub(r"\W+", "_", name)
        sdc = os.path.join(out, f"{slug}.sdc")
        with open(sdc, "w") as file:
            file.write("".join(copies[name]))
        env = dict(os.environ, SEARCH_SDC=os.path.abspath(sdc), SEARCH_OUT=os.path.join(out, f"{slug}.tsv"),
                   SEARCH_PORTS=os.path.join(out, "ports.txt"))
        with open(os.path.join(out, f"{slug}.log"), "w") as log:
            result = subprocess.run(command + ["flow/port_search_time.tcl"], env=env, stdout=log, stderr=subprocess.STDOUT)
        return name, result.returncode, os.path.join(out, f"{slug}.tsv")

    with concurrent.futures.ThreadPoolExecutor(5) as pool:
        results = list(pool.map(run, copies))
    table = []
    for name, code, tsv in results:
        rows = [line.rstrip("\n").split("\t") for line in open(tsv)] if os.path.exists(tsv) else []
        if code != 0 or not rows or rows[-1] != ["#", "end"]:
            sys.exit(f"{name}: the session failed or its table is cut short ({tsv})")
        timed = [row for row in rows if row[0] != "#"]
        inputs = [int(row[2]) for row in timed if row[1] == "input"]
        outputs = [int(row[2]) for row in timed if row[1] == "output"]
        bounded = sum(int(row[4]) for row in timed)
        first = next(int(row[2]) for row in rows if row[:2] == ["#", "first_search_ms"])
        table.append((name, len(inputs), sum(inputs) / len(inputs), len(outputs), sum(outputs) / len(outputs),
                      bounded, first))
    total_inputs = sum(1 for name, direction in listed if direction == "input" and name not in clocks)
    total_outputs = sum(1 for name, direction in listed if direction == "output" and name not in clocks)
    print(f"ports: {total_inputs} inputs and {total_outputs} outputs besides the clocks; "
          f"sampled every {every}th in name order")
    print(f"{'copy of func.sdc':32} {'inputs':>6} {'ms/input':>9} {'outputs':>7} {'ms/output':>9} "
          f"{'bounded':>7} {'first ms':>8} {'all ports s':>11}")
    for name, n_in, mean_in, n_out, mean_out, bounded, first in table:
        whole = (mean_in * total_inputs + mean_out * total_outputs) / 1000
        print(f"{name:32} {n_in:6} {mean_in:9.0f} {n_out:7} {mean_out:9.0f} {bounded:7} {first:8} {whole:11.0f}")


if __name__ == "__main__":
    main()
