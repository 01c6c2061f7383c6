"""Gate-level netlists from the layout databases, and cell models for simulating them."""

import filecmp
import os
import re
import subprocess

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
WRITE_NETLIST_TCL = os.path.join(ROOT, "flow", "common", "write_netlist.tcl")
OWN_MODELS = os.path.join(ROOT, "tests", "fourstate", "cell_models.v")


class NetlistError(Exception):
    pass


def run(command, log, timeout, env=None, cwd=None):
    """Runs a tool with its output in a log; a failure or time-out raises."""
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env, cwd=cwd).returncode
        except subprocess.TimeoutExpired:
            raise NetlistError("%s timed out after %d s (log %s)" % (command[0], timeout, log))
        except FileNotFoundError:
            raise NetlistError("%s is not installed" % command[0])
    if status != 0:
        raise NetlistError("%s failed with status %d (log %s)" % (command[0], status, log))


def write_netlist(database, path, threads=4):
    """Writes the Verilog netlist of an OpenROAD database."""
    if not os.path.isfile(database):
        raise NetlistError("no database %s" % database)
    fresh = path + ".new"
    env = dict(os.environ, NETLIST_ODB=os.path.abspath(database), NETLIST_OUT=os.path.abspath(fresh))
    run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", WRITE_NETLIST_TCL],
        path + ".log", 600, env=env)
    if not os.path.isfile(fresh) or os.path.getsize(fresh) == 0:
        raise NetlistError("openroad wrote no netlist for %s" % database)
    keep_if_same(fresh, path)


def keep_if_same(fresh, path):
    """Moves a new file in place unless it equals the old one, whose time then stays."""
    if os.path.isfile(path) and filecmp.cmp(fresh, path, shallow=False):
        os.remove(fresh)
    else:
        os.replace(fresh, path)


# Netlist parsing, for what OpenROAD's write_verilog emits: one flat module per
# level, escaped names, bit-level nets, concatenations on bus pins.

def net_name(text):
    """Canonical form of one net reference: escaped names lose their trailing space."""
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


def split_concatenation(text):
    """The bits of a pin's connection, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise NetlistError("unclosed concatenation %s" % text[:60])
        items = []
        for item in re.findall(r"\\\S+|[^,\s{}][^,{}]*", text[1:-1]):
            item = item.strip()
            if item:
                items.append(net_name(item))
        return items
    return [net_name(text)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # (name, direction, width or None)
        self.instances = []        # (master, name, {pin: [bits, msb first]})
        self.assigns = []          # (left, right)

    def port_bits(self):
        bits = {}
        for name, direction, width in self.ports:
            if width is None:
                bits[name] = direction
            else:
                for index in range(width):
                    bits["%s[%d]" % (name, index)] = direction
        return bits


DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*((?:\{[^}]*\})|(?:\\\S+\s*)|[^()]*)\s*\)", re.S)


def parse_netlist(path):
    """The modules of a netlist file, by name."""
    with open(path) as f:
        text = f.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule\b", text, re.S):
        module = Module(net_name(match.group(1)))
        for statement in split_statements(match.group(3)):
            parse_statement(module, statement)
        modules[module.name] = module
    if not modules:
        raise NetlistError("no module in %s" % path)
    return modules


def split_statements(body):
    """Splits on semicolons outside escaped names."""
    statements = []
    current = []
    position = 0
    for match in re.finditer(r"\\\S+|;", body):
        if match.group(0) == ";":
            current.append(body[position:match.start()])
            statements.append("".join(current).strip())
            current = []
            position = match.end()
    rest = body[position:].strip()
    if rest:
        raise NetlistError("statement without a semicolon: %s" % rest[:80])
    return [s for s in statements if s]


def parse_statement(module, statement):
    match = DECLARATION.match(statement)
    if match:
        kind, high, low, names = match.groups()
        if kind == "wire":
            return
        width = None if high is None else abs(int(high) - int(low)) + 1
        if high is not None and int(low) != 0:
            raise NetlistError("port range [%s:%s] in %s" % (high, low, module.name))
        for name in names.split(","):
            name = net_name(name)
            if name:
                module.ports.append((name, kind, width))
        return
    if statement.startswith("assign"):
        left, _, right = statement[len("assign"):].partition("=")
        if not right:
            raise NetlistError("unparsed assign: %s" % statement[:80])
        module.assigns.append((net_name(left), net_name(right)))
        return
    match = INSTANCE.match(statement)
    if not match:
        raise NetlistError("unparsed statement in %s: %s" % (module.name, statement[:80]))
    master, name, body = match.groups()
    pins = {}
    consumed = 0
    for pin in PIN.finditer(body):
        pins[pin.group(1)] = split_concatenation(pin.group(2))
        consumed += 1
    if consumed != body.count(".") - count_dots_in_names(body):
        raise NetlistError("unparsed pins of %s %s" % (master, name))
    module.instances.append((master, net_name(name), pins))


def count_dots_in_names(body):
    return sum(token.count(".") for token in re.findall(r"\\\S+", body))


def verilator_names(path, out):
    """A copy of a netlist for Verilator, which refuses an instance that has the name
    of a net. Such instances get a suffix; nets and ports keep their names."""
    with open(path) as f:
        text = f.read()
    declared = re.compile(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^]]*\]\s*)?(\\\S+|\w+)\s*;", re.M)
    nets = set(declared.findall(text))

    def rename(match):
        if match.group(2) not in nets:
            return match.group(0)
        return "%s%s_cell (" % (match.group(1), match.group(2))
    text = re.sub(r"^(\s*[A-Za-z_]\w*\s+)(\\\S+|[A-Za-z_]\w*)\s+\(", rename, text, flags=re.M)
    with open(out + ".new", "w") as f:
        f.write(text)
    keep_if_same(out + ".new", out)
    return out


# Cell models

def module_ports(path):
    """Port directions of every module in a Verilog file of models, by module."""
    with open(path) as f:
        text = re.sub(r"//[^\n]*", " ", f.read())
    result = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, re.S):
        module = Module(match.group(1))
        for declaration in re.finditer(
                r"\b(input|output|inout)\b\s*(?:reg|wire)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;]*);",
                match.group(2)):
            direction, high, low, names = declaration.groups()
            width = None if high is None else abs(int(high) - int(low)) + 1
            for name in names.split(","):
                if name.strip():
                    module.ports.append((name.strip(), direction, width))
        result[module.name] = module.port_bits()
    return result


def build_cell_models(masters, liberty_files, out_dir):
    """Verilog models of the given cells: the kit's from its Liberty by yosys, the
    clock gate and the SRAM from the project's own models, and empty modules for
    physical-only cells (which the netlist gives no pins). Returns the file and a
    table of port directions by cell."""
    os.makedirs(out_dir, exist_ok=True)
    own = module_ports(OWN_MODELS)
    kit_cells = sorted(m for m in masters if m not in own)
    script = os.path.join(out_dir, "models.ys")
    everything = os.path.join(out_dir, "liberty_models.v")
    with open(script, "w") as f:
        for lib in liberty_files:
            f.write("read_liberty -ignore_miss_func %s\n" % lib)
        f.write("write_verilog -noattr %s\n" % everything)
    if not liberty_files:
        raise NetlistError("no Liberty files for the cell models")
    run(["yosys", "-q", "-s", script], os.path.join(out_dir, "models.log"), 300)

    with open(everything) as f:
        text = f.read()
    bodies = {}
    for match in re.finditer(r"(module\s+(\S+?)\s*\(.*?endmodule)", text, re.S):
        bodies[match.group(2)] = match.group(1)

    out = os.path.join(out_dir, "cell_models.v")
    empty = []
    with open(out + ".new", "w") as f:
        f.write("// Generated by flow/common/gate_netlist.py from the kit's Liberty and %s\n"
                % os.path.relpath(OWN_MODELS, ROOT))
        with open(OWN_MODELS) as own_file:
            f.write(own_file.read())
        for cell in kit_cells:
            if cell in bodies:
                f.write(bodies[cell] + "\n")
            else:
                empty.append(cell)
                f.write("module %s;\nendmodule\n" % cell)
    keep_if_same(out + ".new", out)
    directions = module_ports(out)
    return out, directions, empty


def used_masters(modules):
    masters = set()
    for module in modules.values():
        for master, _, _ in module.instances:
            if master not in modules:
                masters.add(master)
    return masters


def check_empty_models(modules, empty):
    """A cell without a model must be physical only: no instance connects a pin."""
    for module in modules.values():
        for master, name, pins in module.instances:
            if master in empty and any(bits for bits in pins.values()):
                raise NetlistError("no model for %s (%s), which has connected pins" % (master, name))


def liberty_from_env(variable):
    files = os.environ.get(variable, "").split()
    if not files:
        raise NetlistError("%s is empty: run with the flow's variables (flow_vars.sh)" % variable)
    missing = [f for f in files if not os.path.isfile(f)]
    if missing:
        raise NetlistError("Liberty files missing: %s" % " ".join(missing))
    return files
