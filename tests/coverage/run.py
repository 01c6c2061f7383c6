#!/usr/bin/env python3
"""Verilator line and branch coverage of the RTL at both levels."""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.join(ROOT, "tests", "coverage")
CELL_MODELS = os.path.join(HERE, "cell_models.sv")
EXCLUSIONS = os.path.join(HERE, "exclusions.txt")
KIT_SRAM = "platforms/asap7/verilog/fakeram_256x128.v"

# The kit's model ORs the write data into the stored word, so a rewritten
# address would keep old ones. We build from a copy with a plain write.
KIT_WRITE = "mem[addr_in] <= (wd_in) | (mem[addr_in]);"
PLAIN_WRITE = "mem[addr_in] <= wd_in;"

# The top's own modules instantiate the clock gate wrapper too
TOP_SHARED = ["rtl/upp_clock_gate.sv"]

BUILD_SECONDS = 1800
RUN_SECONDS = 900


class CoverageError(Exception):
    pass


def shown(path):
    relative = os.path.relpath(path, ROOT)
    return path if relative.startswith("..") else relative


def need_file(path):
    if not os.path.isfile(os.path.join(ROOT, path)):
        raise CoverageError(f"missing file {path}")


def load_design(name):
    path = f"designs/{name}.json"
    need_file(path)
    with open(os.path.join(ROOT, path)) as handle:
        return json.load(handle)


def level_scope(name, design):
    if name == "upp_part":
        return list(design["files"])
    partition = load_design("upp_part")["files"]
    own = [path for path in design["files"] if path not in partition]
    return own + TOP_SHARED


# exclusions: file | line, range or "function NAME" | reason
def load_exclusions():
    if not os.path.isfile(EXCLUSIONS):
        raise CoverageError(f"missing file {shown(EXCLUSIONS)}")
    entries = []
    with open(EXCLUSIONS) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if not text or text.startswith("#"):
                continue
            fields = [field.strip() for field in text.split("|")]
            if len(fields) != 3 or not all(fields):
                raise CoverageError(f"exclusions line {number}: expected file | location | reason")
            path, location, reason = fields
            first, last = resolve_location(path, location, number)
            entries.append({"file": path, "location": location, "first": first, "last": last,
                            "reason": reason, "points": 0})
    return entries


def resolve_location(path, location, number):
    need_file(path)
    match = re.fullmatch(r"(\d+)(?:-(\d+))?", location)
    if match:
        first = int(match.group(1))
        return first, int(match.group(2) or first)
    match = re.fullmatch(r"function (\w+)", location)
    if not match:
        raise CoverageError(f"exclusions line {number}: unknown location '{location}'")
    with open(os.path.join(ROOT, path)) as handle:
        lines = handle.read().splitlines()
    starts = [index for index, text in enumerate(lines, 1)
              if re.search(rf"\bfunction\b.*\b{match.group(1)}\s*\(", text)]
    if len(starts) != 1:
        raise CoverageError(f"exclusions line {number}: {len(starts)} functions "
                            f"'{match.group(1)}' in {path}")
    for index in range(starts[0], len(lines) + 1):
        if re.match(r"\s*endfunction\b", lines[index - 1]):
            return starts[0], index
    raise CoverageError(f"exclusions line {number}: no endfunction after line {starts[0]}")


def run_logged(command, log, seconds):
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(part) for part in command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=seconds)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def write_models(out):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit = os.path.join(flow_home, KIT_SRAM)
    if not os.path.isfile(kit):
        raise CoverageError(f"missing SRAM model {kit}")
    with open(kit) as handle:
        text = handle.read()
    if text.count(KIT_WRITE) != 1:
        raise CoverageError(f"{kit}: write statement not found exactly once")
    os.makedirs(out, exist_ok=True)
    sram = os.path.join(out, "fakeram_256x128.v")
    with open(sram, "w") as handle:
        handle.write("/* verilator coverage_off */\n")
        handle.write(text.replace(KIT_WRITE, PLAIN_WRITE))
    if not os.path.isfile(CELL_MODELS):
        raise CoverageError(f"missing file {shown(CELL_MODELS)}")
    return [CELL_MODELS, sram]


def build(name, design, models, out, threads):
    bench = design["bench"]
    for path in design["files"] + bench["files"]:
        need_file(path)
    for path in bench.get("data", []):
        if not os.path.isdir(os.path.join(ROOT, path)):
            raise CoverageError(f"missing bench data {path}")
    shutil.rmtree(os.path.join(out, "obj"), ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--coverage-line",
               "--timescale", bench["timescale"], "-j", str(threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-Wno-SPECIFYIGN", "-Wno-UNOPTFLAT",
               "--x-initial", "unique", "--x-assign", "unique",
               "--Mdir", os.path.join(out, "obj"), "--top-module", bench["top"], "-o", "bench"]
    command += models + design["files"] + bench["files"]
    log = os.path.join(out, "build.log")
    status = run_logged(command, log, BUILD_SECONDS)
    binary = os.path.join(out, "obj", "bench")
    if status != 0 or not os.path.isfile(binary):
        raise CoverageError(f"{name}: bench build failed (status {status}), see {shown(log)}")
    return binary


def run_names(design):
    return [f"run{index:02d}" for index in range(1, len(design["bench"]["plusargs"]) + 1)]


def run_one(binary, plusargs, period, dat, log):
    for path in (dat, log):
        if os.path.exists(path):
            os.remove(path)
    command = [binary] + shlex.split(plusargs) + [f"+period_ns={period}",
                                                  f"+verilator+coverage+file+{dat}"]
    status = run_logged(command, log, RUN_SECONDS)
    if status is None:
        return f"timed out after {RUN_SECONDS} s"
    if status != 0:
        return f"exit status {status}"
    return check_run(dat, log)


def check_run(dat, log):
    if not os.path.isfile(log):
        return "no log"
    with open(log) as handle:
        lines = handle.read().splitlines()
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        return "no BENCH PASS"
    if not os.path.isfile(dat) or os.path.getsize(dat) == 0:
        return "no coverage file"
    return None


def run_all(name, design, binary, out, jobs):
    period = design["clocks"][0]["period_ns"]
    runs = list(zip(run_names(design), design["bench"]["plusargs"]))
    problems = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {}
        for run, plusargs in runs:
            dat = os.path.join(out, f"{run}.dat")
            log = os.path.join(out, f"{run}.log")
            if binary:
                futures[pool.submit(run_one, binary, plusargs, period, dat, log)] = run
            else:
                futures[pool.submit(check_run, dat, log)] = run
        for future in concurrent.futures.as_completed(futures):
            problems[futures[future]] = future.result()
    failures = [(run, plusargs) for run, plusargs in runs if problems[run]]
    print(f"{name}: {len(runs) - len(failures)} of {len(runs)} runs passed")
    for run, plusargs in failures:
        print(f"  FAILED {run} ({plusargs}): {problems[run]}")
    return not failures


def merge(name, design, out):
    dats = [os.path.join(out, f"{run}.dat") for run in run_names(design)]
    if not dats:
        raise CoverageError(f"{name}: the design file lists no bench runs")
    missing = [shown(path) for path in dats if not os.path.isfile(path)]
    if missing:
        raise CoverageError(f"{name}: missing coverage files {' '.join(missing)}")
    merged = os.path.join(out, "merged.dat")
    if os.path.exists(merged):
        os.remove(merged)
    status = run_logged(["verilator_coverage", "--write", merged] + dats,
                        os.path.join(out, "merge.log"), 600)
    if status != 0 or not os.path.isfile(merged):
        raise CoverageError(f"{name}: verilator_coverage --write failed (status {status})")
    return merged


def read_points(path):
    points = []
    with open(path, encoding="latin-1") as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != "# SystemC::Coverage-3":
        raise CoverageError(f"{path}: not a Verilator coverage file")
    for number, text in enumerate(lines[1:], 2):
        match = re.fullmatch(r"C '(.*)' (\d+)", text)
        if not match:
            raise CoverageError(f"{path}:{number}: unparsed line")
        fields = {}
        for item in match.group(1).split("\x01"):
            if "\x02" in item:
                key, value = item.split("\x02", 1)
                fields[key] = value
        if not {"f", "l", "t"} <= fields.keys():
            raise CoverageError(f"{path}:{number}: point without file, line or type")
        fields["key"] = match.group(1)
        fields["count"] = int(match.group(2))
        fields["line"] = int(fields["l"])
        points.append(fields)
    return points


def point_lines(point):
    lines = {point["line"]}
    for part in filter(None, point.get("S", "").split(",")):
        first, _, last = part.partition("-")
        lines.update(range(int(first), int(last or first) + 1))
    return lines


# The line figure must agree with the DA records of verilator_coverage's own LCOV export
def check_lines(name, level_dat, line_counts, out):
    info = os.path.join(out, f"{name}.info")
    if os.path.exists(info):
        os.remove(info)
    status = run_logged(["verilator_coverage", "--write-info", info, level_dat],
                        os.path.join(out, "info.log"), 600)
    if status != 0 or not os.path.isfile(info):
        raise CoverageError(f"{name}: verilator_coverage --write-info failed (status {status})")
    records = {}
    source = None
    with open(info) as handle:
        for text in handle:
            if text.startswith("SF:"):
                source = text[3:].strip()
            elif text.startswith("DA:"):
                line, count = text[3:].strip().split(",")[:2]
                records[(source, int(line))] = int(count) > 0
    mine = {where: count > 0 for where, count in line_counts.items()}
    if records != mine:
        raise CoverageError(f"{name}: {len(mine)} lines here, {len(records)} DA records in {info}, "
                            "or their hits differ")


def report(name, scope, merged, exclusions, out, bar):
    kept = []
    excluded = 0
    for point in read_points(merged):
        if point["f"] not in scope:
            continue
        rule = next((entry for entry in exclusions if entry["file"] == point["f"]
                     and entry["first"] <= point["line"] <= entry["last"]), None)
        if rule:
            rule["points"] += 1
            excluded += 1
            continue
        if point["t"] not in ("line", "branch"):
            raise CoverageError(f"{name}: unexpected point type '{point['t']}'")
        kept.append(point)
    if not kept:
        raise CoverageError(f"{name}: no coverage points in the level's RTL")

    # reduced file for annotation
    level_dat = os.path.join(out, f"{name}.dat")
    with open(level_dat, "w", encoding="latin-1") as handle:
        handle.write("# SystemC::Coverage-3\n")
        for point in kept:
            handle.write(f"C '{point['key']}' {point['count']}\n")
    annotate = os.path.join(out, "annotate")
    shutil.rmtree(annotate, ignore_errors=True)
    status = run_logged(["verilator_coverage", "--annotate", annotate, "--annotate-min", "1",
                         level_dat], os.path.join(out, "annotate.log"), 600)
    if status != 0 or not os.path.isdir(annotate):
        raise CoverageError(f"{name}: verilator_coverage --annotate failed (status {status})")

    # source lines and branch arms
    line_counts = {}
    for point in kept:
        for line in point_lines(point):
            where = (point["f"], line)
            line_counts[where] = max(line_counts.get(where, 0), point["count"])
    check_lines(name, level_dat, line_counts, out)
    lines_hit = sum(1 for count in line_counts.values() if count > 0)
    branches = [point for point in kept if point["t"] == "branch"]
    branches_hit = sum(1 for point in branches if point["count"] > 0)
    line_percent = 100.0 * lines_hit / len(line_counts)
    branch_percent = 100.0 * branches_hit / len(branches) if branches else 100.0

    print(f"{name}: line {line_percent:.1f}% ({lines_hit}/{len(line_counts)}), "
          f"branch {branch_percent:.1f}% ({branches_hit}/{len(branches)}), "
          f"{excluded} points excluded, annotated in {shown(annotate)}")
    for point in sorted(kept, key=lambda item: (item["f"], item["line"])):
        if point["count"] == 0:
            print(f"  uncovered {point['f']}:{point['line']} {point['t']} {point.get('o', '')}")
    passed = line_percent >= bar and branch_percent >= bar
    if not passed:
        print(f"  FAILED below the bar of {bar:g}%")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "coverage"))
    parser.add_argument("--threads", type=int, default=4, help="Verilator and C++ build jobs")
    parser.add_argument("--jobs", type=int, default=4, help="bench runs in parallel")
    parser.add_argument("--bar", type=float, default=90.0, help="line and branch bar in percent")
    parser.add_argument("--report-only", action="store_true",
                        help="merge and report the runs already in --out")
    options = parser.parse_args()
    out = os.path.abspath(options.out)
    start = time.time()
    passed = True
    try:
        exclusions = load_exclusions()
        models = None if options.report_only else write_models(os.path.join(out, "models"))
        for name in ("upp_part", "upp_top"):
            design = load_design(name)
            level_out = os.path.join(out, name)
            os.makedirs(level_out, exist_ok=True)
            binary = None
            if not options.report_only:
                binary = build(name, design, models, level_out, options.threads)
            passed &= run_all(name, design, binary, level_out, options.jobs)
            merged = merge(name, design, level_out)
            passed &= report(name, level_scope(name, design), merged, exclusions, level_out,
                             options.bar)
        for entry in exclusions:
            if entry["points"] == 0:
                print(f"exclusion {entry['file']} | {entry['location']} matches no point")
                passed = False
    except CoverageError as error:
        print(f"coverage: FAIL: {error}")
        return 1
    print(f"coverage: {'PASS' if passed else 'FAIL'} in {time.time() - start:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
