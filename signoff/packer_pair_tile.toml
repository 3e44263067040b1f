# ==============================================================================
# packer_pair_tile.toml: sign-off of the tile holding both blocks
# ==============================================================================

include = "signoff/packer_pair_tile.limits.toml"

design = "build/pair/src/design.json"

# Planned cells of the tile's own logic: the register stages of both
# blocks' neighbours, the table fork, the reset synchronizers and the port
# buffers. Each block counts at its own level.
cells = 2400

[vars]
power_corner = "TT"

# ------------------------------------------------------------------------------
# Built views
# ------------------------------------------------------------------------------

[files]
synth = "build/pair/synth/packer_pair_tile.v"
def   = "build/pair/flow/12_final.def"
gds   = "build/pair/flow/packer_pair_tile.gds"

# ------------------------------------------------------------------------------
# Derived stack and the cells in use
# ------------------------------------------------------------------------------

[platform]
lef = ["build/stack/asap7_tech_m7.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
gds = ["$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds",
       "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds",
       "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds"]

# ------------------------------------------------------------------------------
# Hardened blocks: the release 1.2 packer and the release 1.5 derivative
# ------------------------------------------------------------------------------

[[macro]]
name   = "huffman_packer"
lef    = "views/eco/huffman_packer.lef"
gds    = "build/eco/flow/huffman_packer.gds"
lib    = { SS = "views/eco/huffman_packer_ss.lib", TT = "views/eco/huffman_packer_tt.lib", FF = "views/eco/huffman_packer_ff.lib" }
report = "build/signoff/huffman_packer_eco/report.json"

[[macro]]
name   = "huffman_packer_l8"
lef    = "views/l8/huffman_packer_l8.lef"
gds    = "build/l8/flow/huffman_packer_l8.gds"
lib    = { SS = "views/l8/huffman_packer_l8_ss.lib", TT = "views/l8/huffman_packer_l8_tt.lib", FF = "views/l8/huffman_packer_l8_ff.lib" }
report = "build/signoff/huffman_packer_l8/report.json"

# ------------------------------------------------------------------------------
# Memories inside the blocks
# ------------------------------------------------------------------------------

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

# ------------------------------------------------------------------------------
# Workload: both blocks pack pages at full rate together
# ------------------------------------------------------------------------------

[power]
corner   = "$power_corner"
workload = "test=workload"

# The first 24 feed points of each rail are the packer's own, at the places
# of its sign-off moved by its corner (17.280, 118.800), the next 20 the
# derivative's own, moved by its corner (17.280, 8.640). The next 42 are
# the tile's on its channel straps of both patterns, and the rest the
# tile's at the middle of each join to a block's strap end (40 on VDD, 42
# on VSS), as the grid stage lists them in reports/3_feed_points.txt.
sources.VDD = [["M7", 32.400, 131.310], ["M7", 32.400, 161.310], ["M7", 32.400, 191.310], ["M7", 32.400, 221.310],
               ["M7", 62.352, 131.310], ["M7", 62.352, 161.310], ["M7", 62.352, 191.310], ["M7", 62.352, 221.310],
               ["M7", 92.304, 131.310], ["M7", 92.304, 161.310], ["M7", 92.304, 191.310], ["M7", 92.304, 221.310],
               ["M7", 122.256, 131.310], ["M7", 122.256, 161.310], ["M7", 122.256, 191.310], ["M7", 122.256, 221.310],
               ["M7", 152.208, 131.310], ["M7", 152.208, 161.310], ["M7", 152.208, 191.310], ["M7", 152.208, 221.310],
               ["M7", 182.160, 131.310], ["M7", 182.160, 161.310], ["M7", 182.160, 191.310], ["M7", 182.160, 221.310],
               ["M7", 2.448, 131.310], ["M7", 2.448, 161.310], ["M7", 2.448, 191.310], ["M7", 2.448, 221.310],
               ["M7", 32.400, 114.480], ["M7", 32.400, 237.600], ["M7", 62.352, 114.480], ["M7", 62.352, 237.600],
               ["M7", 92.304, 114.480], ["M7", 92.304, 237.600], ["M7", 122.256, 114.480], ["M7", 122.256, 237.600],
               ["M7", 152.208, 114.480], ["M7", 152.208, 237.600], ["M7", 182.160, 114.480], ["M7", 182.160, 237.600],
               ["M7", 197.136, 131.310], ["M7", 197.136, 161.310], ["M7", 197.136, 191.310], ["M7", 197.136, 221.310],
               ["M7", 33.488, 14.400], ["M7", 33.488, 44.400], ["M7", 33.488, 74.400], ["M7", 33.488, 104.400],
               ["M7", 63.440, 14.400], ["M7", 63.440, 44.400], ["M7", 63.440, 74.400], ["M7", 63.440, 104.400],
               ["M7", 93.392, 14.400], ["M7", 93.392, 44.400], ["M7", 93.392, 74.400], ["M7", 93.392, 104.400],
               ["M7", 123.344, 14.400], ["M7", 123.344, 44.400], ["M7", 123.344, 74.400], ["M7", 123.344, 104.400],
               ["M7", 153.296, 14.400], ["M7", 153.296, 44.400], ["M7", 153.296, 74.400], ["M7", 153.296, 104.400],
               ["M7", 3.536, 14.400], ["M7", 3.536, 44.400], ["M7", 3.536, 74.400], ["M7", 3.536, 104.400],
               ["M7", 33.488, 4.860], ["M7", 33.488, 114.480], ["M7", 63.440, 4.860], ["M7", 63.440, 114.480],
               ["M7", 93.392, 4.860], ["M7", 93.392, 114.480], ["M7", 123.344, 4.860], ["M7", 123.344, 114.480],
               ["M7", 153.296, 4.860], ["M7", 153.296, 114.480], ["M7", 183.248, 14.400], ["M7", 183.248, 44.400],
               ["M7", 183.248, 74.400], ["M7", 183.248, 104.400], ["M7", 198.224, 14.400], ["M7", 198.224, 44.400],
               ["M7", 198.224, 74.400], ["M7", 198.224, 104.400], ["M7", 182.160, 233.337], ["M7", 182.160, 119.284],
               ["M7", 167.184, 233.337], ["M7", 167.184, 119.284], ["M7", 152.208, 233.337], ["M7", 152.208, 119.284],
               ["M7", 137.232, 233.337], ["M7", 137.232, 119.284], ["M7", 122.256, 233.337], ["M7", 122.256, 119.284],
               ["M7", 107.280, 233.337], ["M7", 107.280, 119.284], ["M7", 92.304, 233.337], ["M7", 92.304, 119.284],
               ["M7", 77.328, 233.337], ["M7", 77.328, 119.284], ["M7", 62.352, 233.337], ["M7", 62.352, 119.284],
               ["M7", 47.376, 233.337], ["M7", 47.376, 119.284], ["M7", 32.400, 233.337], ["M7", 32.400, 119.284],
               ["M7", 153.296, 109.677], ["M7", 153.296, 9.123], ["M7", 138.320, 109.677], ["M7", 138.320, 9.123],
               ["M7", 123.344, 109.677], ["M7", 123.344, 9.123], ["M7", 108.368, 109.677], ["M7", 108.368, 9.123],
               ["M7", 93.392, 109.677], ["M7", 93.392, 9.123], ["M7", 78.416, 109.677], ["M7", 78.416, 9.123],
               ["M7", 63.440, 109.677], ["M7", 63.440, 9.123], ["M7", 48.464, 109.677], ["M7", 48.464, 9.123],
               ["M7", 33.488, 109.677], ["M7", 33.488, 9.123]]
sources.VSS = [["M7", 24.912, 131.310], ["M7", 24.912, 161.310], ["M7", 24.912, 191.310], ["M7", 24.912, 221.310],
               ["M7", 54.864, 131.310], ["M7", 54.864, 161.310], ["M7", 54.864, 191.310], ["M7", 54.864, 221.310],
               ["M7", 84.816, 131.310], ["M7", 84.816, 161.310], ["M7", 84.816, 191.310], ["M7", 84.816, 221.310],
               ["M7", 114.768, 131.310], ["M7", 114.768, 161.310], ["M7", 114.768, 191.310], ["M7", 114.768, 221.310],
               ["M7", 144.720, 131.310], ["M7", 144.720, 161.310], ["M7", 144.720, 191.310], ["M7", 144.720, 221.310],
               ["M7", 174.672, 131.310], ["M7", 174.672, 161.310], ["M7", 174.672, 191.310], ["M7", 174.672, 221.310],
               ["M7", 9.936, 131.310], ["M7", 9.936, 161.310], ["M7", 9.936, 191.310], ["M7", 9.936, 221.310],
               ["M7", 24.912, 114.480], ["M7", 24.912, 237.600], ["M7", 54.864, 114.480], ["M7", 54.864, 237.600],
               ["M7", 84.816, 114.480], ["M7", 84.816, 237.600], ["M7", 114.768, 114.480], ["M7", 114.768, 237.600],
               ["M7", 144.720, 114.480], ["M7", 144.720, 237.600], ["M7", 174.672, 114.480], ["M7", 174.672, 237.600],
               ["M7", 204.624, 131.310], ["M7", 204.624, 161.310], ["M7", 204.624, 191.310], ["M7", 204.624, 221.310],
               ["M7", 26.000, 14.400], ["M7", 26.000, 44.400], ["M7", 26.000, 74.400], ["M7", 26.000, 104.400],
               ["M7", 55.952, 14.400], ["M7", 55.952, 44.400], ["M7", 55.952, 74.400], ["M7", 55.952, 104.400],
               ["M7", 85.904, 14.400], ["M7", 85.904, 44.400], ["M7", 85.904, 74.400], ["M7", 85.904, 104.400],
               ["M7", 115.856, 14.400], ["M7", 115.856, 44.400], ["M7", 115.856, 74.400], ["M7", 115.856, 104.400],
               ["M7", 145.808, 14.400], ["M7", 145.808, 44.400], ["M7", 145.808, 74.400], ["M7", 145.808, 104.400],
               ["M7", 11.024, 14.400], ["M7", 11.024, 44.400], ["M7", 11.024, 74.400], ["M7", 11.024, 104.400],
               ["M7", 26.000, 4.860], ["M7", 26.000, 114.480], ["M7", 55.952, 4.860], ["M7", 55.952, 114.480],
               ["M7", 85.904, 4.860], ["M7", 85.904, 114.480], ["M7", 115.856, 4.860], ["M7", 115.856, 114.480],
               ["M7", 145.808, 4.860], ["M7", 145.808, 114.480], ["M7", 175.760, 14.400], ["M7", 175.760, 44.400],
               ["M7", 175.760, 74.400], ["M7", 175.760, 104.400], ["M7", 190.736, 14.400], ["M7", 190.736, 44.400],
               ["M7", 190.736, 74.400], ["M7", 190.736, 104.400], ["M7", 174.672, 233.337], ["M7", 174.672, 119.284],
               ["M7", 159.696, 233.337], ["M7", 159.696, 119.284], ["M7", 144.720, 233.337], ["M7", 144.720, 119.284],
               ["M7", 129.744, 233.337], ["M7", 129.744, 119.284], ["M7", 114.768, 233.337], ["M7", 114.768, 119.284],
               ["M7", 99.792, 233.337], ["M7", 99.792, 119.284], ["M7", 84.816, 233.337], ["M7", 84.816, 119.284],
               ["M7", 69.840, 233.337], ["M7", 69.840, 119.284], ["M7", 54.864, 233.337], ["M7", 54.864, 119.284],
               ["M7", 39.888, 233.337], ["M7", 39.888, 119.284], ["M7", 24.912, 233.337], ["M7", 24.912, 119.284],
               ["M7", 160.784, 109.677], ["M7", 160.784, 9.123], ["M7", 145.808, 109.677], ["M7", 145.808, 9.123],
               ["M7", 130.832, 109.677], ["M7", 130.832, 9.123], ["M7", 115.856, 109.677], ["M7", 115.856, 9.123],
               ["M7", 100.880, 109.677], ["M7", 100.880, 9.123], ["M7", 85.904, 109.677], ["M7", 85.904, 9.123],
               ["M7", 70.928, 109.677], ["M7", 70.928, 9.123], ["M7", 55.952, 109.677], ["M7", 55.952, 9.123],
               ["M7", 40.976, 109.677], ["M7", 40.976, 9.123], ["M7", 26.000, 109.677], ["M7", 26.000, 9.123]]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pair_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pair_shift.sdc"]

# ------------------------------------------------------------------------------
# Scan, inserted in the layout
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the tile's flip-flops are swapped for scan flip-flops after the floorplan and stitched behind both blocks' chains after global placement"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# Each block's reset pins lead to its own two-flop synchronizers, whose
# scheme the block's own sign-off run judged.
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
to     = ["u_packer.rst_n", "u_packer.ring_rst_n", "u_packer_l8.rst_n", "u_packer_l8.ring_rst_n"]
reason = "each block synchronizes each reset pin by two flip-flops of its own domain, judged by the crossings check of its own sign-off run"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each synchronized by two flip-flops of its own domain for the tile's registers"

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

[timing]
depth_derates = """Each block's timing models carry its own derates: the model writer \
derates the setup and hold arcs as the block's SDC asks, and the view generator \
scales the clock-to-output arcs by the same 0.95 and 1.05. Their arcs must not be \
derated a second time, so the instances u_packer and u_packer_l8 have 1.00 early and late."""
