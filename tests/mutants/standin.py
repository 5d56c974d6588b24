#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import csv
import json
import os
import re
import resource
import shlex
import signal
import subprocess
import sys
import time
import tomllib

ALL_DRAWN = 30
CONTROL_DRAWN = 20
ALL_BAR = 26
CONTROL_BAR = 14
# The check draws three points for every mutant it needs, all modules first (0-89), then
# control logic (90-149), and takes the next point of a pool for each one that it replaces.
POOL_FACTOR = 3
REPLACED = ("equivalent", "set aside")


class CheckError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def read_command(path):
    text = read_text(path).strip()
    match = re.fullmatch(r"cd (\S+) && (.*)", text, re.S)
    if not match:
        raise CheckError(f"{path}: unreadable command line")
    return match.group(1), shlex.split(match.group(2))


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


# enable vector
def enable_width(mutated):
    match = re.search(r"module signoff_select\(output \[(\d+):0\] on\);.*?chosen = (\d+);", mutated, re.S)
    if not match:
        raise CheckError("mutated.v holds no signoff_select module with its enable vector")
    width = int(match.group(1)) + 1
    if int(match.group(2)) != width:
        raise CheckError(f"mutated.v: the default mutant {match.group(2)} is not one past the {width} points")
    return width


# draw
def load_draw(mutants_dir, width):
    table = os.path.join(mutants_dir, "mutants.csv")
    if os.path.exists(table):
        drawn = []
        with open(table, newline="") as handle:
            for row in csv.DictReader(handle):
                if row["verdict"] in ("caught", "survived"):
                    drawn.append((int(row["number"]), row["draw"]))
                elif not row["verdict"].startswith(REPLACED):
                    raise CheckError(f"{table}: unknown verdict '{row['verdict']}' of mutant {row['number']}")
        source = f"the drawn mutants listed in {table}, less those it replaced"
    else:
        pool = POOL_FACTOR * ALL_DRAWN
        if width != POOL_FACTOR * (ALL_DRAWN + CONTROL_DRAWN):
            raise CheckError(f"no mutants.csv, and the enable vector has {width} points, "
                             f"not {POOL_FACTOR * (ALL_DRAWN + CONTROL_DRAWN)}: the draw cannot be read")
        drawn = [(number, "all") for number in range(ALL_DRAWN)]
        drawn += [(number, "control") for number in range(pool, pool + CONTROL_DRAWN)]
        source = (f"no mutants.csv: the first {ALL_DRAWN} of points 0-{pool - 1} (all modules) and the first "
                  f"{CONTROL_DRAWN} of points {pool}-{width - 1} (control logic) of the enable vector, "
                  "none replaced by a proof")
    counts = collections.Counter(kind for _, kind in drawn)
    if counts != {"all": ALL_DRAWN, "control": CONTROL_DRAWN}:
        raise CheckError(f"the draw holds {dict(counts)}, not {ALL_DRAWN} over all modules and "
                         f"{CONTROL_DRAWN} in control logic")
    if any(number >= width for number, _ in drawn):
        raise CheckError("a drawn mutant lies outside the enable vector")
    return drawn, source


# mutant places
CHANGES = [
    (re.compile(r"1'h([01]) \^ (\S+)\[(\d+)\]$"), "constant bit {0} inverted"),
    (re.compile(r"(.+) \^ (\S+)\[(\d+)\]$"), "{0} inverted"),
    (re.compile(r"(.+) & ~\((\S+)\[(\d+)\]\)$"), "{0} stuck at 0"),
    (re.compile(r"(.+) \| (\S+)\[(\d+)\]$"), "{0} stuck at 1"),
]
PRIVATE = re.compile(r"^(_\d+_|\$.*)$")


def describe(mutated_path, work_dir, top_name, vector, width):
    text = read_text(mutated_path)
    start = text.index("module signoff_select")
    stripped = text[:start] + text[text.index("endmodule", start) + len("endmodule"):]
    os.makedirs(work_dir, exist_ok=True)
    with open(os.path.join(work_dir, "places.v"), "w") as handle:
        handle.write(stripped)
        handle.write(f"\nmodule signoff_select(output [{width - 1}:0] on);\nendmodule\n")
    boxes = os.path.join(os.path.dirname(mutated_path), "boxes.v")
    script = f"read_verilog -sv -lib {boxes}; read_verilog -sv places.v; hierarchy -top {top_name}; proc; write_json places.json"
    result = subprocess.run(["yosys", "-q", "-l", "places.log", "-p", script], cwd=work_dir,
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if result.returncode != 0:
        raise CheckError(f"yosys could not read the mutated partition, see {work_dir}/places.log")
    top = json.load(open(os.path.join(work_dir, "places.json")))["modules"][top_name]

    names = collections.defaultdict(list)
    for name, net in top["netnames"].items():
        if not PRIVATE.match(name):
            for index, bit in enumerate(net["bits"]):
                names[bit].append((name, index, len(net["bits"])))
    loads = collections.defaultdict(list)
    drivers = {}
    for cell in top["cells"].values():
        directions = cell.get("port_directions", {})
        if cell["type"] in ("$dff", "$adff", "$dffe", "$sdff"):
            directions = {"D": "input", "Q": "output"}
        directions = {port: way for port, way in directions.items() if port.upper() != "CLK"}
        inputs = [b for p, bits in cell["connections"].items() if directions.get(p) == "input" for b in bits]
        outputs = [b for p, bits in cell["connections"].items() if directions.get(p) == "output" for b in bits]
        for bit in inputs:
            loads[bit].append(outputs)
        for bit in outputs:
            drivers[bit] = inputs

    def search(bits, step):
        seen, frontier = set(), {b for b in bits if isinstance(b, int)}
        for _ in range(12):
            found = collections.defaultdict(set)
            for bit in frontier:
                for name, index, size in names.get(bit, []):
                    found[name].add(None if size == 1 else index)
            if found:
                return found
            seen.update(frontier)
            frontier = {b for bit in frontier for b in step(bit) if isinstance(b, int)} - seen
        return {}

    def label(found):
        words = []
        for name in sorted(found)[:2]:
            indices = sorted(i for i in found[name] if i is not None)
            if not indices:
                words.append(name)
            elif len(indices) == 1:
                words.append(f"{name}[{indices[0]}]")
            else:
                words.append(f"{name}[{indices[-1]}:{indices[0]}]")
        return " and ".join(words) + (" ..." if len(found) > 2 else "")

    def net_bits(word):
        net = top["netnames"].get(word.split("[")[0])
        if not net:
            return []
        index = re.findall(r"\[(\d+)\]", word)
        return [net["bits"][int(index[0])]] if index else net["bits"]

    places = {}
    pattern = re.compile(rf"^\s*assign (.+?) = (.*\b{re.escape(vector)}\[(\d+)\]\)?);$", re.M)
    for target, expression, number in pattern.findall(text):
        number = int(number)
        change = None
        for regex, form in CHANGES:
            match = regex.match(expression)
            if match and match.group(2) == vector:
                operand = match.group(1)
                if PRIVATE.match(operand.split("[")[0]):
                    found = search(net_bits(operand), lambda b: drivers.get(b, []))
                    operand = f"a net from {label(found)}" if found else "a net"
                change = form.format(operand)
                break
        if change is None:
            raise CheckError(f"mutated.v: unreadable mutant point {number}: {expression}")
        if PRIVATE.match(target.split("[")[0]):
            found = search(net_bits(target), lambda b: [o for outputs in loads.get(b, []) for o in outputs])
            place = label(found) if found else "an unnamed net"
        else:
            place = target
        places[number] = (change, place)
    missing = sorted(set(range(width)) - set(places))
    if missing:
        raise CheckError(f"mutated.v: mutant points {missing[:5]} are not found")
    return places


# limits of a run, as the sign-off command sets them
def limits(cpu_seconds):
    def apply():
        resource.setrlimit(resource.RLIMIT_FSIZE, (50000000, 50000000))
        resource.setrlimit(resource.RLIMIT_CORE, (0, 0))
        resource.setrlimit(resource.RLIMIT_STACK, (1000000000, 1000000000))
        if cpu_seconds:
            resource.setrlimit(resource.RLIMIT_CPU, (cpu_seconds, resource.RLIM_INFINITY))
        os.setsid()
    return apply


def judge(returncode, text):
    lines = [line.rstrip() for line in text.splitlines() if line.strip()]
    failed = any("BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line for line in lines)
    bench = [line for line in lines if not line.startswith("- ")]
    if returncode == 0 and bench and bench[-1] == "BENCH PASS" and not failed:
        return "pass"
    if returncode in (-signal.SIGXCPU, "timeout"):
        return "hang"
    if failed:
        return "fail"
    return "crash"


def simulate(root, bench, args, log, cpu_seconds=None):
    start = time.time()
    with open(log + ".cmd", "w") as handle:
        handle.write(f"cd {root} && {shlex.join([bench] + args)}\n")
    with open(log, "w") as handle:
        process = subprocess.Popen([bench] + args, cwd=root, stdout=handle, stderr=subprocess.STDOUT,
                                   preexec_fn=limits(cpu_seconds))
        try:
            returncode = process.wait(timeout=3 * cpu_seconds + 30 if cpu_seconds else 600)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            returncode = "timeout"
    return judge(returncode, read_text(log)), returncode, time.time() - start


# build
def check_build(root, mutants_dir, jobs, bench_top, bench_files):
    bench0 = os.path.join(mutants_dir, "bench0")
    check_root, command = read_command(os.path.join(bench0, "build.log.cmd"))
    _, make = read_command(os.path.join(bench0, "compile.log.cmd"))
    if command[0] != "verilator" or make[0] != "make":
        raise CheckError(f"{bench0}: the build is not a Verilator build")

    def reroot(word):
        for prefix in ("", "-I"):
            if word.startswith(prefix + check_root + "/"):
                return prefix + root + word[len(prefix + check_root):]
        return word

    command = [reroot(word) for word in command]
    command.insert(1, "-fno-dfg")
    if command[command.index("--top-module") + 1] != bench_top:
        raise CheckError(f"{bench0}/build.log.cmd builds another top than {bench_top}")
    sources = [word for word in command if re.search(r"\.s?v$", word)]
    for path in sources:
        if not os.path.isfile(path):
            raise CheckError(f"the check's build names {path}, which is missing")
    for path in bench_files:
        if os.path.join(root, path) not in sources:
            raise CheckError(f"the check's build lacks the bench file {path}")

    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.split()[:2]
    built_with = re.search(r"Verilator (\S+)", read_text(os.path.join(bench0, "build.log")))
    if built_with and built_with.group(1) != version[1]:
        raise CheckError(f"Verilator {version[1]} on PATH, the check built with {built_with.group(1)}")

    make = [f"-j{jobs}" if word.startswith("-j") and word != "-j" else word for word in make]
    if "-j" in make:
        make[make.index("-j") + 1] = str(jobs)
    return command, make


# The extra bench is built as the check builds the design's own bench: the same command line
# with the other top, its own files in place of the top-level bench files and the mutated partition.
def extra_command(root, command, bench_files, extra):
    command = list(command)
    command[command.index("--top-module") + 1] = extra["top"]
    bench_paths = {os.path.join(root, path) for path in bench_files}
    command = [word for word in command if word not in bench_paths]
    for path in extra["files"]:
        if not os.path.isfile(os.path.join(root, path)):
            raise CheckError(f"the extra bench {extra['top']} names {path}, which is missing")
        command.append(os.path.join(root, path))
    return command


def compile_bench(root, out_dir, command, make, suffix=""):
    object_dir = os.path.join(out_dir, "obj" + suffix)
    command = list(command)
    command[command.index("--Mdir") + 1] = object_dir
    make = make[:make.index("-C")] + ["-C", object_dir] + make[make.index("-C") + 2:]
    for name, step, cwd in (("build" + suffix, command, root), ("compile" + suffix, make, out_dir)):
        log = os.path.join(out_dir, name + ".log")
        with open(log + ".cmd", "w") as handle:
            handle.write(f"cd {cwd} && {shlex.join(step)}\n")
        with open(log, "w") as handle:
            if subprocess.run(step, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode != 0:
                raise CheckError(f"the bench did not build, see {log}")
    return os.path.join(object_dir, "bench")


# run list
def bench_runs(mutants_dir, plusargs, width):
    runs = {}
    for plusarg in plusargs:
        name = run_name(plusarg)
        path = os.path.join(mutants_dir, "bench0", f"{name}.log.cmd")
        _, words = read_command(path)
        binary = [i for i, word in enumerate(words) if word.endswith("/bench")]
        if not binary:
            raise CheckError(f"{path}: no bench in the command line")
        args = words[binary[0] + 1:]
        if f"+signoff_mutant={width}" not in args or not all(word in args for word in plusarg.split()):
            raise CheckError(f"{path}: not the run {plusarg} with no mutant on")
        runs[name] = args
    return runs


def extra_runs(check_args, extra, width):
    period = [word for word in check_args if word.startswith("+period_ns=")]
    if not period:
        raise CheckError("the check's runs give no +period_ns")
    return {f"{extra['top']}:{run_name(plusarg)}": ["+verilator+seed+1"] + plusarg.split() + period +
            [f"+signoff_mutant={width}"] for plusarg in extra["plusargs"]}


def load_extra(config):
    try:
        with open(config, "rb") as handle:
            benches = tomllib.load(handle).get("extra_bench", [])
    except OSError as error:
        raise CheckError(f"cannot read {config}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise CheckError(f"{config}: {error}")
    for extra in benches:
        if not extra.get("top") or not extra.get("files") or not extra.get("plusargs"):
            raise CheckError(f"{config}: an [[extra_bench]] lacks top, files or plusargs")
    return benches


def with_mutant(args, number, ones=True):
    args = [word for word in args if not word.startswith("+signoff_mutant=")]
    if ones:
        args.insert(args.index("+verilator+seed+1") + 1, "+verilator+rand+reset+1")
    return args + [f"+signoff_mutant={number}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--draw", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", default="designs/map_lane.json")
    parser.add_argument("--config", default="signoff/map_lane.toml")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--bench")
    options = parser.parse_args()
    root = os.getcwd()
    out_dir = os.path.abspath(options.out)
    mutants_dir = os.path.join(os.path.abspath(options.draw), "mutants")
    started = time.time()
    errors = []

    try:
        design = json.loads(read_text(options.design))
        bench = design["bench"]
        mutated_path = os.path.join(mutants_dir, "mutated.v")
        mutated = read_text(mutated_path)
        if not re.search(rf"^module {design['top']}\(", mutated, re.M):
            raise CheckError(f"{mutated_path} holds no module {design['top']}")
        width = enable_width(mutated)
        select = re.search(r"signoff_select signoff_select \(\s*\.on\((\S+?)\)", mutated)
        if not select:
            raise CheckError(f"{mutated_path} holds no instance of signoff_select")
        vector = select.group(1)
        drawn, source = load_draw(mutants_dir, width)
        runs = bench_runs(mutants_dir, bench["plusargs"], width)
        extras = load_extra(options.config)
        check_args = next(iter(runs.values()))
        benches = [(bench["top"], runs)]
        benches += [(extra["top"], extra_runs(check_args, extra, width)) for extra in extras]
        os.makedirs(os.path.join(out_dir, "runs"), exist_ok=True)
        places = describe(mutated_path, os.path.join(out_dir, "places"), design["top"], vector, width)
        print(f"draw: {source}")

        # build
        binaries = {}
        if options.bench:
            binary = os.path.abspath(options.bench)
            if not os.access(binary, os.X_OK):
                raise CheckError(f"cannot run {binary}")
            binaries = {top: binary for top, _ in benches}
        else:
            command, make = check_build(root, mutants_dir, options.jobs, bench["top"], bench["files"])
            binaries[bench["top"]] = compile_bench(root, out_dir, command, make)
            for extra in extras:
                binaries[extra["top"]] = compile_bench(root, out_dir,
                                                       extra_command(root, command, bench["files"], extra),
                                                       make, "_" + extra["top"])
        print(f"benches built in {time.time() - started:.0f} s: {', '.join(top for top, _ in benches)}")

        # baseline, every run of every bench
        baseline = {}
        for form in ("", ".again"):
            for top, bench_run in benches:
                for name, args in bench_run.items():
                    args = with_mutant(args, width, ones=bool(form))
                    log = os.path.join(out_dir, "baseline", f"{name}{form}.log")
                    os.makedirs(os.path.dirname(log), exist_ok=True)
                    verdict, returncode, seconds = simulate(root, binaries[top], args, log)
                    print(f"baseline {name}{form}: {verdict} ({seconds:.1f} s)")
                    if verdict != "pass":
                        raise CheckError(f"with no mutant on, run {name}{form} does not pass ({verdict}), see {log}")
                    if not form:
                        baseline[name] = seconds

        # Every bench runs each mutant, shortest runs first and stopped at its first failing run, so
        # that the table shows which bench catches it.
        cpu_limit = {name: round(10 + 5 * seconds) for name, seconds in baseline.items()}

        def try_bench(number, top, bench_run):
            suffix = "" if top == bench["top"] else "." + top
            for name in sorted(bench_run, key=lambda name: baseline[name]):
                log = os.path.join(out_dir, "runs", f"{number}{suffix}.log")
                verdict, returncode, seconds = simulate(root, binaries[top], with_mutant(bench_run[name], number),
                                                        log, cpu_limit[name])
                if verdict != "pass":
                    return verdict, name, returncode
            return "pass", "", 0

        def try_mutant(number):
            found = [try_bench(number, top, bench_run) for top, bench_run in benches]
            crashed = [result for result in found if result[0] not in ("pass", "fail", "hang")]
            if crashed:
                return crashed[0], found
            caught = [result for result in found if result[0] != "pass"]
            return (caught[0] if caught else ("pass", "", 0)), found

        results = {}
        with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
            futures = {pool.submit(try_mutant, number): number for number, _ in drawn}
            for future in concurrent.futures.as_completed(futures):
                results[futures[future]] = future.result()

        table = []
        caught = collections.Counter()
        for number, kind in drawn:
            (verdict, name, returncode), found = results[number]
            name = " ".join(result[1] for result in found if result[0] != "pass") or name
            outcome = {"fail": "caught", "hang": "caught (hang)", "pass": "survived"}.get(verdict, "error")
            if outcome == "error":
                errors.append(f"mutant {number}: run {name} crashed or could not be read "
                              f"(exit {returncode}), see {out_dir}/runs/{number}.log")
            if outcome.startswith("caught"):
                caught[kind] += 1
            change, place = places[number]
            table.append((number, kind, outcome, name, f"{change}, in the logic of {place}"))
            print(f"mutant {number:3d} {kind:7s} {outcome:13s} {name:44s} {change}, in the logic of {place}")

        with open(os.path.join(out_dir, "mutants.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["number", "draw", "verdict", "run", "change"])
            writer.writerows(table)

        print(f"all modules: {caught['all']} of {ALL_DRAWN} caught (bar {ALL_BAR})")
        print(f"control logic: {caught['control']} of {CONTROL_DRAWN} caught (bar {CONTROL_BAR})")
        if caught["all"] < ALL_BAR:
            errors.append(f"all modules: {caught['all']} of {ALL_DRAWN} caught, missed the bar of {ALL_BAR}")
        if caught["control"] < CONTROL_BAR:
            errors.append(f"control logic: {caught['control']} of {CONTROL_DRAWN} caught, "
                          f"missed the bar of {CONTROL_BAR}")
    except CheckError as error:
        errors.append(str(error))
    except (KeyError, ValueError) as error:
        errors.append(f"unreadable input: {error!r}")

    print(f"time: {time.time() - started:.0f} s")
    for error in errors:
        print(f"mutants-standin: ERROR: {error}")
    print("mutants-standin: " + ("FAIL" if errors else "PASS"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
