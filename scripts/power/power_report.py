#!/usr/bin/env python3
"""Power of a level at the burst, peak, idle and quarter-load workloads, at SS.

The level's bench runs each workload on the netlist of its layout database, and
the activity of every cell pin between the workload's FIGURE window_start_ns and
window_end_ns goes into OpenSTA with the level's functional SDC and the SS
Liberty of the standard cells. The SRAMs are counted as the specification
estimates them from their chip enables in the same window. The idle and quarter-load ratios are checked
against their limits.
"""

import argparse
import json
import os
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "flow", "common"))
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

BUILD_SECONDS = 3600
SIM_SECONDS = 3600
STA_SECONDS = 1800

LEVELS = {
    "part": {"module": "upp_part", "design": "designs/upp_part.json",
             "sdc": "constraints/upp_part_func.sdc", "srams": 8},
    "top": {"module": "upp_top", "design": "designs/upp_top.json",
            "sdc": "constraints/upp_top_func.sdc", "srams": 64},
}


# Activity. Verilator's SAIF counts from the start of a dump and writes the file at
# the end of the run, so the window is the difference of a run that stops at its
# end and one that stops at its start, both dumping from time zero. Verilator also
# traces the nets of the netlist but not the pins of the cells it inlines, while
# OpenSTA annotates pins, so each cell pin is written with the figures of its net.

SAIF_NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) "
                      r"\(TB (\d+)\) \(TC (\d+)\)\)\s*$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    # OpenSTA matches the names of the database as they are, dots, brackets and dollars
    # included, so only what SAIF itself cannot carry is escaped.
    return re.sub(r"([()\\\s])", r"\\\1", name)


def read_saif(path):
    """Nets of a SAIF file: {instance path: {net: (T1, TC)}} and the duration."""
    scopes = {}
    instances = []
    stack = []
    nets = None
    duration = None
    with open(path) as f:
        for line in f:
            match = SAIF_NET.match(line)
            if match:
                name, t0, t1, tz, tx, tb, tc = match.groups()
                if int(tz) or int(tx):
                    raise NetlistError("%s: unknown or floating values on %s" % (path, name))
                nets[unescape(name)] = (int(t1), int(tc))
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "(INSTANCE":
                instances.append(unescape(words[1]))
                stack.append("instance")
            elif words[0] == "(NET":
                nets = scopes.setdefault(tuple(instances), {})
                stack.append("net")
            elif words[0] == ")":
                if stack and stack.pop() == "instance":
                    instances.pop()
            elif words[0] == "(DURATION":
                duration = int(words[1].rstrip(")"))
    if duration is None:
        raise NetlistError("%s has no DURATION" % path)
    return scopes, duration


def window_activity(at_start, at_end):
    """Per-net high time and toggles between the two dumps' ends."""
    scopes = {}
    for scope, nets in at_end.items():
        before = at_start.get(scope, {})
        scopes[scope] = {name: (t1 - before.get(name, (0, 0))[0], tc - before.get(name, (0, 0))[1])
                         for name, (t1, tc) in nets.items()}
    return scopes


def net_key(net):
    return net[1:] if net.startswith("\\") else net


def write_session_saif(path, scopes, scope, module, duration, root):
    """A SAIF file for one OpenSTA session: the module's ports and every pin of its
    instances, each with the activity of its net in the given scope."""
    nets = scopes.get(tuple(scope))
    if nets is None:
        raise NetlistError("no scope %s in the activity" % "/".join(scope))
    pins = 0
    missing = 0

    def entry(name, net):
        t1, tc = nets[net_key(net)]
        return "(%s (T0 %d) (T1 %d) (TC %d))" % (escape(name), duration - t1, t1, tc)

    with open(path, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n'
                  "(TIMESCALE 1 ps)\n(DURATION %d)\n(INSTANCE %s\n (NET\n" % (duration, root))
        for port in module.port_bits():
            pins += 1
            if net_key(port) in nets:
                out.write("  %s\n" % entry(port, port))
            else:
                missing += 1
        out.write(" )\n")
        for master, name, connections in module.instances:
            lines = []
            for pin, bits in connections.items():
                for position, net in enumerate(bits):
                    if re.match(r"\d+'", net):
                        continue
                    pins += 1
                    if net_key(net) not in nets:
                        missing += 1
                        continue
                    pin_name = pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - position)
                    lines.append("   %s\n" % entry(pin_name, net))
            if lines:
                out.write(" (INSTANCE %s\n  (NET\n" % escape(net_key(name)))
                out.writelines(lines)
                out.write("  )\n )\n")
        out.write(")\n)\n")
    return pins, missing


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
    # Tracing stops above the cells: their pins take their nets' figures.
    depth = 3 if level == "part" else 4
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore",
               "--trace-depth", str(depth), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "activity_tb", "-DBENCH=%s" % bench_top, "--Mdir", build,
               "-j", str(threads), "-fno-dfg",
               # The C++ of a whole netlist takes minutes to optimize.
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "-o", "activity"]
    # The top is built flat: Verilator's SAIF writer fails on hierarchical blocks.
    command += files + [ACTIVITY_TB, models] + netlists

    # A build of the same command on unchanged sources is used again.
    binary = os.path.join(build, "activity")
    stamp = os.path.join(out_dir, "build.command")
    sources = files + [ACTIVITY_TB, models] + netlists
    if os.path.isfile(binary) and os.path.isfile(stamp):
        with open(stamp) as f:
            same = f.read() == " ".join(command)
        if same and all(os.path.getmtime(path) < os.path.getmtime(binary) for path in sources):
            return binary, False
    if os.path.isfile(stamp):
        os.remove(stamp)
    gate_netlist.run(command, os.path.join(out_dir, "build.log"), BUILD_SECONDS)
    with open(stamp, "w") as f:
        f.write(" ".join(command))
    return binary, True


def run_workload(binary, workload, out_dir, bench_args):
    """Runs the bench once for its result and its window, then twice more to dump
    the activity up to the window's start and up to its end."""
    log = os.path.join(out_dir, "%s_bench.log" % workload)
    plusargs = ["+test=%s" % workload] + bench_args + ["+period_ns=%g" % PERIOD_NS]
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

    dumps = []
    for label, stop in (("start", start), ("end", end)):
        dump = os.path.join(out_dir, "%s_%s.saif" % (workload, label))
        log = os.path.join(out_dir, "%s_%s.log" % (workload, label))
        gate_netlist.run([binary] + plusargs + ["+dump_from_ns=0", "+dump_to_ns=%d" % stop,
                                                "+dump=%s" % dump], log, SIM_SECONDS, cwd=ROOT)
        with open(log) as f:
            if "ACTIVITY DUMPED" not in f.read() or not os.path.isfile(dump):
                raise NetlistError("%s: no activity dumped (log %s)" % (workload, log))
        dumps.append(dump)
    return start, end, dumps


# Power

def sessions_for(args, modules):
    """OpenSTA sessions of a level: (name, database, SDC, SPEF, activity scope, module)."""
    scope = ["activity_tb", "bench", "dut"]
    if args.level == "part":
        return [("upp_part", args.odb, LEVELS["part"]["sdc"], args.spef, scope, modules["upp_part"])]
    # The top's database holds the partitions as blocks, so each copy is a session
    # of the partition's database with that copy's activity.
    result = [("upp_top", args.odb, LEVELS["top"]["sdc"], args.spef, scope, modules["upp_top"])]
    for master, name, _ in modules["upp_top"].instances:
        if master == "upp_part":
            result.append((name, args.part_odb, LEVELS["part"]["sdc"], args.part_spef,
                           scope + [net_key(name)], modules["upp_part"]))
    return result


def run_session(args, session, activity, out):
    name, database, sdc, spef, _, module = session
    env = dict(os.environ,
               POWER_LIBS=" ".join(args.liberty), POWER_ODB=os.path.abspath(database),
               POWER_SDC=os.path.join(ROOT, sdc), POWER_SAIF=activity, POWER_SCOPE=module.name,
               POWER_OUT=out, POWER_SPEF=spef or "")
    log = out + ".log"
    gate_netlist.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", POWER_TCL],
                     log, STA_SECONDS, env=env, cwd=ROOT)
    with open(log) as f:
        text = f.read()
    with open(out + ".annotation") as f:
        annotation = f.read()
    annotated = re.search(r"^saif\s+(\d+)$", annotation, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", annotation, re.M)
    if not annotated or not unannotated:
        raise NetlistError("%s: unparsed activity annotation (%s)" % (name, out + ".annotation"))
    annotated, unannotated = int(annotated.group(1)), int(unannotated.group(1))
    # Every pin on a net takes its activity from the run, so that no figure rests on defaults.
    connected = re.search(r"^power: unannotated (\d+)(.*)$", text, re.M)
    open_pins = re.search(r"^power: pins_without_net (\d+)$", text, re.M)
    if not connected or not open_pins:
        raise NetlistError("%s: no count of unannotated pins in %s" % (name, log))
    if int(connected.group(1)):
        raise NetlistError("%s: %s pins on nets have no activity from the run, first%s"
                           % (name, connected.group(1), connected.group(2)))

    with open(out + ".json") as f:
        try:
            report = json.load(f)
        except ValueError:
            raise NetlistError("%s: unparsed power report %s" % (name, out + ".json"))
    srams = []
    for match in re.finditer(r"^power: sram (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        sram, density, duty, origin = match.groups()
        if origin != "saif":
            raise NetlistError("%s: %s/ce_in has no activity from the run (%s)" % (name, sram, origin))
        srams.append((sram, float(duty)))
    gates = re.search(r"^power: gated_clocks (\d+) running (\d+)$", text, re.M)
    if not gates:
        raise NetlistError("%s: no clock gate count in %s" % (name, log))
    return {"report": report, "srams": srams, "annotated": annotated,
            "pins": annotated + unannotated, "open": int(open_pins.group(1)),
            "gates": (int(gates.group(1)), int(gates.group(2)))}


def group_mw(report, group):
    """Total of a group of report_power -format json, in mW."""
    for key, value in report.items():
        if key.lower() == group:
            return 1000.0 * float(value["total"])
    raise NetlistError("power report has no group %s (has %s)" % (group, ", ".join(report)))


def measure(args, modules, workload, start, end, dumps):
    at_start, start_duration = read_saif(dumps[0])
    at_end, end_duration = read_saif(dumps[1])
    if start_duration != round(start * 1000) or end_duration != round(end * 1000):
        raise NetlistError("%s: dumps end at %d and %d ps, not at the window's %d and %d ns"
                           % (workload, start_duration, end_duration, start, end))
    scopes = window_activity(at_start, at_end)
    duration = end_duration - start_duration
    cycles = (end - start) / PERIOD_NS
    sessions = sessions_for(args, modules)

    # The run must have clocked the level through the window.
    top_nets = scopes.get(tuple(sessions[0][4]), {})
    toggles = top_nets.get("clk", (0, 0))[1]
    if abs(toggles - 2 * cycles) > 0.01 * 2 * cycles:
        raise NetlistError("%s: clk toggled %d times in %d cycles" % (workload, toggles, cycles))
    if not any(tc for nets in scopes.values() for name, (t1, tc) in nets.items() if name != "clk"):
        raise NetlistError("%s: no net but the clock toggled between %d and %d ns" % (workload, start, end))

    jobs = []
    for session in sessions:
        activity = os.path.join(args.out, "%s_%s.saif" % (workload, session[0]))
        pins, missing = write_session_saif(activity, scopes, session[4], session[5], duration, session[5].name)
        if missing:
            raise NetlistError("%s: %d of %d pins of %s have no net in the activity"
                               % (workload, missing, pins, session[0]))
        jobs.append((session, activity, os.path.join(args.out, "%s_%s_power" % (workload, session[0]))))
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        results = list(pool.map(lambda job: run_session(args, *job), jobs))

    figures = {"window_ns": [start, end], "sequential_mw": 0.0, "combinational_mw": 0.0,
               "clock_mw": 0.0, "pad_mw": 0.0, "sram_mw": 0.0,
               "enabled_per_cycle": 0.0, "srams": 0, "annotated": 0, "pins": 0, "pins_without_net": 0,
               "gated_clocks": 0, "running_clocks": 0,
               "parasitics": "SPEF" if args.spef else "placement estimate"}
    for (session, activity, _), result in zip(jobs, results):
        for group in ("sequential", "combinational", "clock", "pad"):
            figures[group + "_mw"] += group_mw(result["report"], group)
        for _, duty in result["srams"]:
            figures["sram_mw"] += duty * SRAM_ENABLED_MW + (1 - duty) * SRAM_DISABLED_MW
            figures["enabled_per_cycle"] += duty
        figures["srams"] += len(result["srams"])
        figures["annotated"] += result["annotated"]
        figures["pins"] += result["pins"]
        figures["pins_without_net"] += result["open"]
        figures["gated_clocks"] += result["gates"][0]
        figures["running_clocks"] += result["gates"][1]
        os.remove(activity)
    if figures["srams"] != LEVELS[args.level]["srams"]:
        raise NetlistError("%s: %d SRAMs found, %d expected" % (workload, figures["srams"],
                                                                  LEVELS[args.level]["srams"]))
    figures["cells_mw"] = sum(figures[g + "_mw"] for g in ("sequential", "combinational", "clock", "pad"))
    figures["total_mw"] = figures["cells_mw"] + figures["sram_mw"]
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--odb", required=True, help="the level's layout database")
    parser.add_argument("--spef", help="parasitics extracted from that database")
    parser.add_argument("--part-odb", help="the partition's database, for the top")
    parser.add_argument("--part-spef", help="the partition's parasitics, for the top")
    parser.add_argument("--workloads", nargs="+", default=list(WORKLOADS), choices=WORKLOADS)
    parser.add_argument("--bench-args", default="", help="more plusargs for every bench run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    text_report = os.path.join(args.out, "power.txt")
    if os.path.isfile(text_report):
        os.remove(text_report)
    started = time.time()
    results = {}

    try:
        for path in (args.odb, args.spef, args.part_odb, args.part_spef):
            if path and not os.path.isfile(path):
                raise NetlistError("no file %s" % path)
        if args.level == "top" and not args.part_odb:
            raise NetlistError("the top needs --part-odb")
        args.liberty = gate_netlist.liberty_from_env("WC_NLDM_LIB_FILES")

        # Netlists, always from the databases that the power is read from, and models
        netlists = []
        for database, name in ((args.odb, "level"), (args.part_odb if args.level == "top" else None, "part")):
            if database:
                netlists.append(os.path.join(args.out, "%s.v" % name))
                gate_netlist.write_netlist(database, netlists[-1], args.threads)
        modules = {}
        for path in netlists:
            modules.update(gate_netlist.parse_netlist(path))
        for name in ("upp_part",) + (("upp_top",) if args.level == "top" else ()):
            if name not in modules:
                raise NetlistError("no module %s in %s" % (name, " ".join(netlists)))
        masters = gate_netlist.used_masters(modules)
        models, _, empty = gate_netlist.build_cell_models(masters, args.liberty,
                                                          os.path.join(args.out, "models"))
        gate_netlist.check_empty_models(modules, empty)
        simulated = [gate_netlist.verilator_names(path, os.path.join(args.out, "sim_%d.v" % index))
                     for index, path in enumerate(netlists)]
        binary, built = build_simulation(args.level, simulated, models, args.out, args.threads)
        print("power_report: simulation %s in %.0f s" % ("built" if built else "unchanged", time.time() - started))

        # Runs, side by side
        step = time.time()
        with ThreadPoolExecutor(max_workers=args.threads) as pool:
            runs = dict(zip(args.workloads, pool.map(
                lambda w: run_workload(binary, w, args.out, args.bench_args.split()), args.workloads)))
        print("power_report: %d workloads simulated in %.0f s" % (len(runs), time.time() - step))

        for workload in args.workloads:
            step = time.time()
            start, end, dumps = runs[workload]
            figures = measure(args, modules, workload, start, end, dumps)
            for dump in dumps:
                os.remove(dump)
            results[workload] = figures
            print("power_report: %s: window %d to %d ns, cells %.3f mW, SRAMs %.3f mW "
                  "(%.2f enabled a cycle), total %.3f mW; %d of %d pins annotated (%d on no net), "
                  "%d of %d gated clocks running; %.0f s"
                  % (workload, start, end, figures["cells_mw"], figures["sram_mw"],
                     figures["enabled_per_cycle"], figures["total_mw"], figures["annotated"],
                     figures["pins"], figures["pins_without_net"], figures["running_clocks"],
                     figures["gated_clocks"], time.time() - step))
    except NetlistError as error:
        print("power_report: FAIL %s" % error)
        return 1

    # Table and ratios, also written as the level's text report
    summary = os.path.join(args.out, "power.json")
    with open(summary, "w") as f:
        json.dump({"level": args.level, "odb": args.odb, "spef": args.spef, "part_odb": args.part_odb,
                   "part_spef": args.part_spef, "workloads": results}, f, indent=2)
    lines = []

    def report(line):
        print("power_report: " + line)
        lines.append(line)

    report("%-8s %10s %10s %10s %10s %10s %10s" % (
        "workload", "seq mW", "comb mW", "clock mW", "cells mW", "SRAM mW", "total mW"))
    for workload, figures in results.items():
        report("%-8s %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f" % (
            workload, figures["sequential_mw"], figures["combinational_mw"], figures["clock_mw"],
            figures["cells_mw"], figures["sram_mw"], figures["total_mw"]))
    failed = []
    if "burst" in results:
        burst = results["burst"]
        if "idle" in results:
            ratio = results["idle"]["cells_mw"] / burst["cells_mw"]
            report("idle cells / burst cells %.1f%%, at most %.0f%%" % (100 * ratio, 100 * IDLE_LIMIT))
            if ratio > IDLE_LIMIT:
                failed.append("idle ratio")
        if "quarter" in results:
            ratio = results["quarter"]["total_mw"] / burst["total_mw"]
            report("quarter total / burst total %.1f%%, at most %.0f%%"
                   % (100 * ratio, 100 * QUARTER_LIMIT))
            if ratio > QUARTER_LIMIT:
                failed.append("quarter ratio")
    missing = [w for w in ("burst", "idle", "quarter") if w not in results]
    if missing:
        report("no ratio without %s" % ", ".join(missing))
        failed.append("ratios")
    print("power_report: %s in %.0f s, parasitics %s; figures in %s"
          % (args.level, time.time() - started, "from SPEF" if args.spef else "estimated from placement",
             summary))
    report("FAIL %s" % ", ".join(failed) if failed else "PASS")

    # The text report leaves out run times, so that an unchanged layout gives the same file.
    sources = [("database", args.odb), ("parasitics", args.spef)]
    if args.level == "top":
        sources += [("partition database", args.part_odb), ("partition parasitics", args.part_spef)]
    with open(text_report, "w") as f:
        f.write("%s power at SS, %g ns clock, SRAMs at %g mW enabled and %g mW disabled\n"
                % (LEVELS[args.level]["module"], PERIOD_NS, SRAM_ENABLED_MW, SRAM_DISABLED_MW))
        for label, path in sources:
            f.write("%s: %s\n" % (label, os.path.relpath(path, ROOT) if path else "none, estimated from placement"))
        for workload, figures in results.items():
            f.write("%s window: %d to %d ns, %.2f SRAMs enabled a cycle\n"
                    % (workload, figures["window_ns"][0], figures["window_ns"][1], figures["enabled_per_cycle"]))
        f.write("\n" + "\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
