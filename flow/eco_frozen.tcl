# ============================================================================
# eco_frozen.tcl: repair round with every start cell in place
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 6_final.sdc

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(CHANNEL_SDC)
set_propagated_clock [all_clocks]
set_max_transition 1.0 [current_design]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)_$corner.spef
}

# Setup as sign-off's functional mode holds scan_en, then with it free
proc report_state {label} {
  puts "ECO $label"
  set_case_analysis 0 [get_ports scan_en]
  puts "functional mode:"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  unset_case_analysis [get_ports scan_en]
  puts "scan_en free:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

source [file join [file dirname [info script]] frozen_repair.tcl]
report_state "routed, extracted"
report_new_clock_nets "routed, extracted" $::env(ECO_START_NETS)

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

proc inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set ::start [dict create]
set handle [open $::env(ECO_START_CELLS)]
while {[gets $handle line] >= 0} {
  dict set ::start [lindex $line 0] 1
}
close $handle

remove_fillers
foreach inst [$block getInsts] {
  set ::before([$inst getName]) [inst_state $inst]
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set connected([$net getName]) [net_pins $net]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

frozen_repair $::env(REPORTS_DIR)/$::env(ECO_LOG) $::env(ECO_START_NETS) $::env(ECO_REPAIR_MODE)
report_state "repaired, before routing (new nets without parasitics)"

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![info exists connected($name)] || $connected($name) ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![info exists ::before([$inst getName])] || $::before([$inst getName]) ne [inst_state $inst]} {
      set touched 1
    }
  }
  if {$touched} {
    lappend changed $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
utl::info FLW 994 "[llength $changed] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$::env(ECO_LOG).congestion.rpt

# ----------------------------------------------------------------------------
# Detailed routing, antennas, fill
# ----------------------------------------------------------------------------

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
lappend route_args -verbose 1 -output_drc $::env(REPORTS_DIR)/$::env(ECO_LOG).drc.rpt
detailed_route {*}$route_args

set violations [check_antennas]
for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && $violations > 0} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
  set antenna_before $violations
  set violations [check_antennas]
  if {$violations >= $antenna_before} {
    utl::warn FLW 955 "antenna repair left $violations nets, as many as before its round"
    break
  }
}

source [file join [file dirname [info script]] via_gaps.tcl]
set via_gaps [find_via_gaps]
foreach pair $via_gaps {
  utl::warn FLW 961 "via cuts at the merge distance: [via_gap_line $pair]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
