# ==============================================================================
# eco_diff.py: registers whose next state differs between two netlists
# ==============================================================================

import argparse
import fnmatch
import glob
import gzip
import random
import re
import sys

WIDTH = 1 << 16
sys.setrecursionlimit(1000000)
MASK = (1 << WIDTH) - 1


# ------------------------------------------------------------------------------
# Cell functions from Liberty
# ------------------------------------------------------------------------------

def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"\s*;", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def python_expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", text)


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index("module"):]
        self.ports = set()
        for kind, names in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
            for name in names.split(","):
                self.ports.add((kind, name.strip()))
        self.assigns = dict(
            (left.strip(), right.strip())
            for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M))
        self.instances = {}
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
        for cell, name, pins in pattern.findall(body):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
                net = net.strip()
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                else:
                    connections[pin] = net
            self.instances[name.lstrip("\\")] = (cell, connections)


def is_register(cell):
    return re.match(r"^(DFF|SDF)", cell) is not None


# ------------------------------------------------------------------------------
# Bit-parallel evaluation
# ------------------------------------------------------------------------------

def evaluate(netlist, functions, macros, ignored):
    values = {"1'b0": 0, "1'b1": MASK}

    # Each register, port and SRAM output takes the same random states in
    # both netlists, drawn from its name.
    def source(name):
        return random.Random(name).getrandbits(WIDTH)

    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if cell in functions and pin in functions[cell]:
                drivers[net] = (name, pin)
            elif is_register(cell) and pin in ("Q", "QN"):
                drivers[net] = (name, pin)
            elif re.match(macros, cell) and pin.startswith("rd_out"):
                drivers[net] = (name, pin)
            elif cell.startswith("TIE") and pin in ("H", "L"):
                drivers[net] = (name, pin)

    def value(net):
        net = net.strip()
        if net in values:
            return values[net]
        if net in netlist.assigns:
            result = value(netlist.assigns[net])
        elif net in drivers:
            name, pin = drivers[net]
            cell, pins = netlist.instances[name]
            if is_register(cell):
                state = source("register " + re.sub(r"\$.*$", "", name))
                result = state if pin == "Q" else ~state & MASK
            elif re.match(macros, cell):
                result = source("macro " + name + "/" + pin)
            elif cell.startswith("TIEHI"):
                result = MASK
            elif cell.startswith("TIELO"):
                result = 0
            else:
                inputs = {}
                for input_pin, input_net in pins.items():
                    if input_pin not in functions[cell]:
                        inputs[input_pin] = value(input_net)
                result = eval(python_expression(functions[cell][pin]), {}, {"pins": inputs}) & MASK
        else:
            result = source("port " + net)
        values[net] = result
        return result

    sinks = {}
    for name, (cell, pins) in netlist.instances.items():
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in ignored):
            continue
        if is_register(cell):
            sinks["register " + re.sub(r"\$.*$", "", name)] = value(pins["D"])
        elif cell.startswith("ICG"):
            sinks["clock gate " + name] = value(pins["ENA"])
        elif re.match(macros, cell):
            for pin, net in pins.items():
                if not pin.startswith("rd_out") and pin != "clk":
                    sinks["macro " + name + "/" + pin] = value(net)
    for kind, name in netlist.ports:
        if kind == "output":
            sinks["port " + name] = value(name)
    return sinks


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("patched")
parser.add_argument("--liberty", action="append", required=True)
parser.add_argument("--macros", default="fakeram")
parser.add_argument("--ignore", action="append", default=[], help="instances left out, such as spare_*")
parser.add_argument("--expect-equal", action="store_true", help="fail on any changed sink")
arguments = parser.parse_args()

paths = []
for pattern in arguments.liberty:
    paths.extend(sorted(glob.glob(pattern)))
functions = read_functions(paths)

base = Netlist(arguments.base)
patched = Netlist(arguments.patched)
base_sinks = evaluate(base, functions, arguments.macros, arguments.ignore)
patched_sinks = evaluate(patched, functions, arguments.macros, arguments.ignore)

only_base = sorted(set(base_sinks) - set(patched_sinks))
only_patched = sorted(set(patched_sinks) - set(base_sinks))
if only_base or only_patched:
    print(f"eco_diff: FAIL sinks differ: only in base {only_base[:5]}, only in patched {only_patched[:5]}")
    sys.exit(1)

changed = [name for name in sorted(base_sinks) if base_sinks[name] != patched_sinks[name]]
for name in changed:
    differing = bin(base_sinks[name] ^ patched_sinks[name]).count("1")
    print(f"eco_diff: changed {name} ({differing} of {WIDTH} random states)")
print(f"eco_diff: {len(changed)} of {len(base_sinks)} registers, gates, macro inputs and outputs changed")
if arguments.expect_equal and changed:
    print(f"eco_diff: FAIL {len(changed)} sinks differ where none may")
    sys.exit(1)
