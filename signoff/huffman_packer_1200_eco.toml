# ==============================================================================
# huffman_packer_1200_eco.toml: sign-off of the no-gain ECO, 1.2 GHz grade
# ==============================================================================

include = ["signoff/huffman_packer_1200.limits.toml", "signoff/packer_eco_common.toml"]
design  = "build/eco/src/design.json"

[vars]
power_corner = "TT"

# ------------------------------------------------------------------------------
# Patched views
# ------------------------------------------------------------------------------

# Equivalence proves the routed ECO netlist against the synthesized patched
# copy, and the RTL check against the patched copy itself.
[files]
synth = "build/eco/synth/huffman_packer.v"
def   = "build/eco/flow/14_final.def"
gds   = "build/eco/flow/huffman_packer.gds"

# ------------------------------------------------------------------------------
# Hand-off views of the ECO layout, committed copies against those just built
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/eco/huffman_packer.lef"
built     = "build/eco/flow/views/huffman_packer.lef"

[[rebuilt]]
committed = "views/eco/huffman_packer_*.lib"
built     = "build/eco/flow/views/huffman_packer_*.lib"

[[rebuilt]]
committed = "views/eco/func_1200.sdc"
built     = "build/eco/flow/views/func_1200.sdc"

[[rebuilt]]
committed = "views/eco/shift_1200.sdc"
built     = "build/eco/flow/views/shift_1200.sdc"

# ------------------------------------------------------------------------------
# Frozen base
# ------------------------------------------------------------------------------

[frozen]
start  = "build/flow/14_final.def"
keep   = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V0", "V5", "M6", "V6", "M7"]
reason = """A metal-only change: every base cell, fill and tap keeps its master and \
place. V0 is held, because it belongs to the cells. V5, M6, V6 and M7 are held, \
because they carry the upper clock trunks, the M6 and M7 supply straps with \
every feed point, and the crossings over the page buffers. M1 to M5 with V1 to \
V4 may change: the new wires run on M2 to M4 and reach pins through V1, whose \
pads lie on M1, and the net that takes header bit 37 and the crossing flag \
into the lit-ready gate have V4 and M5 jogs in the base, which their new \
routes drop."""

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 100

# ------------------------------------------------------------------------------
# Workload
# ------------------------------------------------------------------------------

[power]
corner   = "$power_corner"
workload = "test=workload +period_ns=0.833"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func_1200.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift_1200.sdc"]
