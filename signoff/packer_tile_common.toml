# ==============================================================================
# packer_tile_common.toml: sign-off settings shared by both tile grades
# ==============================================================================

design = "build/tile/src/design.json"

# Planned cells of the tile's own logic: the register stages of its four
# neighbours, the reset synchronizers and the port buffers. The packer
# counts at its own level.
cells = 1400

[vars]
power_corner = "TT"

# ------------------------------------------------------------------------------
# Built views
# ------------------------------------------------------------------------------

[files]
synth = "build/tile/synth/packer_tile.v"
def   = "build/tile/flow/12_final.def"
gds   = "build/tile/flow/packer_tile.gds"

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
# Power
# ------------------------------------------------------------------------------

# The first 24 feed points of each rail are the packer's own, at the places
# of its sign-off moved by the block's corner (17.280, 10.800). The next 20
# are the tile's on its channel straps, and the last 22 the tile's at the
# middle of each join to a block's strap end, as the grid stage lists them
# in reports/3_feed_points.txt.
[power]
corner      = "$power_corner"
sources.VDD = [["M7", 32.400, 23.310], ["M7", 32.400, 53.310], ["M7", 32.400, 83.310], ["M7", 32.400, 113.310],
               ["M7", 62.352, 23.310], ["M7", 62.352, 53.310], ["M7", 62.352, 83.310], ["M7", 62.352, 113.310],
               ["M7", 92.304, 23.310], ["M7", 92.304, 53.310], ["M7", 92.304, 83.310], ["M7", 92.304, 113.310],
               ["M7", 122.256, 23.310], ["M7", 122.256, 53.310], ["M7", 122.256, 83.310], ["M7", 122.256, 113.310],
               ["M7", 152.208, 23.310], ["M7", 152.208, 53.310], ["M7", 152.208, 83.310], ["M7", 152.208, 113.310],
               ["M7", 182.160, 23.310], ["M7", 182.160, 53.310], ["M7", 182.160, 83.310], ["M7", 182.160, 113.310],
               ["M7", 2.448, 23.310], ["M7", 2.448, 53.310], ["M7", 2.448, 83.310], ["M7", 2.448, 113.310],
               ["M7", 32.400, 5.940], ["M7", 32.400, 130.680], ["M7", 62.352, 5.940], ["M7", 62.352, 130.680],
               ["M7", 92.304, 5.940], ["M7", 92.304, 130.680], ["M7", 122.256, 5.940], ["M7", 122.256, 130.680],
               ["M7", 152.208, 5.940], ["M7", 152.208, 130.680], ["M7", 182.160, 5.940], ["M7", 182.160, 130.680],
               ["M7", 197.136, 23.310], ["M7", 197.136, 53.310], ["M7", 197.136, 83.310], ["M7", 197.136, 113.310],
               ["M7", 182.160, 125.337], ["M7", 182.160, 11.284], ["M7", 167.184, 125.337], ["M7", 167.184, 11.284],
               ["M7", 152.208, 125.337], ["M7", 152.208, 11.284], ["M7", 137.232, 125.337], ["M7", 137.232, 11.284],
               ["M7", 122.256, 125.337], ["M7", 122.256, 11.284], ["M7", 107.280, 125.337], ["M7", 107.280, 11.284],
               ["M7", 92.304, 125.337], ["M7", 92.304, 11.284], ["M7", 77.328, 125.337], ["M7", 77.328, 11.284],
               ["M7", 62.352, 125.337], ["M7", 62.352, 11.284], ["M7", 47.376, 125.337], ["M7", 47.376, 11.284],
               ["M7", 32.400, 125.337], ["M7", 32.400, 11.284]]
sources.VSS = [["M7", 24.912, 23.310], ["M7", 24.912, 53.310], ["M7", 24.912, 83.310], ["M7", 24.912, 113.310],
               ["M7", 54.864, 23.310], ["M7", 54.864, 53.310], ["M7", 54.864, 83.310], ["M7", 54.864, 113.310],
               ["M7", 84.816, 23.310], ["M7", 84.816, 53.310], ["M7", 84.816, 83.310], ["M7", 84.816, 113.310],
               ["M7", 114.768, 23.310], ["M7", 114.768, 53.310], ["M7", 114.768, 83.310], ["M7", 114.768, 113.310],
               ["M7", 144.720, 23.310], ["M7", 144.720, 53.310], ["M7", 144.720, 83.310], ["M7", 144.720, 113.310],
               ["M7", 174.672, 23.310], ["M7", 174.672, 53.310], ["M7", 174.672, 83.310], ["M7", 174.672, 113.310],
               ["M7", 9.936, 23.310], ["M7", 9.936, 53.310], ["M7", 9.936, 83.310], ["M7", 9.936, 113.310],
               ["M7", 24.912, 5.940], ["M7", 24.912, 130.680], ["M7", 54.864, 5.940], ["M7", 54.864, 130.680],
               ["M7", 84.816, 5.940], ["M7", 84.816, 130.680], ["M7", 114.768, 5.940], ["M7", 114.768, 130.680],
               ["M7", 144.720, 5.940], ["M7", 144.720, 130.680], ["M7", 174.672, 5.940], ["M7", 174.672, 130.680],
               ["M7", 204.624, 23.310], ["M7", 204.624, 53.310], ["M7", 204.624, 83.310], ["M7", 204.624, 113.310],
               ["M7", 174.672, 125.337], ["M7", 174.672, 11.284], ["M7", 159.696, 125.337], ["M7", 159.696, 11.284],
               ["M7", 144.720, 125.337], ["M7", 144.720, 11.284], ["M7", 129.744, 125.337], ["M7", 129.744, 11.284],
               ["M7", 114.768, 125.337], ["M7", 114.768, 11.284], ["M7", 99.792, 125.337], ["M7", 99.792, 11.284],
               ["M7", 84.816, 125.337], ["M7", 84.816, 11.284], ["M7", 69.840, 125.337], ["M7", 69.840, 11.284],
               ["M7", 54.864, 125.337], ["M7", 54.864, 11.284], ["M7", 39.888, 125.337], ["M7", 39.888, 11.284],
               ["M7", 24.912, 125.337], ["M7", 24.912, 11.284]]

# ------------------------------------------------------------------------------
# Memories inside the packer
# ------------------------------------------------------------------------------

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

# ------------------------------------------------------------------------------
# Scan, inserted in the layout
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the tile's flip-flops are swapped for scan flip-flops after the floorplan and stitched behind the packer's chains after global placement"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# The packer's own reset pins lead to its two-flop synchronizers, whose
# scheme the packer's sign-off run judged at its level.
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
to     = ["u_packer.rst_n", "u_packer.ring_rst_n"]
reason = "the packer synchronizes each reset pin by two flip-flops of its own domain, judged by the crossings check of its own sign-off run"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each synchronized by two flip-flops of its own domain for the tile's registers"

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

[timing]
depth_derates = """The packer's timing models carry its own derates: the model writer \
derates the setup and hold arcs as the block's SDC asks, and the view generator \
scales the clock-to-output arcs by the same 0.95 and 1.05. Its arcs must not be \
derated a second time, so the instance u_packer has 1.00 early and late."""
