#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

PHYSICAL_CELL = re.compile(r"(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_(R|L|SL)")
UNCONNECTED = re.compile(r"^\s*(\S+)\s+(\S+)\s*\(\s*\)\s*;\s*$")


def netlist_copy(source, target, top, removed_ports):
    text = Path(source).read_text()

    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"eq_job: no module {top} in {source}")
    ports = [name.strip() for name in header.group(1).split(",")]
    missing = [name for name in removed_ports if name not in ports]
    if missing:
        sys.exit(f"eq_job: {source} has no port {' '.join(missing)}")
    kept = [name for name in ports if name not in removed_ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    for name in removed_ports:
        declaration = re.compile(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            sys.exit(f"eq_job: no output declaration of {name}")

    # fill, decap and tap cells have no logic pins and no Liberty view
    lines = []
    dropped = 0
    for line in text.splitlines(keepends=True):
        if PHYSICAL_CELL.match(line.strip().split(" ", 1)[0]):
            if not UNCONNECTED.match(line):
                sys.exit(f"eq_job: physical cell with pins: {line.strip()}")
            dropped += 1
            continue
        lines.append(line)

    Path(target).write_text("".join(lines))
    print(f"eq_job: {target}: ports {' '.join(removed_ports)} removed, {dropped} physical cells dropped")


def job_file(arguments):
    design = json.loads(Path(arguments.design).read_text())
    clocks = [clock["port"] for clock in design["clocks"]]
    constants = dict(item.split("=") for item in arguments.constant)

    def quoted(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    lines = [
        "input_paths:",
        f"  - {quoted([arguments.reference, arguments.reference + '.boxes'])}",
        f"  - {quoted([arguments.netlist, arguments.reference + '.boxes'])}",
        f"verilog_design1_top: '{design['top']}'",
        f"verilog_design2_top: '{design['top']}'",
        f"liberty_files: {quoted(arguments.liberty)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "control_rule: off",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}",
        f"hints: {quoted(arguments.hints)}",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
        f"report_json: '{arguments.report}'",
        f"log_file: '{arguments.log}'",
    ]
    Path(arguments.output).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    netlist = commands.add_parser("netlist")
    netlist.add_argument("source")
    netlist.add_argument("target")
    netlist.add_argument("--top", required=True)
    netlist.add_argument("--remove-port", action="append", default=[])

    job = commands.add_parser("job")
    job.add_argument("output")
    job.add_argument("--design", required=True)
    job.add_argument("--reference", required=True)
    job.add_argument("--netlist", required=True)
    job.add_argument("--liberty", nargs="+", required=True)
    job.add_argument("--hints", nargs="+", required=True)
    job.add_argument("--constant", action="append", default=[])
    job.add_argument("--threads", type=int, default=4)
    job.add_argument("--budget", type=int, default=3600)
    job.add_argument("--report", required=True)
    job.add_argument("--log", required=True)

    arguments = parser.parse_args()
    if arguments.command == "netlist":
        netlist_copy(arguments.source, arguments.target, arguments.top, arguments.remove_port)
    else:
        job_file(arguments)


if __name__ == "__main__":
    main()
