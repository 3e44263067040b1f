#!/usr/bin/env python3
# ==============================================================================
# make_netlists.py: small netlists for the gated-share count
# ==============================================================================
#
# python3 tests/cases/gated_share/make_netlists.py OUT_DIR

import os
import sys

# Good case: on clk two of three flops behind the gate (66.7%), on ring_clk
# one latch, ungated
NETLIST = """module gated_case (clk, ring_clk, enable, scan_en, d, q);
  input clk;
  input ring_clk;
  input enable;
  input scan_en;
  input [3:0] d;
  output [3:0] q;
  wire clock_root;
  wire gated_clock;
  wire gated_leaf;
  wire stray_clock;
  wire logic_clock;

  BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clock_root));
  ICGx1_ASAP7_75t_R \\u_gate.u_icg  (.CLK(clock_root), .ENA(enable), .SE(scan_en), .GCLK(gated_clock));
  BUFx2_ASAP7_75t_R leaf_buffer (.A(gated_clock), .Y(gated_leaf));
  SDFHx1_ASAP7_75t_R \\held[0]$_DFF_P_  (.CLK(gated_leaf), .D(d[0]), .SE(scan_en), .SI(1'b0), .QN(q[0]));
  SDFHx1_ASAP7_75t_R \\held[1]$_DFF_P_  (.CLK(gated_leaf), .D(d[1]), .SE(scan_en), .SI(q[0]), .QN(q[1]));
  SDFHx1_ASAP7_75t_R \\free$_DFF_P_  (.CLK(FREE_CLOCK), .D(d[2]), .SE(scan_en), .SI(q[1]), .QN(q[2]));
  DHLx1_ASAP7_75t_R ring_latch (.CLK(ring_clk), .D(d[3]), .Q(q[3]));
  NAND2x1_ASAP7_75t_R logic_gate (.A(clk), .B(enable), .Y(logic_clock));
endmodule
"""

# Bad cases: the ungated flop clocked from an undriven net, and from logic
CASES = {
    "gated.v": NETLIST.replace("FREE_CLOCK", "clock_root"),
    "floating_clock.v": NETLIST.replace("FREE_CLOCK", "stray_clock"),
    "logic_clock.v": NETLIST.replace("FREE_CLOCK", "logic_clock"),
}

out_dir = sys.argv[1]
os.makedirs(out_dir, exist_ok=True)
for name, text in CASES.items():
    with open(os.path.join(out_dir, name), "w") as file:
        file.write(f"// Written by tests/cases/gated_share/make_netlists.py\n{text}")
