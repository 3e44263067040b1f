#!/usr/bin/env python3
# ==============================================================================
# check_views.py: names, ports, edges, layers and arcs of hand-off views
# ==============================================================================
#
# $PYTHON_EXE scripts/check_views.py --lef LEF --liberty SS=LIB --liberty TT=LIB --liberty FF=LIB
#     [--top huffman_packer] [--other-top NAME ...] [--netlist V] [--spef SPEF] [--def DEF] [--gds GDS]
#     [--clk-period PS] [--rtl rtl/huffman_packer.v] [--interface doc/interface.rst] [--tech KIT_TECH_LEF]
#     [--lanes 12] [--die 172.53 115.02]
#
# The clk period is that of the 1.06 GHz grade unless --clk-period names
# another grade's (833 ps at 1.2 GHz); the port budgets are the same in both.
# The top, lane count and die are the packer's unless a level gives its own.
# Reading the GDS needs the klayout module.

import argparse
import os
import re
import sys

PACKER = "huffman_packer"
DIE = (172.53, 115.02)
DIE_TOLERANCE = 0.0005
LANES = 12
LANE_BUS = "lit_data"
LANE_BITS = 8
TOP_LAYER = "M7"
SUPPLY_USES = {"POWER", "GROUND"}

# Clock periods and port budgets in ps, outside the block
PERIODS = {"clk": 943.0, "ring_clk": 10000.0}
BUDGETS = {"lit_data": 613.0, "lit_valid": 613.0, "tbl_data": 470.0, "tbl_valid": 470.0, "pk_tready": 425.0,
           "ring_si": 5000.0, "ring_shift": 5000.0, "ring_update": 5000.0}
BUDGET_CORNER = "SS"

# Each reset pin is bounded against its own clock and has no hold relation.
RESET_CLOCKS = {"rst_n": "clk", "ring_rst_n": "ring_clk"}

# The models leave scan_en free, so it has setup and hold arcs to both
# clocks for scan shift. Chain 15 runs on ring_clk and the others on clk.
SCAN_ENABLE = "scan_en"
SCAN_ENABLE_CLOCKS = ("clk", "ring_clk")
RING_CHAIN = 15

# The parent joins its grid to the end of each supply strap on the top
# layer, over the strip between that end and the outline.
JOIN_LAYER = TOP_LAYER
GRID = 10000
# The obstruction keeps the top layer's wide-metal spacing from each strap,
# in um.
STRAP_CLEARANCE = 0.072


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------

# A view that holds one other name is still checked under that name, so
# that a renamed view reports its other faults as well.
def pick_name(view, path, kind, names, top, faults):
    if top in names:
        return top
    if len(names) != 1:
        found = ", ".join(names) if names else "none"
        raise Unreadable(f"{view} {path} has no {kind} {top} (found {found})")
    faults.append(f"{view} {path} names its {kind} {names[0]}, not {top}")
    return names[0]


def check_others(view, path, kind, names, others, faults):
    for name in sorted(set(names) & set(others)):
        faults.append(f"{view} {path} holds a {kind} {name}, the top of another level")


# ------------------------------------------------------------------------------
# RTL ports and the interface table
# ------------------------------------------------------------------------------

def read_rtl_ports(path, top, faults):
    with open(path) as file:
        text = re.sub(r"//[^\n]*", "", file.read())
    name = pick_name("RTL", path, "module", re.findall(r"\bmodule\s+(\w+)", text), top, faults)
    header = re.search(rf"\bmodule\s+{name}\s*(#\s*\((.*?)\))?\s*\((.*?)\)\s*;", text, flags=re.S)
    if not header:
        raise Unreadable(f"cannot read the header of module {name} in {path}")
    parameters = {}
    for name, value in re.findall(r"parameter\s+(?:integer\s+)?(\w+)\s*=\s*([^,\s]+)", header.group(2) or ""):
        parameters[name] = int(value)
    ports = {}
    for declaration in header.group(3).split(","):
        words = declaration.strip()
        if not words:
            continue
        match = re.fullmatch(r"(input|output)\s+(?:wire\s+|reg\s+)?(?:\[([^:\]]+):([^\]]+)\]\s*)?(\w+)", words, flags=re.S)
        if not match:
            raise Unreadable(f"unparsed port declaration '{' '.join(words.split())}' in {path}")
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = (direction, None)
            continue
        bounds = [evaluate(bound, parameters, path) for bound in (high, low)]
        for bit in range(min(bounds), max(bounds) + 1):
            ports[f"{name}[{bit}]"] = (direction, name)
    if not ports:
        raise Unreadable(f"no ports in {path}")
    return ports, parameters


# The top's LANES default and the width of the literal bus must both be
# those of the level.
def check_lanes(path, parameters, ports, lanes, faults):
    if parameters.get("LANES") != lanes:
        faults.append(f"RTL {path} sets LANES to {parameters.get('LANES', 'nothing')}, not {lanes}")
    bits = sum(1 for _, bus in ports.values() if bus == LANE_BUS)
    if bits != LANE_BITS * lanes:
        faults.append(f"RTL {LANE_BUS} has {bits} bits, not the {LANE_BITS * lanes} of {lanes} lanes")


def evaluate(expression, parameters, path):
    text = expression
    for name, value in parameters.items():
        text = re.sub(rf"\b{name}\b", str(value), text)
    if not re.fullmatch(r"[\d\s+\-*/()]+", text):
        raise Unreadable(f"cannot evaluate the bound '{expression}' in {path}")
    return int(eval(text))


def read_interface(path):
    with open(path) as file:
        text = file.read()
    rows = re.findall(r"^\s*``(\w+)``\s+(west|east|north|south)\s+(in|out)\s+\S.*?\s{2,}(``\w+``|clock|asynchronous|"
                      r"static in function|scan)\s*$", text, flags=re.M)
    if not rows:
        raise Unreadable(f"no port table in {path}")
    return {name: (edge, "input" if direction == "in" else "output", clock.strip("`"))
            for name, edge, direction, clock in rows}


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def read_layer_order(path):
    with open(path) as file:
        names = re.findall(r"^LAYER\s+(\S+)\s*$", file.read(), flags=re.M)
    if TOP_LAYER not in names:
        raise Unreadable(f"no layer {TOP_LAYER} in {path}")
    return names


def read_lef(path, top, others, faults):
    with open(path) as file:
        text = re.sub(r"#[^\n]*", "", file.read())
    macros = re.findall(r"^\s*MACRO\s+(\S+)\s*$", text, flags=re.M)
    name = pick_name("LEF", path, "macro", macros, top, faults)
    check_others("LEF", path, "macro", [macro for macro in macros if macro != name], others, faults)
    macro = re.search(rf"^\s*MACRO\s+{re.escape(name)}\s*$(.*?)^\s*END\s+{re.escape(name)}\s*$", text,
                      flags=re.S | re.M)
    if not macro:
        raise Unreadable(f"macro {name} of {path} has no END")
    body = macro.group(1)
    foreign = re.search(r"^\s*FOREIGN\s+(\S+)", body, flags=re.M)
    if foreign and foreign.group(1) != top:
        faults.append(f"LEF {path} gives macro {name} the FOREIGN cell {foreign.group(1)}, not {top}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, flags=re.M)
    if not size:
        raise Unreadable("the macro has no SIZE")

    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, flags=re.S | re.M):
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, flags=re.M)
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, flags=re.M)
        shapes = read_shapes(re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin_body, flags=re.S | re.M), f"pin {name}")
        if not direction or not shapes:
            raise Unreadable(f"pin {name} has no DIRECTION or no shape")
        pins[name] = (direction.group(1).lower(), use.group(1) if use else "SIGNAL", shapes)
    if len(pins) != len(re.findall(r"^\s*PIN\s", body, flags=re.M)):
        raise Unreadable("a PIN of the macro is not understood")
    obstructions = read_shapes(re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, flags=re.S | re.M), "OBS")
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


# Shapes as (layer, box); any geometry other than RECT and POLYGON is unread.
def read_shapes(blocks, where):
    shapes = []
    for block in blocks:
        layer = None
        for statement in block.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer:
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                if len(numbers) != 4:
                    raise Unreadable(f"{where}: unparsed RECT '{statement.strip()}'")
                shapes.append((layer, tuple(numbers)))
            elif words[0] == "POLYGON" and layer:
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                if len(numbers) < 6 or len(numbers) % 2:
                    raise Unreadable(f"{where}: unparsed POLYGON")
                xs = numbers[0::2]
                ys = numbers[1::2]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif words[0] in {"CLASS", "SPACING", "DESIGNRULEWIDTH", "WIDTH"}:
                continue
            else:
                raise Unreadable(f"{where}: unparsed statement '{' '.join(words[:6])}'")
    return shapes


def edge_of(box, size):
    left, bottom, right, top = box
    width, height = size
    touched = []
    if abs(left) <= DIE_TOLERANCE:
        touched.append("west")
    if abs(right - width) <= DIE_TOLERANCE:
        touched.append("east")
    if abs(bottom) <= DIE_TOLERANCE:
        touched.append("south")
    if abs(top - height) <= DIE_TOLERANCE:
        touched.append("north")
    return touched


def check_lef(path, top, others, die, ports, interface, layers, faults):
    size, pins, obstructions = read_lef(path, top, others, faults)
    if any(abs(got - want) > DIE_TOLERANCE for got, want in zip(size, die)):
        faults.append(f"LEF size {size[0]:g} x {size[1]:g} um, not {die[0]:g} x {die[1]:g}")

    allowed = set(layers[:layers.index(TOP_LAYER) + 1])
    for name, (direction, use, shapes) in sorted(pins.items()):
        if use in SUPPLY_USES:
            continue
        if name not in ports:
            faults.append(f"LEF pin {name} is not a port of the RTL")
            continue
        if direction != ports[name][0]:
            faults.append(f"LEF pin {name} is {direction}, the RTL port is {ports[name][0]}")
        base = ports[name][1] or name
        edge = interface[base][0]
        for layer, box in shapes:
            if edge not in edge_of(box, size):
                faults.append(f"LEF pin {name} has a shape at {box} on {layer}, off the {edge} edge")
                break
    for name in sorted(set(ports) - set(pins)):
        faults.append(f"LEF has no pin {name}")

    used = {layer for _, _, shapes in pins.values() for layer, _ in shapes} | {layer for layer, _ in obstructions}
    for layer in sorted(used):
        if layer not in layers:
            faults.append(f"LEF layer {layer} is not a layer of the kit")
        elif layer not in allowed:
            faults.append(f"LEF has shapes on {layer}, above {TOP_LAYER}")
    strips = check_join(pins, obstructions, size, faults)
    signal_pins = sum(1 for _, use, _ in pins.values() if use not in SUPPLY_USES)
    return (f"LEF {size[0]:g} x {size[1]:g} um, {signal_pins} signal pins, layers {' '.join(sorted(used))}, "
            f"{strips} join strips on {JOIN_LAYER}")


# Boxes in units of 1/GRID um, so that edges compare exactly.
def on_grid(box):
    return tuple(round(value * GRID) for value in box)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# Area of the outline that no box covers, and one uncovered spot.
def uncovered(outline, boxes):
    xs = sorted({outline[0], outline[2]} | {x for box in boxes for x in (box[0], box[2])
                                            if outline[0] < x < outline[2]})
    ys = sorted({outline[1], outline[3]} | {y for box in boxes for y in (box[1], box[3])
                                            if outline[1] < y < outline[3]})
    area = 0
    spot = None
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            cell = (left, bottom, right, top)
            if not any(box[0] <= left and box[2] >= right and box[1] <= bottom and box[3] >= top for box in boxes):
                area += (right - left) * (top - bottom)
                spot = spot or cell
    return area, spot


# The top-layer obstruction must leave each join strip open and cover the
# rest of the outline but the straps and their clearance.
def check_join(pins, obstructions, size, faults):
    outline = on_grid((0, 0, size[0], size[1]))
    straps = [(name, on_grid(box)) for name, (_, use, shapes) in sorted(pins.items()) if use in SUPPLY_USES
              for layer, box in shapes if layer == JOIN_LAYER]
    if not straps:
        faults.append(f"LEF has no supply strap on {JOIN_LAYER}")
        return 0
    strips = []
    for name, (left, bottom, right, top) in straps:
        if bottom > outline[1]:
            strips.append((name, (left, outline[1], right, bottom)))
        if top < outline[3]:
            strips.append((name, (left, top, right, outline[3])))

    clearance = round(STRAP_CLEARANCE * GRID)
    columns = [(max(outline[0], left - clearance), outline[1], min(outline[2], right + clearance), outline[3])
               for _, (left, bottom, right, top) in straps]
    blocked = [on_grid(box) for layer, box in obstructions if layer == JOIN_LAYER]
    for name, strip in strips:
        if any(overlap(strip, box) for box in blocked):
            where = " ".join(f"{value / GRID:g}" for value in strip)
            faults.append(f"LEF {JOIN_LAYER} obstruction covers the join strip of {name} at {where}")
    area, spot = uncovered(outline, blocked + columns)
    if area:
        where = " ".join(f"{value / GRID:g}" for value in spot)
        faults.append(f"LEF {JOIN_LAYER} obstruction leaves {area / GRID ** 2:g} um2 of the outline open "
                      f"beyond the straps, their clearance and the join strips, at {where} among others")
    return len(strips)


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokenize(text):
    tokens = []
    at = 0
    while at < len(text):
        match = TOKEN.match(text, at)
        if not match:
            raise Unreadable(f"Liberty text not understood near '{text[at:at + 40]}'")
        token = match.group(0)
        at = match.end()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append(token)
    return tokens


# A group is (kind, arguments, attributes, children); attributes map a name
# to its last value.
def parse_group(tokens, at):
    kind = tokens[at]
    if tokens[at + 1] != "(":
        raise Unreadable(f"group {kind} has no argument list")
    at += 2
    arguments = []
    while tokens[at] != ")":
        if tokens[at] != ",":
            arguments.append(tokens[at].strip('"'))
        at += 1
    at += 1
    if tokens[at] != "{":
        raise Unreadable(f"group {kind} has no body")
    at += 1
    attributes = {}
    children = []
    while tokens[at] != "}":
        name = tokens[at]
        if tokens[at + 1] == ":":
            value = []
            at += 2
            while tokens[at] != ";":
                value.append(tokens[at])
                at += 1
            attributes[name] = " ".join(value).strip('"')
            at += 1
        elif tokens[at + 1] == "(":
            close = at + 2
            while tokens[close] != ")":
                close += 1
            if tokens[close + 1] == "{":
                child, at = parse_group(tokens, at)
                children.append(child)
            else:
                attributes[name] = ",".join(token.strip('"') for token in tokens[at + 2:close] if token != ",")
                at = close + 1
                if at < len(tokens) and tokens[at] == ";":
                    at += 1
        else:
            raise Unreadable(f"unparsed statement '{name} {tokens[at + 1]}' in group {kind}")
    return (kind, arguments, attributes, children), at + 1


def read_liberty(path, corner, top, others, faults):
    with open(path) as file:
        tokens = tokenize(file.read())
    try:
        library, at = parse_group(tokens, 0)
    except IndexError:
        raise Unreadable(f"{path} ends inside a group") from None
    if at != len(tokens) or library[0] != "library":
        raise Unreadable(f"{path} holds more than one library group")
    units = library[2].get("time_unit", "")
    scale = {"1ps": 1.0, "1ns": 1000.0}.get(units)
    if scale is None:
        raise Unreadable(f"time unit '{units}' not understood")
    view = f"{corner} Liberty"
    expected = f"{top}_{corner.lower()}"
    if library[1] != [expected]:
        faults.append(f"{view} {path} names its library {' '.join(library[1]) or 'nothing'}, not {expected}")
    names = [child[1][0] for child in library[3] if child[0] == "cell" and len(child[1]) == 1]
    name = pick_name(view, path, "cell", names, top, faults)
    check_others(view, path, "cell", [cell for cell in names if cell != name], others, faults)
    cells = [child for child in library[3] if child[0] == "cell" and child[1] == [name]]
    if len(cells) != 1:
        raise Unreadable(f"no single cell {name} in {path}")
    pins = {}
    for child in cells[0][3]:
        members = [child] if child[0] == "pin" else [member for member in child[3] if member[0] == "pin"] \
            if child[0] == "bus" else []
        for pin in members:
            pins[pin[1][0]] = pin
    return scale, pins


def arcs(pin):
    return [(timing[2].get("related_pin"), timing[2].get("timing_type"), timing)
            for timing in pin[3] if timing[0] == "timing"]


def worst_constraint(timing):
    worst = None
    for table in timing[3]:
        if table[0] not in {"rise_constraint", "fall_constraint"}:
            continue
        numbers = [float(number) for number in re.findall(r"-?[\d.]+(?:e-?\d+)?", table[2].get("values", ""))]
        if numbers:
            worst = max(numbers) if worst is None else max(worst, max(numbers))
    return worst


def clock_of(name, base, interface):
    if base == "scan_in" or base == "scan_out":
        return "ring_clk" if name.endswith(f"[{RING_CHAIN}]") else "clk"
    if name in RESET_CLOCKS:
        return RESET_CLOCKS[name]
    clock = interface[base][2]
    return clock if clock in PERIODS else None


def check_liberty(corner, path, top, others, ports, interface, faults):
    scale, pins = read_liberty(path, corner, top, others, faults)
    budgets = []
    for name, (direction, bus) in sorted(ports.items()):
        base = bus or name
        if name not in pins:
            faults.append(f"{corner} Liberty has no pin {name}")
            continue
        pin = pins[name]
        if pin[2].get("direction") != direction:
            faults.append(f"{corner} Liberty pin {name} is {pin[2].get('direction')}, the RTL port is {direction}")
        found = arcs(pin)
        if name in PERIODS:
            if pin[2].get("clock") != "true":
                faults.append(f"{corner} Liberty pin {name} is not a clock")
            continue
        if name == SCAN_ENABLE:
            for clock in SCAN_ENABLE_CLOCKS:
                kinds = {kind for related, kind, _ in found if related == clock}
                for kind in sorted({"setup_rising", "hold_rising"} - kinds):
                    faults.append(f"{corner} Liberty input {name} has no {kind} arc to {clock}")
            continue
        clock = clock_of(name, base, interface)
        if clock is None:
            faults.append(f"{corner} Liberty: no clock is known for {name}")
            continue
        kinds = {kind for related, kind, _ in found if related == clock}
        if direction == "output":
            if "rising_edge" not in kinds:
                faults.append(f"{corner} Liberty output {name} has no clock-to-output arc from {clock}")
            continue
        wanted = {"setup_rising"} if name in RESET_CLOCKS else {"setup_rising", "hold_rising"}
        for kind in sorted(wanted - kinds):
            faults.append(f"{corner} Liberty input {name} has no {kind} arc to {clock}")
        if corner == BUDGET_CORNER and base in BUDGETS:
            setups = [worst_constraint(timing) for related, kind, timing in found
                      if related == clock and kind == "setup_rising"]
            setups = [value for value in setups if value is not None]
            if not setups:
                if "setup_rising" in kinds:
                    faults.append(f"{corner} Liberty setup arc of {name} has no values")
                continue
            setup = max(setups) * scale
            total = setup + BUDGETS[base]
            budgets.append((total - PERIODS[clock], name, setup, clock))
            if total > PERIODS[clock]:
                faults.append(f"{corner} Liberty input {name}: setup {setup:.1f} ps and budget {BUDGETS[base]:g} ps "
                              f"exceed the {clock} period of {PERIODS[clock]:g} ps")
    for name in sorted(set(pins) - set(ports)):
        faults.append(f"{corner} Liberty pin {name} is not a port of the RTL")
    summary = f"{corner} Liberty {len(pins)} pins"
    if budgets:
        excess, name, setup, clock = max(budgets)
        summary += f", tightest budget {name} with setup {setup:.1f} ps, {-excess:.1f} ps inside the {clock} period"
    return summary


# ------------------------------------------------------------------------------
# Netlist, parasitics, DEF and GDS
# ------------------------------------------------------------------------------

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
SPEF_HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
DEF_HEADER = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS"}


# Modules of the netlist, and those that no other module instantiates
def read_netlist(path):
    with open(path) as file:
        text = re.sub(r"(\\\S+)|/\*.*?\*/|//[^\n]*", lambda match: match.group(1) or " ", file.read(), flags=re.S)
    bodies = re.findall(rf"^\s*module\s+({IDENTIFIER})(.*?)^\s*endmodule\b", text, flags=re.S | re.M)
    if not bodies:
        raise Unreadable(f"no module in netlist {path}")
    if len(bodies) != len(re.findall(r"^\s*module\s", text, flags=re.M)):
        raise Unreadable(f"a module of netlist {path} has no endmodule")
    instantiated = set()
    for _, body in bodies:
        for cell in re.findall(rf"^\s*({IDENTIFIER})\s+(?:#\s*\(.*?\)\s*)?{IDENTIFIER}\s*\(", body, flags=re.M):
            if cell not in KEYWORDS:
                instantiated.add(cell)
    modules = [name for name, _ in bodies]
    return modules, [name for name in modules if name not in instantiated]


def read_spef_design(path):
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            if words[0] not in SPEF_HEADER:
                break
            if words[0] == "*DESIGN":
                match = re.fullmatch(r'\*DESIGN\s+"([^"\s]+)"', line.strip())
                if not match:
                    raise Unreadable(f"unparsed line '{line.strip()}' in SPEF {path}")
                return match.group(1)
    raise Unreadable(f"no *DESIGN line in the header of SPEF {path}")


def read_def_design(path):
    with open(path) as file:
        for line in file:
            statement = line.split("#")[0].strip()
            if not statement:
                continue
            word = statement.split()[0]
            if word == "DESIGN":
                match = re.fullmatch(r"DESIGN\s+(\S+?)\s*;", statement)
                if not match:
                    raise Unreadable(f"unparsed statement '{statement}' in DEF {path}")
                return match.group(1)
            if word not in DEF_HEADER:
                break
    raise Unreadable(f"no DESIGN statement in the header of DEF {path}")


# The module is imported here, so that the other views can be checked
# without it.
def read_gds_cells(path):
    try:
        import klayout.db as db
    except ImportError:
        raise Unreadable(f"{sys.executable} has no klayout module to read GDS {path}") from None
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise Unreadable(f"GDS {path} cannot be read: {error}") from None
    if layout.cells() == 0:
        raise Unreadable(f"GDS {path} holds no cell")
    return [cell.name for cell in layout.each_cell()], [cell.name for cell in layout.top_cells()]


def check_tops(view, path, kind, names, tops, top, others, faults):
    if len(tops) == 1 and tops != [top]:
        faults.append(f"{view} {path} has the top {kind} {tops[0]}, not {top}")
    elif len(tops) != 1:
        faults.append(f"{view} {path} has {len(tops)} top {kind}s ({', '.join(tops)}), not {top} alone")
    check_others(view, path, kind, [name for name in names if name not in tops], others, faults)


def check_design(view, path, name, top, faults):
    if name != top:
        faults.append(f"{view} {path} names its design {name}, not {top}")


# Files of the views are named after the top as well.
def check_file_names(top, files, faults):
    for path, name in files:
        if path and os.path.basename(path) != name:
            faults.append(f"view {path} is not named {name}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default=PACKER)
    parser.add_argument("--other-top", action="append", metavar="NAME")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--netlist")
    parser.add_argument("--spef")
    parser.add_argument("--def", dest="design_def", metavar="DEF")
    parser.add_argument("--gds")
    parser.add_argument("--clk-period", type=float, default=PERIODS["clk"], metavar="PS")
    parser.add_argument("--rtl", default="rtl/huffman_packer.v")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--tech", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                       "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    parser.add_argument("--lanes", type=int, default=LANES)
    parser.add_argument("--die", type=float, nargs=2, default=DIE, metavar=("WIDTH", "HEIGHT"))
    args = parser.parse_args()

    if args.clk_period <= 0:
        print(f"views FAIL: clk period {args.clk_period:g} ps is not positive")
        return 1
    if args.lanes <= 0 or min(args.die) <= 0:
        print(f"views FAIL: --lanes {args.lanes} and --die {args.die[0]:g} {args.die[1]:g} must be positive")
        return 1
    PERIODS["clk"] = args.clk_period
    top = args.top
    others = [name for name in args.other_top or ([PACKER] if top != PACKER else []) if name != top]
    if not re.fullmatch(r"\w+", top):
        print(f"views FAIL: --top '{top}' is not a module name")
        return 1

    corners = {}
    for entry in args.liberty:
        corner, _, path = entry.partition("=")
        if not path:
            print(f"views FAIL: --liberty '{entry}' is not CORNER=FILE")
            return 1
        corners[corner.upper()] = path
    if BUDGET_CORNER not in corners:
        print(f"views FAIL: no Liberty file of the {BUDGET_CORNER} corner, which the budgets are judged at")
        return 1

    inputs = [args.rtl, args.interface, args.tech, args.lef, *corners.values(), args.netlist, args.spef,
              args.design_def, args.gds]
    missing = [path for path in inputs if path is not None and not os.path.isfile(path)]
    if missing:
        print(f"views FAIL: no file {', '.join(missing)}")
        return 1

    faults = []
    summaries = []
    named = ["RTL", "LEF", f"{len(corners)} Liberty"]
    check_file_names(top, [(args.lef, f"{top}.lef"), (args.netlist, f"{top}.v"), (args.spef, f"{top}.spef"),
                           (args.gds, f"{top}.gds")]
                     + [(path, f"{top}_{corner.lower()}.lib") for corner, path in corners.items()], faults)
    try:
        ports, parameters = read_rtl_ports(args.rtl, top, faults)
        check_lanes(args.rtl, parameters, ports, args.lanes, faults)
        interface = read_interface(args.interface)
        for base in sorted({bus or name for name, (_, bus) in ports.items()} - set(interface)):
            raise Unreadable(f"port {base} of the RTL is not in the table of {args.interface}")
        for name, (direction, bus) in ports.items():
            if interface[bus or name][1] != direction:
                raise Unreadable(f"{args.interface} gives {bus or name} as {interface[bus or name][1]}, "
                                 f"the RTL as {direction}")

        if args.netlist:
            modules, tops = read_netlist(args.netlist)
            check_tops("netlist", args.netlist, "module", modules, tops, top, others, faults)
            named.append("netlist")
        if args.spef:
            check_design("SPEF", args.spef, read_spef_design(args.spef), top, faults)
            named.append("SPEF")
        if args.design_def:
            check_design("DEF", args.design_def, read_def_design(args.design_def), top, faults)
            named.append("DEF")
        if args.gds:
            cells, tops = read_gds_cells(args.gds)
            check_tops("GDS", args.gds, "cell", cells, tops, top, others, faults)
            named.append("GDS")

        layers = read_layer_order(args.tech)
        summaries.append(check_lef(args.lef, top, others, args.die, ports, interface, layers, faults))
        for corner, path in corners.items():
            summaries.append(check_liberty(corner, path, top, others, ports, interface, faults))
    except (OSError, Unreadable) as error:
        print(f"views FAIL: cannot read the views: {error}")
        return 1
    summaries.insert(0, f"top {top} in {', '.join(named[:-1])} and {named[-1]}")

    for fault in faults[:40]:
        print(f"views: {fault}")
    if len(faults) > 40:
        print(f"views: and {len(faults) - 40} more")
    verdict = "FAIL" if faults else "PASS"
    print(f"views {verdict}: {len(ports)} RTL ports; {'; '.join(summaries)}"
          + (f"; faults: {len(faults)}" if faults else ""))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"views FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
