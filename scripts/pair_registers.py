#!/usr/bin/env python3
# ==============================================================================
# pair_registers.py: flip-flops of two netlists paired by name
# ==============================================================================
#
# python3 scripts/pair_registers.py GOLDEN.v NETLIST.v

import argparse
import re
import sys

CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
REGISTER = ("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")
CLOCK_GATE = ("ICG",)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# Instances of a flat netlist
# ------------------------------------------------------------------------------

def instances(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)

    found = {}
    modules = 0
    inside = False
    i = 0
    while i < len(tokens):
        word = tokens[i]
        if word == "module":
            if inside:
                raise Unreadable("module inside a module")
            modules += 1
            inside = True
            i = skip_statement(tokens, i)
        elif word == "endmodule":
            inside = False
            i += 1
        elif not inside:
            raise Unreadable(f"text outside a module near '{' '.join(tokens[i:i + 6])}'")
        elif word in DECLARATIONS:
            i = skip_statement(tokens, i)
        elif i + 2 < len(tokens) and tokens[i + 2] == "(":
            name = tokens[i + 1].lstrip("\\")
            if name in found:
                raise Unreadable(f"instance {name} stands twice")
            found[name] = word
            i = skip_statement(tokens, i)
        else:
            raise Unreadable(f"unparsed statement: '{' '.join(tokens[i:i + 6])}'")
    if inside:
        raise Unreadable("module without endmodule")
    if modules != 1:
        raise Unreadable(f"expected one flat module, found {modules}")
    return found


def skip_statement(tokens, i):
    depth = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        elif token == ";" and depth == 0:
            return i + 1
        i += 1
    raise Unreadable("statement without ';' at the end of the file")


def of_kind(cells, prefixes):
    names = set()
    for name, master in cells.items():
        match = CELL.match(master)
        if match and match.group(1).startswith(prefixes):
            names.add(name)
    return names


def sample(names):
    listed = sorted(names)
    more = f" and {len(listed) - 4} more" if len(listed) > 4 else ""
    return ", ".join(listed[:4]) + more


# ------------------------------------------------------------------------------
# Pairs
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("golden")
    parser.add_argument("netlist")
    args = parser.parse_args()

    cells = {}
    for path in (args.golden, args.netlist):
        try:
            cells[path] = instances(path)
        except (OSError, Unreadable) as error:
            print(f"registers FAIL: cannot read {path}: {error}")
            return 1

    golden = of_kind(cells[args.golden], REGISTER)
    netlist = of_kind(cells[args.netlist], REGISTER)
    if not golden or not netlist:
        print(f"registers FAIL: no flip-flops in {args.golden if not golden else args.netlist}")
        return 1

    # Clock gates are reported, and the proof judges them as enables.
    gates_golden = of_kind(cells[args.golden], CLOCK_GATE)
    gates_netlist = of_kind(cells[args.netlist], CLOCK_GATE)
    unpaired_gates = (gates_golden - gates_netlist) | (gates_netlist - gates_golden)
    if unpaired_gates:
        print(f"note: {len(gates_golden - gates_netlist)} clock gates of {args.golden} and "
              f"{len(gates_netlist - gates_golden)} of {args.netlist} have no partner by name: "
              f"{sample(unpaired_gates)}")

    missing = golden - netlist
    added = netlist - golden
    if missing or added:
        print(f"registers FAIL: {len(missing)} flip-flops of {args.golden} have no partner by name"
              f"{' (' + sample(missing) + ')' if missing else ''}, and {len(added)} of {args.netlist}"
              f"{' (' + sample(added) + ')' if added else ''}")
        return 1
    print(f"registers PASS: the {len(golden)} flip-flops of {args.golden} and {args.netlist} pair one to one "
          f"by name")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"registers FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
