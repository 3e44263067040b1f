# ==============================================================================
# huffman_packer_l8.limits.toml: limits of the eight-lane derivative of the
# Huffman literal packer
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 17000            # twice the estimate of about 8,500 cells at 8 lanes

[limits]
ir_drop_pct = 3          # per rail, static

# ------------------------------------------------------------------------------
# Reduced metal stack: M8, M9 and their vias removed
# ------------------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# ------------------------------------------------------------------------------
# SRAM power at full rate, for the drop analysis
# ------------------------------------------------------------------------------

[power]
macro_mw = { fakeram7_256x32 = 1.5, fakeram_256x128 = 3.0 }

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.943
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
# Port budgets, functional mode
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
# Throughput: cycles per 4 KB page in the sustained workload, 8 lanes
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_page_cycles"
max    = 512

# ------------------------------------------------------------------------------
# Outline, fixed at the first synthesis: die 152.28 x 101.52 um
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
min    = 15455
max    = 15465
