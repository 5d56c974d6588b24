#!/usr/bin/env python3
"""Static drop of both levels added per rail, from their sign-off reports."""

import argparse
import json
import re
import sys

LIMIT_PCT = 3.0


def drops(path):
    with open(path) as report:
        checks = json.load(report)["checks"]
    if "ir" not in checks:
        raise ValueError(f"{path} has no ir check")
    rails = {}
    for item in checks["ir"]["items"]:
        found = re.match(r"drop/(\w+)$", item["name"])
        if not found:
            continue
        value = re.match(r"\s*([0-9.]+) %", item["text"])
        if not value:
            raise ValueError(f"{path}: unread drop item {item['name']}: {item['text']}")
        rails[found.group(1)] = float(value.group(1))
    if not rails:
        raise ValueError(f"{path}: no drop items in the ir check")
    return rails


def figure(path, name):
    with open(path) as report:
        figures = json.load(report)["figures"]
    if name not in figures:
        raise ValueError(f"{path} has no figure {name}; run its power check too")
    return float(figures[name])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="report.json of each level's whole run, the partition first")
    parser.add_argument("--copies", type=int, default=0, help="copies of the first report's block in the last one's layout")
    args = parser.parse_args()
    try:
        levels = [(path, drops(path)) for path in args.reports]
        if args.copies:
            if len(args.reports) < 2:
                raise ValueError("--copies needs the partition's report and the top's")
            block, top = args.reports[0], args.reports[-1]
            logic = figure(block, "power_mw") - figure(block, "macro_power_mw")
            counted = figure(top, "macro_power_mw")
    except (OSError, ValueError, KeyError) as error:
        print(f"ir sum: cannot run: {error}")
        return 1
    failed = 0
    # A top whose run found no power for its partitions counts them at nothing and still passes its drop.
    if args.copies:
        least = args.copies * logic
        verdict = "PASS" if counted >= least else "FAIL"
        failed += verdict == "FAIL"
        print(f"power macros {counted:.1f} mW at the top (at least {args.copies} x {logic:.1f} mW"
              f" of partition logic)  {verdict}")
    rails = sorted(set().union(*[set(rails) for _, rails in levels]))
    for rail in rails:
        parts = []
        for path, values in levels:
            if rail not in values:
                print(f"ir sum: {path} gives no drop on {rail}")
                return 1
            parts.append(values[rail])
        total = sum(parts)
        verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
        failed += verdict == "FAIL"
        print(f"{rail:<5} " + " + ".join(f"{part:.3f}" for part in parts)
              + f" = {total:.3f}% (at most {LIMIT_PCT:.0f}%)  {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
