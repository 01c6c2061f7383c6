#!/usr/bin/env python3
"""Power of a level at the burst, peak, idle and quarter-load workloads, at SS.

The level's bench runs each workload on the netlist of its layout database, and
the activity of every cell pin between the workload's FIGURE window_start_ns and
window_end_ns goes into OpenSTA with the level's functional SDC and the SS
Liberty. The SRAMs are counted as the specification estimates them from their
chip enables in the same window. The idle and quarter-load ratios are checked
against their limits.
"""

import argparse
import json
import os
import re
import shutil
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import gate_netlist  # noqa: E402
from gate_netlist import NetlistError  # noqa: E402

POWER_TCL = os.path.join(ROOT, "scripts", "power", "power.tcl")
ACTIVITY_TB = os.path.join(ROOT, "scripts", "power", "activity_tb.sv")
WORKLOADS = ("burst", "peak", "idle", "quarter")
PERIOD_NS = 1.0

# Specification, "Power and IR" and "Workloads"
SRAM_ENABLED_MW = 5.0
SRAM_DISABLED_MW = 0.2
IDLE_LIMIT = 0.15
QUARTER_LIMIT = 0.40

# Activity must cover nearly every pin, so that no result rests on defaults.
MIN_ANNOTATED = 0.95
SIM_SECONDS = 900
STA_SECONDS = 1800

LEVELS = {
    "part": {"module": "upp_part", "design": "designs/upp_part.json",
             "sdc": "constraints/upp_part_func.sdc", "srams": 8},
    "top": {"module": "upp_top", "design": "designs/upp_top.json",
            "sdc": "constraints/upp_top_func.sdc", "srams": 64},
}


# Activity file: Verilator traces the nets of the netlist but not the pins of
# the cells it inlines, and OpenSTA annotates pins. Each cell pin therefore gets
# its own variable in the header, sharing the code of its net.

class Scope:
    def __init__(self, name):
        self.name = name
        self.lines = []          # var lines of this scope, as read
        self.children = []
        self.codes = {}          # one-bit variable name -> code


def read_vcd_header(handle):
    root = Scope("")
    stack = [root]
    header = []
    for line in handle:
        header.append(line)
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            child = Scope(words[2])
            stack[-1].children.append(child)
            stack.append(child)
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var":
            stack[-1].lines.append(line)
            if words[2] == "1" and (len(words) == 6 or words[5] == "$end"):
                stack[-1].codes[words[4]] = words[3]
        elif words[0] == "$enddefinitions":
            return root, header
    raise NetlistError("activity file ends inside its header")


def find_scope(root, path):
    node = root
    for name in path:
        matches = [child for child in node.children if child.name == name]
        if not matches:
            raise NetlistError("no scope %s in the activity file" % "/".join(path))
        node = matches[0]
    return node


def vcd_name(net):
    return net[1:] if net.startswith("\\") else net


def cell_scopes(scope, module, modules, depth, counts):
    """Header lines for the instances of a netlist module traced in scope."""
    lines = []
    pad = " " * depth
    children = {child.name: child for child in scope.children}
    for master, name, pins in module.instances:
        if master in modules:
            child = children.get(vcd_name(name))
            if child is None:
                raise NetlistError("no scope for %s in the activity file" % name)
            lines.append("%s$scope module %s $end\n" % (pad, vcd_name(name)))
            lines.extend(child.lines)
            lines.extend(cell_scopes(child, modules[master], modules, depth + 1, counts))
            lines.append("%s$upscope $end\n" % pad)
            continue
        entries = []
        for pin, bits in pins.items():
            for position, net in enumerate(bits):
                if re.match(r"\d+'", net):
                    continue
                counts["pins"] += 1
                code = scope.codes.get(vcd_name(net))
                if code is None:
                    counts["missing"] += 1
                    continue
                if len(bits) == 1:
                    entries.append("%s $var wire 1 %s %s $end\n" % (pad, code, pin))
                else:
                    entries.append("%s $var wire 1 %s %s [%d] $end\n" % (pad, code, pin, len(bits) - 1 - position))
        if entries:
            lines.append("%s$scope module %s $end\n" % (pad, vcd_name(name)))
            lines.extend(entries)
            lines.append("%s$upscope $end\n" % pad)
    return lines


def write_header(node, path, target, module, modules, out, depth, counts):
    pad = " " * depth
    if node.name:
        out.write("%s$scope module %s $end\n" % (pad, node.name))
    out.writelines(node.lines)
    if path == target:
        out.writelines(cell_scopes(node, module, modules, depth + 1, counts))
    else:
        for child in node.children:
            write_header(child, path + [child.name], target, module, modules, out, depth + 1, counts)
    if node.name:
        out.write("%s$upscope $end\n" % pad)


def pin_activity_file(dump, path, scope_path, module, modules, clock_net):
    """Writes the activity file with a variable for every cell pin, and returns the
    pin coverage, the value changes in the window, and the clock's toggles."""
    counts = {"pins": 0, "missing": 0}
    with open(dump) as handle, open(path, "w") as out:
        root, header = read_vcd_header(handle)
        for line in header:
            if line.split()[:1] == ["$scope"]:
                break
            out.write(line)
        dut = find_scope(root, scope_path)
        clock_code = dut.codes.get(clock_net)
        if clock_code is None:
            raise NetlistError("no %s in the activity file" % clock_net)
        for child in root.children:
            write_header(child, [child.name], scope_path, module, modules, out, 1, counts)
        out.write("$enddefinitions $end\n")

        changes = 0
        clock_toggles = 0
        first = last = None
        for line in handle:
            out.write(line)
            head = line[:1]
            if head == "#":
                stamp = int(line[1:])
                first = stamp if first is None else first
                last = stamp
            elif head in "01xz":
                changes += 1
                if line[1:].rstrip("\n") == clock_code:
                    clock_toggles += 1
            elif head == "b":
                changes += 1
    return counts, changes, clock_toggles, first, last


# Simulation

def bench_files(design):
    with open(os.path.join(ROOT, design)) as f:
        spec = json.load(f)
    bench = spec["bench"]
    return bench["top"], [os.path.join(ROOT, "rtl", "upp_pkg.sv")] + \
        [os.path.join(ROOT, path) for path in bench["files"]]


def build_simulation(level, netlists, models, out_dir, threads):
    bench_top, files = bench_files(LEVELS[level]["design"])
    build = os.path.join(out_dir, "obj")
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "--trace-depth", "3",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "activity_tb",
               "-DBENCH=%s" % bench_top, "--Mdir", build, "-j", str(threads), "-fno-dfg",
               # The C++ of a whole netlist takes minutes to optimize.
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "-o", "activity"]
    if level == "top":
        # Each partition is built once as a library of its own and placed eight times.
        config = os.path.join(out_dir, "hierarchy.vlt")
        with open(config, "w") as f:
            f.write('`verilator_config\nhier_block -module "upp_part"\n')
        command += ["--hierarchical", config]
    command += files + [ACTIVITY_TB, models] + netlists
    gate_netlist.run(command, os.path.join(out_dir, "build.log"), SIM_SECONDS)
    return os.path.join(build, "activity")


def run_workload(binary, workload, out_dir):
    """Runs the bench once for its result and its window, then again to dump the
    window's activity."""
    log = os.path.join(out_dir, "%s_bench.log" % workload)
    plusargs = ["+test=%s" % workload, "+period_ns=%g" % PERIOD_NS]
    gate_netlist.run([binary] + plusargs, log, SIM_SECONDS, cwd=ROOT)
    with open(log) as f:
        text = f.read()
    if not re.search(r"^BENCH PASS$", text, re.M) or "BENCH FAIL" in text:
        raise NetlistError("%s: the bench does not pass on the netlist (log %s)" % (workload, log))
    window = {}
    for name in ("window_start_ns", "window_end_ns"):
        found = re.findall(r"^FIGURE %s (\d+)$" % name, text, re.M)
        if len(found) != 1:
            raise NetlistError("%s: %d lines 'FIGURE %s' in the bench's log" % (workload, len(found), name))
        window[name] = int(found[0])
    start, end = window["window_start_ns"], window["window_end_ns"]
    if end - start < 100 * PERIOD_NS:
        raise NetlistError("%s: window %d to %d ns is too short to measure" % (workload, start, end))

    dump = os.path.join(out_dir, "%s_nets.vcd" % workload)
    log = os.path.join(out_dir, "%s_dump.log" % workload)
    gate_netlist.run([binary] + plusargs + ["+dump_from_ns=%d" % start, "+dump_to_ns=%d" % end,
                                            "+dump=%s" % dump], log, SIM_SECONDS, cwd=ROOT)
    with open(log) as f:
        if "ACTIVITY DUMPED" not in f.read():
            raise NetlistError("%s: no activity dumped (log %s)" % (workload, log))
    return start, end, dump


# Power

def run_power(args, workload, activity, scope, out_dir):
    out = os.path.join(out_dir, workload + "_power")
    env = dict(os.environ,
               POWER_LIBS=" ".join(args.liberty), POWER_ODB=os.path.abspath(args.odb),
               POWER_SDC=os.path.join(ROOT, LEVELS[args.level]["sdc"]), POWER_VCD=activity,
               POWER_SCOPE=scope, POWER_OUT=out, POWER_SPEF=args.spef or "")
    log = out + ".log"
    gate_netlist.run(["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", POWER_TCL],
                     log, STA_SECONDS, env=env, cwd=ROOT)
    with open(log) as f:
        text = f.read()
    with open(out + ".annotation") as f:
        annotation = f.read()
    annotated = re.search(r"^vcd\s+(\d+)$", annotation, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", annotation, re.M)
    pins = re.search(r"^power: pins (\d+)$", text, re.M)
    if not annotated or not unannotated or not pins:
        raise NetlistError("%s: unparsed activity annotation (%s)" % (workload, out + ".annotation"))
    with open(out + ".json") as f:
        try:
            report = json.load(f)
        except ValueError:
            raise NetlistError("%s: unparsed power report %s" % (workload, out + ".json"))
    srams = []
    for match in re.finditer(r"^power: sram (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        name, density, duty, origin = match.groups()
        if origin != "vcd":
            raise NetlistError("%s: %s/ce_in has no activity from the run (%s)" % (workload, name, origin))
        srams.append((name, float(duty)))
    return {"annotated": int(annotated.group(1)), "unannotated": int(unannotated.group(1)),
            "pins": int(pins.group(1)), "report": report, "srams": srams,
            "parasitics": "SPEF" if args.spef else "placement estimate"}


def group_mw(report, group):
    """Total of a group of report_power -format json, in mW."""
    for key, value in report.items():
        if key.lower() == group:
            return 1000.0 * float(value["total"])
    raise NetlistError("power report has no group %s (has %s)" % (group, ", ".join(report)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--odb", required=True, help="the level's layout database")
    parser.add_argument("--spef", help="parasitics extracted from that database")
    parser.add_argument("--netlist", help="a netlist to simulate in place of the database's")
    parser.add_argument("--part-netlist", help="the partition's netlist, for the top")
    parser.add_argument("--workloads", nargs="+", default=list(WORKLOADS), choices=WORKLOADS)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    level = LEVELS[args.level]
    started = time.time()
    results = {}

    try:
        if args.spef and not os.path.isfile(args.spef):
            raise NetlistError("no SPEF %s" % args.spef)
        cell_liberty = gate_netlist.liberty_from_env("WC_NLDM_LIB_FILES")
        args.liberty = cell_liberty + gate_netlist.liberty_from_env("ADDITIONAL_LIBS")

        # Netlist and models
        if args.netlist:
            netlist = args.netlist
        else:
            netlist = os.path.join(args.out, "level.v")
            gate_netlist.write_netlist(args.odb, netlist, args.threads)
        netlists = [netlist]
        if args.level == "top":
            if not args.part_netlist:
                raise NetlistError("the top needs --part-netlist")
            netlists.append(args.part_netlist)
        modules = {}
        for path in netlists:
            modules.update(gate_netlist.parse_netlist(path))
        if level["module"] not in modules:
            raise NetlistError("no module %s in %s" % (level["module"], netlist))
        masters = gate_netlist.used_masters(modules)
        models, _, empty = gate_netlist.build_cell_models(masters, cell_liberty,
                                                          os.path.join(args.out, "models"))
        gate_netlist.check_empty_models(modules, empty)
        simulated = [gate_netlist.verilator_names(path, os.path.join(args.out, "sim_%d.v" % index))
                     for index, path in enumerate(netlists)]
        binary = build_simulation(args.level, simulated, models, args.out, args.threads)
        built = time.time()
        print("power_report: simulation built in %.0f s" % (built - started))

        for workload in args.workloads:
            step = time.time()
            start, end, dump = run_workload(binary, workload, args.out)
            activity = os.path.join(args.out, "%s.vcd" % workload)
            counts, changes, clock_toggles, first, last = pin_activity_file(
                dump, activity, ["activity_tb", "bench", "dut"], modules[level["module"]], modules, "clk")
            os.remove(dump)
            cycles = (end - start) / PERIOD_NS
            if changes == 0 or first is None:
                raise NetlistError("%s: no activity between %d and %d ns" % (workload, start, end))
            if abs(clock_toggles - 2 * cycles) > 0.01 * 2 * cycles:
                raise NetlistError("%s: clk toggled %d times in %d cycles" % (workload, clock_toggles, cycles))
            coverage = 1 - counts["missing"] / max(counts["pins"], 1)
            if coverage < MIN_ANNOTATED:
                raise NetlistError("%s: only %.1f%% of the cell pins' nets are in the activity file"
                                   % (workload, 100 * coverage))
            power = run_power(args, workload, activity, "activity_tb/bench/dut", args.out)
            if power["annotated"] < MIN_ANNOTATED * power["pins"]:
                raise NetlistError("%s: OpenSTA annotated %d of %d pins" % (workload, power["annotated"], power["pins"]))
            if len(power["srams"]) != level["srams"]:
                raise NetlistError("%s: %d SRAMs found, %d expected" % (workload, len(power["srams"]), level["srams"]))
            report = power["report"]
            cells = sum(group_mw(report, group) for group in ("sequential", "combinational", "clock", "pad"))
            sram = sum(duty * SRAM_ENABLED_MW + (1 - duty) * SRAM_DISABLED_MW for _, duty in power["srams"])
            results[workload] = {
                "window_ns": (start, end), "cells_mw": cells, "sram_mw": sram, "total_mw": cells + sram,
                "sequential_mw": group_mw(report, "sequential"),
                "combinational_mw": group_mw(report, "combinational"),
                "clock_mw": group_mw(report, "clock"),
                "macro_liberty_mw": group_mw(report, "macro"),
                "enabled_per_cycle": sum(duty for _, duty in power["srams"]),
                "annotated": "%d of %d" % (power["annotated"], power["pins"]),
                "parasitics": power["parasitics"]}
            os.remove(activity)
            print("power_report: %s: window %d to %d ns, cells %.3f mW, SRAMs %.3f mW "
                  "(%.2f enabled a cycle), total %.3f mW; %d of %d pins annotated; %.0f s"
                  % (workload, start, end, cells, sram, results[workload]["enabled_per_cycle"],
                     cells + sram, power["annotated"], power["pins"], time.time() - step))
    except NetlistError as error:
        print("power_report: FAIL %s" % error)
        return 1

    # Table and ratios
    summary = os.path.join(args.out, "power.json")
    with open(summary, "w") as f:
        json.dump({"level": args.level, "odb": args.odb, "spef": args.spef, "workloads": results}, f, indent=2)
    print("power_report: %-8s %10s %10s %10s %10s %10s" % ("workload", "seq mW", "comb mW", "clock mW",
                                                           "SRAM mW", "total mW"))
    for workload, figures in results.items():
        print("power_report: %-8s %10.3f %10.3f %10.3f %10.3f %10.3f" % (
            workload, figures["sequential_mw"], figures["combinational_mw"], figures["clock_mw"],
            figures["sram_mw"], figures["total_mw"]))
    failed = []
    if "burst" in results:
        burst = results["burst"]
        if "idle" in results:
            ratio = results["idle"]["cells_mw"] / burst["cells_mw"]
            print("power_report: idle cells / burst cells %.1f%%, at most %.0f%%" % (100 * ratio, 100 * IDLE_LIMIT))
            if ratio > IDLE_LIMIT:
                failed.append("idle")
        if "quarter" in results:
            ratio = results["quarter"]["total_mw"] / burst["total_mw"]
            print("power_report: quarter total / burst total %.1f%%, at most %.0f%%"
                  % (100 * ratio, 100 * QUARTER_LIMIT))
            if ratio > QUARTER_LIMIT:
                failed.append("quarter")
    missing = [w for w in ("burst", "idle", "quarter") if w not in results]
    if missing:
        print("power_report: no ratio without %s" % ", ".join(missing))
        failed.append("ratios")
    print("power_report: %s in %.0f s, parasitics: %s; figures in %s"
          % (args.level, time.time() - started, "SPEF" if args.spef else "placement estimate", summary))
    if failed:
        print("power_report: FAIL %s" % ", ".join(failed))
        return 1
    print("power_report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
