#!/usr/bin/env python3
"""Targets read from the two levels' signoff runs: summed static IR drop per rail and idle-QP latency."""

import argparse
import glob
import json
import os
import re
import sys
import tomllib


def read_report(folder, failures):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as file:
            return json.load(file)
    except (OSError, ValueError) as error:
        failures.append(f"{path} can't be read: {error}")
        return None


def rail_drops(report, level, failures):
    """Drop of each supply net in percent, from the items of the ir check."""
    check = report.get("checks", {}).get("ir")
    if not check:
        failures.append(f"{level}: the signoff run has no ir check")
        return {}
    drops = {}
    for item in check.get("items", []):
        match = re.search(r"(-?\d+(?:\.\d+)?)\s*%", item.get("text", ""))
        if not match:
            continue
        net = item.get("name", "").split("/")[-1]
        drops[net] = float(match.group(1))
    if not drops:
        failures.append(f"{level}: no drop per supply net could be read from the ir check "
                        f"({json.dumps(check.get('items', []))[:300]})")
    worst = report.get("figures", {}).get("ir_drop_pct")
    if drops and worst is not None and abs(max(drops.values()) - worst) > 0.01:
        failures.append(f"{level}: the ir items ({drops}) disagree with the figure ir_drop_pct {worst}")
    return drops


def idle_latency(pattern, failures):
    figures = []
    for path in sorted(glob.glob(pattern)):
        with open(path, errors="replace") as file:
            for line in file:
                match = re.match(r"FIGURE idle_latency_cycles (\S+)", line)
                if match:
                    try:
                        figures.append((float(match.group(1)), os.path.basename(path)))
                    except ValueError:
                        failures.append(f"{path}: unreadable line {line.strip()}")
    if not figures:
        failures.append(f"no FIGURE idle_latency_cycles line in {pattern}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="output folder of the top's signoff run")
    parser.add_argument("--slice", required=True, help="output folder of the slice's signoff run")
    parser.add_argument("--bench-logs", help="bench logs to read, by default the top run's bench/*.log")
    parser.add_argument("--top-limits", default="signoff/qrl_top.limits.toml")
    parser.add_argument("--slice-limits", default="signoff/qrl_slice.limits.toml")
    arguments = parser.parse_args()

    # The specification's 3% is shared out between the levels' limits, and the latency bound is the top's goal.
    with open(arguments.top_limits, "rb") as file:
        top_limits = tomllib.load(file)
    with open(arguments.slice_limits, "rb") as file:
        slice_limits = tomllib.load(file)
    ir_limit = top_limits["limits"]["ir_drop_pct"] + slice_limits["limits"]["ir_drop_pct"]
    goals = [goal for goal in top_limits.get("goal", []) if goal.get("figure") == "bench_idle_latency_cycles"]
    if len(goals) != 1 or "max" not in goals[0]:
        sys.exit("check_targets: no single bench_idle_latency_cycles goal with a max in the top's limits")
    latency_limit = goals[0]["max"]

    failures = []
    notes = []

    # IR drop: the levels' drops add on each rail.
    top_report = read_report(arguments.top, failures)
    slice_report = read_report(arguments.slice, failures)
    if top_report and slice_report:
        top_drops = rail_drops(top_report, "qrl_top", failures)
        slice_drops = rail_drops(slice_report, "qrl_slice", failures)
        for net in sorted(set(top_drops) | set(slice_drops)):
            if net not in top_drops or net not in slice_drops:
                failures.append(f"rail {net} has a drop at one level only")
                continue
            total = top_drops[net] + slice_drops[net]
            notes.append(f"IR drop {net}: {top_drops[net]:.2f}% top + {slice_drops[net]:.2f}% slice = {total:.2f}% "
                         f"(limit {ir_limit:.1f}%)")
            if total > ir_limit:
                failures.append(f"rail {net}: summed static drop {total:.2f}% is over {ir_limit:.1f}%")

    # Idle-QP latency from the bench's own lines
    figures = idle_latency(arguments.bench_logs or os.path.join(arguments.top, "bench", "*.log"), failures)
    if figures:
        worst, source = max(figures)
        notes.append(f"idle latency {worst:.0f} cycles, the longest of {len(figures)} lines ({source}), "
                     f"limit {latency_limit}")
        if worst > latency_limit:
            failures.append(f"idle latency {worst:.0f} cycles is over {latency_limit}")

    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"fail: {failure}")
    if failures:
        print(f"TARGETS FAIL: {len(failures)} items in the signoff reports")
        sys.exit(1)
    print("TARGETS PASS: signoff reports")


if __name__ == "__main__":
    main()
