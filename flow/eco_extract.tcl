# ============================================================================
# eco_extract.tcl: nominal extraction of the routed layout
# ============================================================================

# A session of its own, because extract_parasitics rewrites the wires in
# memory and drops the router's minimum-area patches; a database or a route
# that follows it in the same session inherits that.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc

# Cut resistances and rules as sign-off takes them
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF).spef
