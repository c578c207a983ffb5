# ============================================================================
# clear_arcs.tcl: reset clear arcs timed in every stage
# ============================================================================

# The stages after the floorplan read the SDC that the flow writes, which
# loses this setting, so each stage sets it again when it loads the design.
set ::sta_preset_clear_arcs_enabled 1
