#!/usr/bin/env python3
# ==============================================================================
# make_views.py: small packer views, whole or damaged
# ==============================================================================
#
# $PYTHON_EXE tests/cases/check_views/make_views.py OUT_DIR
#     [--damage edge|m8|hold|budget|budget1200|scan_en|join|open|name] [--lanes 12] [--die 172.53 115.02]
#     [--top huffman_packer] [--other huffman_packer_l8]

import argparse
import os

import klayout.db as db

TOP = "huffman_packer"
DIE = (172.53, 115.02)
LANES = 12

# Supply straps on M7 end this far inside the outline at top and bottom.
STRAP_END = 1.071
STRAP_WIDTH = 0.544
STRAPS = (("VDD", "POWER", 20.0), ("VSS", "GROUND", 30.0))

# Port groups of the packer: name, width (None for eight bits a lane), edge,
# direction, clock
PORTS = [
    ("lit_data", None, "west", "input", "clk"),
    ("lit_valid", 0, "west", "input", "clk"),
    ("lit_ready", 0, "west", "output", "clk"),
    ("tbl_data", 32, "west", "input", "clk"),
    ("tbl_valid", 0, "west", "input", "clk"),
    ("tbl_ready", 0, "west", "output", "clk"),
    ("pk_tdata", 128, "east", "output", "clk"),
    ("pk_tvalid", 0, "east", "output", "clk"),
    ("pk_tlast", 0, "east", "output", "clk"),
    ("pk_tready", 0, "east", "input", "clk"),
    ("ring_clk", 0, "south", "input", None),
    ("ring_rst_n", 0, "south", "input", "ring_clk"),
    ("ring_si", 0, "south", "input", "ring_clk"),
    ("ring_shift", 0, "south", "input", "ring_clk"),
    ("ring_update", 0, "south", "input", "ring_clk"),
    ("ring_so", 0, "south", "output", "ring_clk"),
    ("clk", 0, "north", "input", None),
    ("rst_n", 0, "north", "input", "clk"),
    ("scan_en", 0, "north", "input", None),
    ("scan_in", 16, "north", "input", "clk"),
    ("scan_out", 16, "north", "output", "clk"),
]


def bits(lanes):
    for name, width, edge, direction, clock in PORTS:
        if width is None:
            width = 8 * lanes
        names = [f"{name}[{bit}]" for bit in range(width)] if width else [name]
        for bit_name in names:
            chain_15 = name.startswith("scan_") and bit_name.endswith("[15]")
            yield bit_name, edge, direction, "ring_clk" if chain_15 else clock


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def pin_box(edge, index, die):
    width, height = die
    offset = 1.0 + 0.216 * index
    if edge == "west":
        return "M4", (0, offset, 0.084, offset + 0.024)
    if edge == "east":
        return "M4", (width - 0.084, offset, width, offset + 0.024)
    if edge == "south":
        return "M5", (offset, 0, offset + 0.024, 0.084)
    return "M5", (offset, height - 0.084, offset + 0.024, height)


def write_lef(path, top, damage, lanes, die):
    width, height = die
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "", f"MACRO {top}",
             "  CLASS BLOCK ;", f"  FOREIGN {top} 0 0 ;", f"  SIZE {width} BY {height} ;"]
    counts = {}
    for name, edge, direction, _ in bits(lanes):
        if damage == "edge" and name == "pk_tdata[0]":
            edge = "west"
        index = counts.get(edge, 0)
        counts[edge] = index + 1
        layer, box = pin_box(edge, index, die)
        lines += [f"  PIN {name}", f"    DIRECTION {direction.upper()} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;", "        RECT  {:g} {:g} {:g} {:g} ;".format(*box), "    END",
                  f"  END {name}"]
    for name, use, x in STRAPS:
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M7 ;",
                  f"        RECT  {x:g} {STRAP_END:g} {x + STRAP_WIDTH:g} {height - STRAP_END:g} ;", "    END",
                  f"  END {name}"]
    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
        lines += [f"    LAYER {layer} ;", f"     RECT  0 0 {width} {height} ;"]
    lines.append("    LAYER M7 ;")
    if damage == "join":
        lines.append(f"     RECT  0 0 {width} {height} ;")
    else:
        # Columns between the straps, each kept 0.072 um clear of them; the
        # open damage leaves out the last column.
        edges = [0.0] + [value for _, _, x in STRAPS for value in (x - 0.072, x + STRAP_WIDTH + 0.072)] + [width]
        for index, (left, right) in enumerate(zip(edges, edges[1:])):
            if index % 2 == 0 and not (damage == "open" and right == width):
                lines.append(f"     RECT  {left:g} 0 {right:g} {height} ;")
    if damage == "m8":
        lines += ["    LAYER M8 ;", "     RECT  10 10 20 20 ;"]
    lines += ["  END", f"END {top}", "END LIBRARY"]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def table(kind, value):
    return [f"        {kind}(scalar) {{", f'          values("{value:g}");', "        }"]


def arc(clock, kind, value, constraint=True):
    names = ("rise_constraint", "fall_constraint") if constraint else ("cell_rise", "cell_fall")
    lines = ["      timing() {", f'        related_pin : "{clock}";', f"        timing_type : {kind};"]
    for name in names:
        lines += table(name, value)
    return lines + ["      }"]


def write_liberty(path, top, corner, damage, lanes):
    lines = [f"library ({top}_{corner.lower()}) {{", "  delay_model : table_lookup;", '  time_unit : "1ps";',
             "  capacitive_load_unit (1,fF);", f'  cell ("{top}") {{']
    for name, _, direction, clock in bits(lanes):
        lines += [f'    pin("{name}") {{', f"      direction : {direction};"]
        if name == "scan_en":
            for scan_clock in ("clk", "ring_clk"):
                lines += arc(scan_clock, "setup_rising", 600)
                if not (damage == "scan_en" and corner == "TT" and scan_clock == "ring_clk"):
                    lines += arc(scan_clock, "hold_rising", 20)
        elif clock is None:
            lines.append("      clock : true;")
        elif clock and direction == "output":
            lines += arc(clock, "rising_edge", 350, constraint=False)
        elif clock:
            setup = 30
            if corner == "SS" and name == "lit_data[0]":
                # 400 ps misses either grade; 250 ps misses only the 833 ps period
                setup = {"budget": 400, "budget1200": 250}.get(damage, 30)
            lines += arc(clock, "setup_rising", setup)
            dropped = damage == "hold" and corner == "FF" and name == "lit_valid"
            if name not in ("rst_n", "ring_rst_n") and not dropped:
                lines += arc(clock, "hold_rising", 20)
        lines.append("    }")
    lines += ["  }", "}"]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Netlist, parasitics, DEF and GDS
# ------------------------------------------------------------------------------

# One buffer between two ports is enough to hold the names.
def write_netlist(path, top):
    lines = [f"module {top} (clk,", "    rst_n,", "    lit_ready);", " input clk;", " input rst_n;",
             " output lit_ready;", "", " BUFx2_ASAP7_75t_R u_ready (.A(rst_n),", "    .Y(lit_ready));", "endmodule"]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def write_spef(path, top):
    lines = ['*SPEF "ieee 1481-1999"', f'*DESIGN "{top}"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""', '*VERSION ""',
             '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []",
             "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", "", "*NAME_MAP", "*1 lit_ready",
             "", "*PORTS", "*1 O", "", "*D_NET *1 0.001", "*CONN", "*P *1 O", "*I u_ready:Y O", "*END"]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def write_def(path, top, die):
    width, height = (round(value * 1000) for value in die)
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {top} ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {width} {height} ) ;", "COMPONENTS 1 ;",
             "    - u_ready BUFx2_ASAP7_75t_R + PLACED ( 10000 10800 ) N ;", "END COMPONENTS", "END DESIGN"]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


# The top holds the outline on M1 and one placed leaf cell.
def write_gds(path, top, die):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(top)
    leaf = layout.create_cell("BUFx2_ASAP7_75t_R")
    leaf.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 540, 36))
    cell.shapes(layout.layer(19, 0)).insert(db.DBox(0, 0, *die).to_itype(layout.dbu))
    cell.insert(db.CellInstArray(leaf.cell_index(), db.Trans(db.Vector(10000, 10800))))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    parser.add_argument("--damage", choices=["edge", "m8", "hold", "budget", "budget1200", "scan_en", "join", "open",
                                             "name"])
    parser.add_argument("--lanes", type=int, default=LANES)
    parser.add_argument("--die", type=float, nargs=2, default=DIE, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--top", default=TOP)
    parser.add_argument("--other", default=f"{TOP}_l8")
    args = parser.parse_args()

    top = args.top
    os.makedirs(args.out_dir, exist_ok=True)
    write_lef(os.path.join(args.out_dir, f"{top}.lef"), top, args.damage, args.lanes, args.die)
    for corner in ("SS", "TT", "FF"):
        write_liberty(os.path.join(args.out_dir, f"{top}_{corner.lower()}.lib"), top, corner, args.damage,
                      args.lanes)
    write_netlist(os.path.join(args.out_dir, f"{top}.v"), top)
    write_spef(os.path.join(args.out_dir, f"{top}.spef"), top)
    write_def(os.path.join(args.out_dir, "14_final.def"), top, args.die)
    write_gds(os.path.join(args.out_dir, f"{top}.gds"), args.other if args.damage == "name" else top, args.die)


if __name__ == "__main__":
    main()
