#!/usr/bin/env python3
"""Scan shift simulation of a level's layout netlist through every chain.

The netlist is written from the given database, its chains are traced from
scan_in[k] to scan_out[k] for their length and inversion, and Verilator shifts a
pattern through all of them at once on the netlist with cell models from the
kit's Liberty. Any wrong bit, a chain that does not trace, or a scan flop on no
chain fails.
"""

import argparse
import os
import re
import shutil
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "flow", "common"))
import gate_netlist  # noqa: E402
from gate_netlist import NetlistError  # noqa: E402

BENCH = os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")
PART_CHAINS = 12
PARTS = 8
TOP_CHAINS = 106
SIM_SECONDS = 120


def is_scan_flop(master):
    return master.startswith("SDFH")


def is_buffer(master):
    return re.match(r"(BUF|HB)", master) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINV)", master) is not None


class Connectivity:
    """Nets of one module, with assigns merged, and the pins on each."""

    def __init__(self, module, directions):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.loads = {}
        self.drivers = {}
        self.pins = []
        for index, (master, name, pins) in enumerate(module.instances):
            table = directions.get(master)
            if table is None:
                raise NetlistError("no port table for %s (%s)" % (master, name))
            bit_pins = {}
            for pin, bits in pins.items():
                if len(bits) == 1 and pin in table:
                    names = [pin]
                else:
                    names = ["%s[%d]" % (pin, len(bits) - 1 - i) for i in range(len(bits))]
                for pin_bit, net in zip(names, bits):
                    direction = table.get(pin_bit)
                    if direction is None:
                        raise NetlistError("%s (%s) has no pin %s" % (name, master, pin_bit))
                    bit_pins[pin_bit] = net
                    if re.match(r"\d+'", net):
                        continue
                    root = self.find(net)
                    if direction == "output":
                        self.drivers.setdefault(root, []).append((index, pin_bit))
                    else:
                        self.loads.setdefault(root, []).append((index, pin_bit))
            self.pins.append(bit_pins)
        self.port_of = {}
        for port, direction in module.port_bits().items():
            self.port_of.setdefault(self.find(port), []).append((port, direction))

    def find(self, net):
        parent = self.parent.setdefault(net, net)
        while parent != net:
            self.parent[net] = self.parent.setdefault(parent, parent)
            net, parent = parent, self.parent[parent]
        return net

    def union(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            self.parent[ra] = rb


def scan_successors(connectivity, net, sub_chains):
    """Scan elements reached from a net through buffers and inverters: (kind, index,
    pin, inversions)."""
    found = []
    seen = set()
    stack = [(connectivity.find(net), 0)]
    while stack:
        root, inversions = stack.pop()
        if root in seen:
            continue
        seen.add(root)
        for port, direction in connectivity.port_of.get(root, []):
            if direction == "output" and port.startswith("scan_out["):
                found.append(("port", port, None, inversions))
        for index, pin in connectivity.loads.get(root, []):
            master = connectivity.module.instances[index][0]
            if is_scan_flop(master) and pin == "SI":
                found.append(("flop", index, pin, inversions))
            elif master in sub_chains and pin in sub_chains[master]:
                found.append(("sub", index, pin, inversions))
            elif (is_buffer(master) or is_inverter(master)) and pin == "A":
                output = connectivity.pins[index].get("Y")
                if output is not None:
                    stack.append((connectivity.find(output), inversions + is_inverter(master)))
    return found


def trace_chains(module, directions, count, sub_chains=None):
    """Traces chains 0..count-1 of a module. sub_chains gives, for a hardened block,
    each scan_in pin's scan_out pin, flop count and inversion. Returns one record a
    chain and the problems found."""
    sub_chains = sub_chains or {}
    connectivity = Connectivity(module, directions)
    on_chain = {}
    chains = []
    problems = []
    for chain in range(count):
        record = {"chain": chain, "flops": 0, "own": 0, "inversions": 0, "blocks": [],
                  "end": None, "problem": None}
        net = "scan_in[%d]" % chain
        if connectivity.find(net) not in connectivity.port_of:
            record["problem"] = "no port %s" % net
        while record["problem"] is None:
            following = scan_successors(connectivity, net, sub_chains)
            if len(following) != 1:
                names = [describe(module, item) for item in following[:4]]
                record["problem"] = "%d scan successors after %s%s" % (
                    len(following), net, (": " + ", ".join(names)) if names else "")
                break
            kind, index, pin, inversions = following[0]
            record["inversions"] += inversions
            if kind == "port":
                record["end"] = index
                if index != "scan_out[%d]" % chain:
                    record["problem"] = "ends on %s" % index
                break
            name = module.instances[index][1]
            element = name if kind == "flop" else "%s/%s" % (name, pin)
            if element in on_chain:
                record["problem"] = "%s is on chain %d already" % (element, on_chain[element])
                break
            on_chain[element] = chain
            if kind == "flop":
                record["flops"] += 1
                record["own"] += 1
                record["inversions"] += 1
                net = connectivity.pins[index].get("QN")
                if net is None:
                    record["problem"] = "%s has no QN net" % name
            else:
                master = module.instances[index][0]
                out_pin, flops, inversions = sub_chains[master][pin]
                record["flops"] += flops
                record["inversions"] += inversions
                record["blocks"].append((name, pin))
                net = connectivity.pins[index].get(out_pin)
                if net is None:
                    record["problem"] = "%s/%s is open" % (name, out_pin)
        if record["problem"]:
            problems.append("chain %d: %s" % (chain, record["problem"]))
        chains.append(record)

    flops = [name for master, name, _ in module.instances if is_scan_flop(master)]
    missing = [name for name in flops if name not in on_chain]
    if missing:
        problems.append("%d of %d scan flops of %s on no chain, first %s" % (
            len(missing), len(flops), module.name, missing[0]))
    return chains, problems, len(flops)


def describe(module, item):
    kind, index, pin, _ = item
    if kind == "port":
        return index
    return "%s/%s" % (module.instances[index][1], pin)


def part_chain_table(chains):
    """A hardened partition's chains as seen from the top."""
    table = {}
    for record in chains:
        if record["problem"] is None:
            k = record["chain"]
            table["scan_in[%d]" % k] = ("scan_out[%d]" % k, record["flops"], record["inversions"])
    return table


def simulate(level, top, chains, files, out_dir, threads):
    table = os.path.join(out_dir, "chains.hex")
    with open(table, "w") as f:
        for record in chains:
            f.write("%08x\n" % ((record["inversions"] % 2) << 31 | record["flops"]))
    build = os.path.join(out_dir, "obj")
    if os.path.isdir(build):
        shutil.rmtree(build)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-PINMISSING", "--top-module", "scan_shift_tb", "-DDUT=%s" % top,
               "-GCHAINS=%d" % len(chains), "--Mdir", build, "-j", str(threads), "-fno-dfg",
               # The C++ of a whole netlist takes minutes to optimize, for a run of a second.
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "-o", "scan_shift"]
    if level == "top":
        # Each partition is built once as a library of its own and placed eight times.
        config = os.path.join(out_dir, "hierarchy.vlt")
        with open(config, "w") as f:
            f.write('`verilator_config\nhier_block -module "upp_part"\n')
        command += ["--hierarchical", config]
    command += [BENCH] + files
    started = time.time()
    gate_netlist.run(command, os.path.join(out_dir, "build.log"), SIM_SECONDS * 4)
    built = time.time()
    log = os.path.join(out_dir, "sim.log")
    gate_netlist.run([os.path.join(build, "scan_shift"), "+chains=%s" % table], log, SIM_SECONDS)
    finished = time.time()
    with open(log) as f:
        lines = f.read().splitlines()
    return lines, built - started, finished - built


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("--level", choices=("part", "top"), required=True)
    parser.add_argument("--odb", help="the level's layout database")
    parser.add_argument("--netlist", help="a netlist to use in place of the database's")
    parser.add_argument("--part-odb", help="the partition's database, for the top")
    parser.add_argument("--part-netlist", help="the partition's netlist, for the top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    started = time.time()

    try:
        liberty = gate_netlist.liberty_from_env("WC_NLDM_LIB_FILES")

        # Netlists
        def netlist(database, given, name):
            if given:
                if not os.path.isfile(given):
                    raise NetlistError("no netlist %s" % given)
                return given
            if not database:
                raise NetlistError("no database or netlist for the %s" % ("level" if name == "level" else "partition"))
            path = os.path.join(args.out, "%s.v" % name)
            gate_netlist.write_netlist(database, path, args.threads)
            return path

        files = [netlist(args.odb, args.netlist, "level")]
        if args.level == "top":
            files.append(netlist(args.part_odb, args.part_netlist, "part"))
        modules = {}
        for path in files:
            modules.update(gate_netlist.parse_netlist(path))
        for name in ("upp_part",) + (("upp_top",) if args.level == "top" else ()):
            if name not in modules:
                raise NetlistError("no module %s in %s" % (name, " ".join(files)))

        # Cell models
        masters = gate_netlist.used_masters(modules)
        models, directions, empty = gate_netlist.build_cell_models(
            masters, liberty, os.path.join(args.out, "models"))
        gate_netlist.check_empty_models(modules, empty)
        directions["upp_part"] = modules["upp_part"].port_bits()

        # Chains
        part_chains, problems, part_flops = trace_chains(modules["upp_part"], directions, PART_CHAINS)
        problems = ["upp_part " + p for p in problems]
        chains = part_chains
        flops = part_flops
        if args.level == "top":
            sub = {"upp_part": part_chain_table(part_chains)}
            chains, top_problems, flops = trace_chains(modules["upp_top"], directions, TOP_CHAINS, sub)
            problems += ["upp_top " + p for p in top_problems]
            parts = [name for master, name, _ in modules["upp_top"].instances if master == "upp_part"]
            if len(parts) != PARTS:
                problems.append("upp_top holds %d partitions, not %d" % (len(parts), PARTS))
            # Chain 12p + k is chain k of u_part(p) and holds no flop of the top.
            for record in chains[:PARTS * PART_CHAINS]:
                p, k = divmod(record["chain"], PART_CHAINS)
                want = [("u_part%d" % p, "scan_in[%d]" % k)]
                if record["problem"] is None and (record["blocks"] != want or record["own"] != 0):
                    problems.append("upp_top chain %d runs through %s with %d own flops, not u_part%d chain %d alone"
                                    % (record["chain"], record["blocks"] or "no partition", record["own"], p, k))
            flops += PARTS * part_flops
        for record in chains:
            print("scan_shift: chain %d: %d flops%s, %s" % (
                record["chain"], record["flops"],
                " (%d of the top)" % record["own"] if args.level == "top" else "",
                "inverting" if record["inversions"] % 2 else "not inverting"))

        # Simulation
        top = "upp_part" if args.level == "part" else "upp_top"
        simulated = [gate_netlist.verilator_names(path, os.path.join(args.out, "sim_%s.v" % name))
                     for path, name in zip(files, ("level", "part"))]
        lines, build_seconds, run_seconds = simulate(args.level, top, chains, [models] + simulated,
                                                     args.out, args.threads)
    except NetlistError as error:
        for problem in (locals().get("problems") or [])[:20]:
            print("scan_shift: " + problem)
        print("scan_shift: FAIL %s" % error)
        return 1

    for line in lines:
        if line.startswith("SCAN FAIL"):
            print("scan_shift: " + line)
    passed = [line for line in lines if line.startswith("SCAN PASS")]
    reported = [line for line in lines if re.match(r"chain \d+: ", line)]
    if not passed or len(reported) != len(chains):
        problems.append("simulation did not pass (%d of %d chains reported, log %s)"
                        % (len(reported), len(chains), os.path.join(args.out, "sim.log")))
    for problem in problems[:20]:
        print("scan_shift: " + problem)
    lengths = [record["flops"] for record in chains]
    print("scan_shift: %s, %d chains of %d to %d flops, %d scan flops; build %.0f s, shift %.0f s, total %.0f s"
          % (args.level, len(chains), min(lengths), max(lengths), flops, build_seconds, run_seconds,
             time.time() - started))
    if problems:
        print("scan_shift: FAIL %d problems" % len(problems))
        return 1
    print("scan_shift: PASS every chain of %s shifts %s" % (top, passed[0][len("SCAN PASS "):]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
