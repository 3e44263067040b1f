# ==============================================================================
# layout_hook.tcl: laypnr settings for clock tree and routing stages
# ==============================================================================

# laypnr cures nets against crosstalk from their neighbours on its own,
# which no limit of the packer asks for and which costs buffers and tracks.
set_signoff_parts -noise_cures 0

# Repair may rebuild cones of logic from nets nearby and runs more rounds
# (effort high), and may spend area on slack at up to 20 times the share of
# the period that it gains: the outline is set by the SRAMs, and the cells
# take about 11% of the core.
set_opt_config -effort high -area_per_period 20
