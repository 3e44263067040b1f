# ==============================================================================
# huffman_packer_1200.limits.toml: limits of the packer's 1.2 GHz grade
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 24000            # ceiling: twice the corrected estimate of 12,000 cells at 12 lanes

[limits]
ir_drop_pct = 3          # per rail, static

# ------------------------------------------------------------------------------
# Reduced metal stack: M8, M9 and their vias removed
# ------------------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# ------------------------------------------------------------------------------
# SRAM power at full rate of this grade, for the drop analysis
# ------------------------------------------------------------------------------

# The specification's SRAM power at 1.06 GHz, scaled by 943 / 833
[power]
macro_mw = { fakeram7_256x32 = 1.70, fakeram_256x128 = 3.40 }

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# Scan shift runs every clock at 100 MHz.
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ------------------------------------------------------------------------------
# Port budgets, functional mode: the same delays outside the block as at
# 1.06 GHz
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["lit_*"]
modes     = ["func"]
input_ns  = [0.0, 0.613]
output_ns = [0.0, 0.613]

[[timing.port]]
name      = ["tbl_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = ["pk_*"]
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name      = ["ring_si", "ring_shift", "ring_update", "ring_so"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ------------------------------------------------------------------------------
# Clock drivers
# ------------------------------------------------------------------------------

[[timing.port]]
name   = ["clk", "ring_clk"]
driver = "BUFx4_ASAP7_75t_R"

# ------------------------------------------------------------------------------
# Every other port, and every port in scan shift: half of the 100 MHz period
# outside the block, as for the ring
# ------------------------------------------------------------------------------

[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10.0

# ------------------------------------------------------------------------------
# Throughput: cycles per 4 KB page in the sustained workload, 12 lanes
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_page_cycles"
max    = 342

# ------------------------------------------------------------------------------
# Outline of release 1.0: 172.53 x 115.02 um, 1.5:1, from 46% starting
# utilization
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
min    = 19840
max    = 19850
