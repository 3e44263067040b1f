# ==============================================================================
# layout_hook_l8.tcl: laypnr settings for the derivative's routed stages
# ==============================================================================

# laypnr cures nets against crosstalk from their neighbours on its own,
# which no limit of the derivative asks for and which costs buffers and
# tracks.
set_signoff_parts -noise_cures 0

# Repair keeps the packer's high effort, but at the derivative's own grade
# its cells are what the recovery is judged on, so area keeps the default
# price against slack, and slack beyond the target goes back to area and
# power.
set_opt_config -effort high -area_per_period 1.2 -spend_slack 1
