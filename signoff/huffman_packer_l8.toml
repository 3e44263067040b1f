# ==============================================================================
# huffman_packer_l8.toml: sign-off of the eight-lane derivative
# ==============================================================================

include = "signoff/huffman_packer_l8.limits.toml"
design  = "build/l8/src/design.json"

# The static drop is judged at the typical corner in the whole run, and at
# SS and FF by runs of the drop check alone. Another layout of the same
# copy, such as one routed with another seed, is judged by giving l8_flow.
[vars]
power_corner = "TT"
l8_flow      = "build/l8/flow"

# ------------------------------------------------------------------------------
# Built views
# ------------------------------------------------------------------------------

[files]
synth = "build/l8/synth/huffman_packer_l8.v"
def   = "$l8_flow/14_final.def"
gds   = "$l8_flow/huffman_packer_l8.gds"

# ------------------------------------------------------------------------------
# Committed hand-off views, rebuilt from the final layout
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/l8/huffman_packer_l8.lef"
built     = "build/l8/flow/views/huffman_packer_l8.lef"

[[rebuilt]]
committed = "views/l8/huffman_packer_l8_*.lib"
built     = "build/l8/flow/views/huffman_packer_l8_*.lib"

[[rebuilt]]
committed = "views/l8/func.sdc"
built     = "build/l8/flow/views/func.sdc"

[[rebuilt]]
committed = "views/l8/shift.sdc"
built     = "build/l8/flow/views/shift.sdc"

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
# Power: the workload run, and the M7 feed points of the grid
# ------------------------------------------------------------------------------

# The 20 feed points of each rail, as the grid stage lists them for the
# derivative's core in reports/5_feed_points.txt

[power]
corner      = "$power_corner"
workload    = "test=workload"
sources.VDD = [["M7", 16.208, 5.760], ["M7", 16.208, 35.760], ["M7", 16.208, 65.760], ["M7", 16.208, 95.760],
               ["M7", 46.160, 5.760], ["M7", 46.160, 35.760], ["M7", 46.160, 65.760], ["M7", 46.160, 95.760],
               ["M7", 76.112, 5.760], ["M7", 76.112, 35.760], ["M7", 76.112, 65.760], ["M7", 76.112, 95.760],
               ["M7", 106.064, 5.760], ["M7", 106.064, 35.760], ["M7", 106.064, 65.760], ["M7", 106.064, 95.760],
               ["M7", 136.016, 5.760], ["M7", 136.016, 35.760], ["M7", 136.016, 65.760], ["M7", 136.016, 95.760]]
sources.VSS = [["M7", 8.720, 5.760], ["M7", 8.720, 35.760], ["M7", 8.720, 65.760], ["M7", 8.720, 95.760],
               ["M7", 38.672, 5.760], ["M7", 38.672, 35.760], ["M7", 38.672, 65.760], ["M7", 38.672, 95.760],
               ["M7", 68.624, 5.760], ["M7", 68.624, 35.760], ["M7", 68.624, 65.760], ["M7", 68.624, 95.760],
               ["M7", 98.576, 5.760], ["M7", 98.576, 35.760], ["M7", 98.576, 65.760], ["M7", 98.576, 95.760],
               ["M7", 128.528, 5.760], ["M7", 128.528, 35.760], ["M7", 128.528, 65.760], ["M7", 128.528, 95.760]]

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Scan, inserted in the layout
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chains are stitched after global placement"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each synchronized by two flip-flops in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request", "u_ring.acknowledge"]
reason = "request and acknowledge of the ring-to-core setting handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.shadow"]
reason = "the shadow setting is held while the request is open and copied once the synchronized request rises"
