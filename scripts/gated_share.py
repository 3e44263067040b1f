#!/usr/bin/env python3
# ==============================================================================
# gated_share.py: share of registers behind a clock gate
# ==============================================================================
#
# python3 scripts/gated_share.py NETLIST.v [NETLIST.v ...] [--clock PORT ...]

import argparse
import re
import sys

# Registers are the flops, scan flops and latches of the ASAP7 sequential
# library. Clock gates are its ICG cells, and every buffer and inverter
# (input A, output Y) is followed through.
REGISTER = re.compile(r"(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
GATE = re.compile(r"ICG\w*_ASAP7_75t_(R|L|SL)$")
REPEATER = re.compile(r"(BUF|INV|HB|CKINV)\w*_ASAP7_75t_(R|L|SL)$")

INSTANCE = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", flags=re.S)
PIN = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
ASSIGN = re.compile(r"assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]]+)$")


class Unreadable(Exception):
    pass


def net_name(text):
    return text.strip().lstrip("\\").strip()


# ------------------------------------------------------------------------------
# Flat netlist
# ------------------------------------------------------------------------------

def read_netlist(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = len(re.findall(r"^\s*module\b", text, flags=re.M))
    if modules != 1:
        raise Unreadable(f"expected one flat module, found {modules}")
    if not text.rstrip().endswith("endmodule"):
        raise Unreadable("no endmodule at the end")

    inputs = set()
    cells = []
    drivers = {}
    for statement in text.rstrip()[:-len("endmodule")].split(";"):
        statement = statement.strip()
        keyword = statement.split(None, 1)[0] if statement else ""
        if keyword in ("", "module", "output", "inout", "wire"):
            continue
        if keyword == "input":
            inputs.update(re.sub(r"\[[^]]*\]", " ", statement[len("input"):]).replace(",", " ").split())
            continue

        # Aliases
        assign = ASSIGN.match(statement)
        if assign:
            drivers[net_name(assign.group(1))] = ("assign", net_name(assign.group(2)))
            continue

        instance = INSTANCE.match(statement)
        if not instance:
            raise Unreadable(f"unparsed statement '{' '.join(statement.split())[:80]}'")
        master, name, connections = instance.groups()
        pins = {pin: net_name(net) for pin, net in PIN.findall(connections)}
        cells.append((net_name(name), master, pins))

        # Clock tree drivers
        if REPEATER.match(master):
            output, source = "Y", pins.get("A")
        elif GATE.match(master):
            output, source = "GCLK", pins.get("CLK")
        else:
            continue
        if pins.get(output):
            if pins[output] in drivers:
                raise Unreadable(f"net {pins[output]} has two drivers")
            drivers[pins[output]] = (master, source)
    return inputs, cells, drivers


# Back from a clock pin through buffers, inverters and gates to the net
# where the trace stops
def trace(net, inputs, drivers):
    gated = False
    passed = set()
    seen = set()
    while net and net not in inputs and net in drivers and net not in seen:
        seen.add(net)
        master, net = drivers[net]
        gated |= bool(GATE.match(master))
        passed.add(re.sub(r"_ASAP7_75t_\w+$", "", master))
    return net, gated, passed


# ------------------------------------------------------------------------------
# Count by clock
# ------------------------------------------------------------------------------

def count(path, clocks):
    inputs, cells, drivers = read_netlist(path)
    registers = {clock: 0 for clock in clocks}
    gated = {clock: 0 for clock in clocks}
    gates = {clock: 0 for clock in clocks}
    on_paths = set()
    masters = set()
    for name, master, pins in cells:
        is_register = bool(REGISTER.match(master))
        if not is_register and not GATE.match(master):
            continue
        root, behind_gate, passed = trace(pins.get("CLK"), inputs, drivers)
        if not root:
            raise Unreadable(f"{name} ({master}) has no clock connection")
        if root in inputs and root not in clocks:
            raise Unreadable(f"clock pin of {name} ({master}) traces to input {root}, which is no clock")
        if root in drivers:
            raise Unreadable(f"clock pin of {name} ({master}) runs into a loop at net {root}")
        if root not in clocks:
            raise Unreadable(f"clock pin of {name} ({master}) stops at net {root}, "
                             "driven by no clock port, buffer, inverter or clock gate")
        if is_register:
            registers[root] += 1
            gated[root] += behind_gate
            on_paths |= passed
            masters.add(re.sub(r"_ASAP7_75t_\w+$", "", master))
        else:
            gates[root] += 1

    if not sum(registers.values()):
        raise Unreadable("no register")
    for clock in clocks:
        if not registers[clock]:
            raise Unreadable(f"no register on clock {clock}")
    return registers, gated, gates, sorted(on_paths), sorted(masters)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--clock", action="append", help="clock port, clk and ring_clk unless given")
    args = parser.parse_args()
    clocks = args.clock or ["clk", "ring_clk"]

    for index, path in enumerate(args.netlist):
        try:
            registers, gated, gates, on_paths, masters = count(path, clocks)
        except (OSError, UnicodeDecodeError, Unreadable) as error:
            sys.exit(f"gated_share FAIL: {path}: {error}")

        if index:
            print()
        print(path)
        print(f"{'clock':<10}{'registers':>11}{'gated':>9}{'share, %':>10}{'clock gates':>13}")
        for clock in clocks + ["all"]:
            if clock == "all":
                total, behind, gate_count = (sum(column.values()) for column in (registers, gated, gates))
            else:
                total, behind, gate_count = registers[clock], gated[clock], gates[clock]
            print(f"{clock:<10}{total:>11,}{behind:>9,}{100.0 * behind / total:>10.1f}{gate_count:>13}")
        print(f"register cells: {' '.join(masters)}")
        print(f"cells on register clock paths: {' '.join(on_paths) or 'none'}")


if __name__ == "__main__":
    main()
