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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="report.json of each level's whole run")
    args = parser.parse_args()
    try:
        levels = [(path, drops(path)) for path in args.reports]
    except (OSError, ValueError, KeyError) as error:
        print(f"ir sum: cannot run: {error}")
        return 1
    rails = sorted(set().union(*[set(rails) for _, rails in levels]))
    failed = 0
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
