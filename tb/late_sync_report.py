#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

TOTALS = re.compile(
    r"^LATE SYNC: (\d+) late resolutions of (\d+) changes in the setup window, (\d+) early of (\d+) in the hold window, "
    r"in (\d+) of (\d+) synchronizers, (\d+) multi-bit changes, (\d+) of them seen half-old$", re.M)
INSTANCE = re.compile(r"^LATE SYNC (\S+): (\d+) late resolutions of \d+, (\d+) early of \d+,", re.M)
FIGURE = re.compile(r"^FIGURE (\w+) ([-0-9.]+)$", re.M)
VERDICT = re.compile(r"^BENCH (PASS|FAIL)\b", re.M)
FIRST_FAIL = re.compile(r"^BENCH FAIL at .*$", re.M)


def bench_goals(path):
    goals = {}
    for goal in tomllib.load(open(path, "rb")).get("goal", []):
        if goal["figure"].startswith("bench_") and "min" in goal:
            goals[goal["figure"][len("bench_"):]] = goal["min"]
    return goals


def read_run(folder, case, seed, model, watch, need_figure):
    run = {"case": case, "seed": seed, "problems": [], "figures": {}, "watched": 0}
    log = folder / f"{case}.{seed}.log"
    status = folder / f"{case}.{seed}.status"
    if not log.exists() or not status.exists():
        run["problems"].append("no log or exit status")
        return run
    text = log.read_text(errors="replace")
    code = status.read_text().strip()
    verdicts = VERDICT.findall(text)
    run["verdict"] = "FAIL" if "FAIL" in verdicts else (verdicts[-1] if verdicts else "none")
    if run["verdict"] != "PASS":
        first = FIRST_FAIL.search(text)
        run["problems"].append(f"BENCH {run['verdict'].upper()}" + (f" ({first.group(0)})" if first else ""))
    if code != "0":
        run["problems"].append(f"exit {code}")
    for name, value in FIGURE.findall(text):
        run["figures"][name] = float(value)
    if need_figure and not run["figures"]:
        run["problems"].append("no FIGURE line")
    totals = TOTALS.search(text)
    if model:
        if not totals:
            run["problems"].append("no LATE SYNC totals")
        else:
            run["late"], _, run["early"] = (int(value) for value in totals.groups()[:3])
            run["totals"] = [int(value) for value in totals.groups()]
        for name, late, early in INSTANCE.findall(text):
            if any(part in name for part in watch):
                run["watched"] += int(late) + int(early)
    elif totals:
        run["problems"].append("LATE SYNC totals from a build without the model")
    return run


def span(values):
    return f"{min(values):.1f} to {max(values):.1f}" if values else "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--label", required=True)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--seeds", required=True)
    parser.add_argument("--model", action="store_true", help="runs built with the late synchronizer model")
    parser.add_argument("--require-late", action="store_true", help="every case must count a late resolution")
    parser.add_argument("--limits", type=Path, help="limits file whose bench_ goals apply to the FIGURE lines")
    parser.add_argument("--watch", action="append", default=[], help="instance name part whose resolutions are counted")
    parser.add_argument("--need-figure", action="store_true", help="every run must give a FIGURE line")
    parser.add_argument("--expect-fail", help="case that must fail at every seed, and the verdict is inverted")
    args = parser.parse_args()

    cases = args.cases.split()
    seeds = args.seeds.split()
    goals = bench_goals(args.limits) if args.limits else {}
    runs = [read_run(args.folder, case, seed, args.model, args.watch, args.need_figure) for seed in seeds for case in cases]

    for run in runs:
        for name, value in run["figures"].items():
            if name in goals and value < goals[name]:
                run["problems"].append(f"{name} {value:.1f} under {goals[name]}")

    with open(args.folder / "results", "w") as results:
        for run in runs:
            fields = [run["case"], run["seed"], "fail" if run["problems"] else "pass"]
            if args.model:
                fields += [f"late={run.get('late', 0)}", f"early={run.get('early', 0)}", f"watched={run['watched']}"]
            fields += [f"{name}={value:.1f}" for name, value in run["figures"].items()]
            results.write(" ".join(fields) + "\n")

    missing_late = []
    for case in cases:
        own = [run for run in runs if run["case"] == case]
        passed = sum(not run["problems"] for run in own)
        line = f"{args.label}: {case}: {passed} of {len(own)} seeds pass"
        if args.model:
            late = sum(run.get("late", 0) for run in own)
            early = sum(run.get("early", 0) for run in own)
            quiet = [run["seed"] for run in own if run.get("late", 0) + run.get("early", 0) == 0]
            line += f", {late} late and {early} early resolutions"
            line += f", none at seeds {' '.join(quiet)}" if quiet else ", some at every seed"
            if args.watch:
                line += f", in the watched synchronizers at {sum(run['watched'] > 0 for run in own)} seeds"
            if late == 0:
                missing_late.append(case)
        for name in sorted({name for run in own for name in run["figures"]}):
            values = {run["seed"]: run["figures"][name] for run in own if name in run["figures"]}
            lowest = min(values, key=values.get)
            line += f", {name} {span(list(values.values()))} (lowest at seed {lowest})"
        print(line)

    for run in runs:
        if run["problems"]:
            print(f"{args.label}: {run['case']} seed {run['seed']} fails: {'; '.join(run['problems'])}")

    failed = [run for run in runs if run["problems"]]
    summary = f"{args.label}: {len(runs) - len(failed)} of {len(runs)} runs passed"
    if args.model:
        summary += (f", {sum(run.get('late', 0) for run in runs)} late and "
                    f"{sum(run.get('early', 0) for run in runs)} early resolutions, "
                    f"{sum(run.get('totals', [0] * 8)[6] for run in runs)} multi-bit changes, "
                    f"{sum(run.get('totals', [0] * 8)[7] for run in runs)} of them seen half-old")
    print(summary)

    if args.expect_fail:
        target = [run for run in runs if run["case"] == args.expect_fail]
        caught = [run for run in target if run.get("verdict") == "FAIL" and (not args.model or "totals" in run)]
        if len(caught) != len(seeds):
            print(f"{args.label}: {args.expect_fail} failed at {len(caught)} of {len(seeds)} seeds, not at every seed")
            return 1
        print(f"{args.label}: {args.expect_fail} failed at every seed")
        return 0

    if missing_late and args.require_late:
        print(f"{args.label}: no late resolution in {' '.join(missing_late)}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
