#!/usr/bin/env python3
"""Worst setup slack of each path group after each stage, against the clock-tree prediction."""

import argparse
import os
import re
import sys

STAGES = ["place", "cts", "groute", "route"]
LIMIT_PS = 25.0


def worst_by_group(path):
    with open(path) as report:
        text = report.read()
    worst = {}
    group = None
    for line in text.splitlines():
        found = re.match(r"\s*Path Group:\s*(.+?)\s*$", line)
        if found:
            group = found.group(1)
            continue
        found = re.match(r"\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
        if found:
            if group is None:
                raise ValueError(f"{path}: a slack line before any path group")
            slack = float(found.group(1))
            worst[group] = min(slack, worst.get(group, slack))
            group = None
    if not worst:
        raise ValueError(f"{path}: no path group with a slack")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--reports", help="folder of the stage reports (default build/LEVEL/reports)")
    parser.add_argument("--out", help="table file (default REPORTS/stage_margins.txt)")
    args = parser.parse_args()
    reports = args.reports or os.path.join("build", args.level, "reports")

    # the routed figure is the ECO's where the level has one
    files = {stage: os.path.join(reports, f"{stage}_setup.rpt") for stage in STAGES}
    eco = os.path.join(reports, "eco_setup.rpt")
    if os.path.exists(eco):
        files["route"] = eco

    slacks = {}
    try:
        for stage, path in files.items():
            slacks[stage] = worst_by_group(path)
    except (OSError, ValueError) as error:
        print(f"stage margins of {args.level}: cannot run: {error}")
        return 1

    groups = sorted(set().union(*[set(worst) for worst in slacks.values()]))
    lines = [f"stage margins of {args.level}, worst setup slack in ps at SS "
             f"(routed from {os.path.basename(files['route'])})",
             f"{'path group':<14}" + "".join(f"{stage:>9}" for stage in STAGES) + f"{'routed-cts':>12}  verdict"]
    failed = 0
    for group in groups:
        row = f"{group:<14}"
        for stage in STAGES:
            value = slacks[stage].get(group)
            row += f"{value:9.1f}" if value is not None else f"{'-':>9}"
        cts = slacks["cts"].get(group)
        routed = slacks["route"].get(group)
        if cts is None or routed is None:
            row += f"{'-':>12}  FAIL (group missing at a stage)"
            failed += 1
        else:
            gap = routed - cts
            verdict = "PASS" if abs(gap) <= LIMIT_PS else "FAIL"
            failed += verdict == "FAIL"
            row += f"{gap:12.1f}  {verdict}"
        lines.append(row)
    lines.append(f"bar: routed worst slack of each group within {LIMIT_PS:.0f} ps of the clock-tree stage; "
                 f"{failed} of {len(groups)} groups outside")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(args.out or os.path.join(reports, "stage_margins.txt"), "w") as table:
        table.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
