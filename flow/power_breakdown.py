#!/usr/bin/env python3
"""Power of a level by group and by unit, from the tables that flow/power_breakdown.tcl writes
beside the sign-off power check's own run."""
import argparse
import collections
import csv
import json
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


class BreakdownError(Exception):
    pass


def read_table(path):
    try:
        with open(path, newline="") as handle:
            return list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error.strerror}")


def unit_of(name):
    match = re.match(r"(u_[a-z_0-9]+)", name)
    return match.group(1) if match else None


def read_netlist(path):
    """instance -> (output nets, input nets) of a flat netlist"""
    try:
        text = open(path).read()
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error.strerror}")
    pins = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        instance = match.group(2).lstrip("\\")
        outputs, inputs = [], []
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3)):
            net = net.strip().lstrip("\\")
            (outputs if pin in OUTPUT_PINS or pin.startswith("rd_out") else inputs).append(net)
        pins[instance] = (outputs, inputs)
    if not pins:
        raise BreakdownError(f"{path} holds no cell instance")
    return pins


def attribute_units(instances, netlist):
    """Each cell that is no register counts to the units of the registers that its outputs
    reach through other such cells, in equal shares; cells that reach only ports count as ports."""
    loads = collections.defaultdict(list)
    for instance, (_, inputs) in netlist.items():
        for net in inputs:
            loads[net].append(instance)
    kind = {row["instance"]: row["kind"] for row in instances}
    reach = {}

    def units(instance, depth=0):
        if instance in reach:
            return reach[instance]
        reach[instance] = frozenset()
        if depth > 400:
            return reach[instance]
        found = set()
        outputs = netlist.get(instance, ([], []))[0]
        for net in outputs:
            if not loads.get(net):
                found.add("ports")
            for load in loads.get(net, []):
                load_kind = kind.get(load, "logic")
                if load_kind in ("register", "macro") or load_kind.startswith("clock"):
                    found.add(unit_of(load) or ("macros" if load_kind == "macro" else "other"))
                else:
                    found |= units(load, depth + 1)
        reach[instance] = frozenset(found)
        return reach[instance]

    sys.setrecursionlimit(10000)
    shares = {}
    for row in instances:
        if row["kind"] in ("logic", "buffer", "gate"):
            found = units(row["instance"]) or frozenset(["ports"])
            shares[row["instance"]] = {unit: 1.0 / len(found) for unit in found}
    return shares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True, help="OUT of the TT session")
    parser.add_argument("--ss", help="OUT of the SS session, for leakage at SS")
    parser.add_argument("--report", required=True, help="the power check's report.json")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--title", default="")
    options = parser.parse_args()

    instances = read_table(options.tables + ".instances.tsv")
    clock_nets = read_table(options.tables + ".clock_nets.tsv")
    clock_pins = {row["instance"]: float(row["internal_w"]) for row in read_table(options.tables + ".clock_pins.tsv")}
    try:
        figures = json.load(open(options.report))["figures"]
        check_total, check_macro = figures["power_mw"], figures["macro_power_mw"]
    except (OSError, KeyError, ValueError) as error:
        raise BreakdownError(f"{options.report} gives no power_mw and macro_power_mw: {error}")
    by_name = {row["instance"]: row for row in instances}
    for row in instances:
        for column in ("internal_w", "switching_w", "leakage_w"):
            row[column] = float(row[column]) * 1e3

    groups = collections.OrderedDict((name, 0.0) for name in (
        "clock tree cells", "clock wires", "clock pin loads", "register clock pins",
        "registers (data)", "logic", "buffers (repair, hold, ports)", "leakage"))
    units = collections.defaultdict(float)
    macros = 0.0

    # clock nets: the driver's switching split by wire and pin capacitance
    wire_share = {}
    for net in clock_nets:
        total = float(net["pin_ff"]) + float(net["wire_ff"])
        if net["driver"] in by_name and total > 0:
            wire_share[net["driver"]] = float(net["wire_ff"]) / total

    shares = attribute_units(instances, read_netlist(options.netlist))
    for row in instances:
        kind, name = row["kind"], row["instance"]
        dynamic = row["internal_w"] + row["switching_w"]
        if kind == "macro":
            macros += dynamic + row["leakage_w"]
            continue
        if kind == "physical":
            continue
        groups["leakage"] += row["leakage_w"]
        if kind.startswith("clock"):
            groups["clock tree cells"] += row["internal_w"]
            share = wire_share.get(name, 0.0)
            groups["clock wires"] += row["switching_w"] * share
            groups["clock pin loads"] += row["switching_w"] * (1 - share)
            units["clock tree"] += dynamic + row["leakage_w"]
        elif kind == "register":
            if name not in clock_pins:
                raise BreakdownError(f"register {name} has no clock pin figure")
            clock = clock_pins[name] * 1e3
            groups["register clock pins"] += clock
            groups["registers (data)"] += dynamic - clock
            units[unit_of(name) or "other"] += dynamic + row["leakage_w"]
        else:
            groups["buffers (repair, hold, ports)" if kind == "buffer" else "logic"] += dynamic
            for unit, share in shares[name].items():
                units[unit] += (dynamic + row["leakage_w"]) * share

    logic = sum(groups.values())
    check_logic = check_total - check_macro
    title = options.title or options.tables
    print(title)
    print("=" * len(title))
    print(f"power check: {check_total:.3f} mW, macros {check_macro:.3f} mW, logic {check_logic:.3f} mW")
    print(f"this breakdown: logic {logic:.3f} mW ({100 * (logic - check_logic) / check_logic:+.2f}% of the check's), macros {macros:.3f} mW")
    print()
    print(f"{'group':34s} {'mW':>8s} {'share':>7s}")
    for name, value in groups.items():
        print(f"{name:34s} {value:8.3f} {100 * value / logic:6.1f}%")
    clock_network = sum(groups[name] for name in ("clock tree cells", "clock wires", "clock pin loads", "register clock pins"))
    print(f"{'clock network (first four)':34s} {clock_network:8.3f} {100 * clock_network / logic:6.1f}%")
    print()
    print(f"{'unit':34s} {'mW':>8s} {'share':>7s}")
    for name, value in sorted(units.items(), key=lambda item: -item[1]):
        print(f"{name:34s} {value:8.3f} {100 * value / logic:6.1f}%")
    if options.ss:
        leakage = sum(float(row["leakage_w"]) * 1e3 for row in read_table(options.ss + ".instances.tsv") if row["kind"] != "macro")
        print()
        print(f"leakage of the logic: {groups['leakage'] * 1e3:.2f} uW at TT, {leakage * 1e3:.2f} uW at SS 100 C")
    counts = collections.Counter(row["kind"] for row in instances)
    print()
    print("cells: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    if abs(logic - check_logic) > 0.03 * check_logic:
        raise BreakdownError(f"the groups add up to {logic:.3f} mW, more than 3% from the check's {check_logic:.3f} mW")


if __name__ == "__main__":
    try:
        main()
    except BreakdownError as error:
        print(f"power-breakdown: ERROR: {error}")
        sys.exit(1)
