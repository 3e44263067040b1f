# ==============================================================================
# packer_eco_common.toml: sign-off settings shared by both ECO grades
# ==============================================================================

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
# Power: the M7 feed points of the grid
# ------------------------------------------------------------------------------

[power]
sources.VDD = [["M7", 15.120, 12.510], ["M7", 15.120, 42.510], ["M7", 15.120, 72.510], ["M7", 15.120, 102.510],
               ["M7", 45.072, 12.510], ["M7", 45.072, 42.510], ["M7", 45.072, 72.510], ["M7", 45.072, 102.510],
               ["M7", 75.024, 12.510], ["M7", 75.024, 42.510], ["M7", 75.024, 72.510], ["M7", 75.024, 102.510],
               ["M7", 104.976, 12.510], ["M7", 104.976, 42.510], ["M7", 104.976, 72.510], ["M7", 104.976, 102.510],
               ["M7", 134.928, 12.510], ["M7", 134.928, 42.510], ["M7", 134.928, 72.510], ["M7", 134.928, 102.510],
               ["M7", 164.880, 12.510], ["M7", 164.880, 42.510], ["M7", 164.880, 72.510], ["M7", 164.880, 102.510]]
sources.VSS = [["M7", 7.632, 12.510], ["M7", 7.632, 42.510], ["M7", 7.632, 72.510], ["M7", 7.632, 102.510],
               ["M7", 37.584, 12.510], ["M7", 37.584, 42.510], ["M7", 37.584, 72.510], ["M7", 37.584, 102.510],
               ["M7", 67.536, 12.510], ["M7", 67.536, 42.510], ["M7", 67.536, 72.510], ["M7", 67.536, 102.510],
               ["M7", 97.488, 12.510], ["M7", 97.488, 42.510], ["M7", 97.488, 72.510], ["M7", 97.488, 102.510],
               ["M7", 127.440, 12.510], ["M7", 127.440, 42.510], ["M7", 127.440, 72.510], ["M7", 127.440, 102.510],
               ["M7", 157.392, 12.510], ["M7", 157.392, 42.510], ["M7", 157.392, 72.510], ["M7", 157.392, 102.510]]

# ------------------------------------------------------------------------------
# Memories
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
