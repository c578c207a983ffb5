# ============================================================================
# eco.tcl: repair of the routed database against extracted parasitics
# ============================================================================

# Run by 'make eco' through the flow's own environment (ORFS 'run'), on the
# routed and filled database. The flow repairs against parasitics estimated
# from placement and global routing, and the sign-off extraction differed
# from them: in run r05 a gated leaf wire estimated at 87 ps of slew had 345
# ps, and long data nets carried 170 to 260 fF on one- and two-drive cells.
# This stage extracts the routed layout at the slow and fast corners,
# balances axi_clk against clk, repairs slew, capacitance, setup and hold,
# and routes every signal net again. It writes 5_route.odb for the finish
# stage and keeps the routed input as 5_3_routed.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_routed.odb 5_route.sdc

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source $::env(CHANNEL_SDC)
set_propagated_clock [all_clocks]
set_max_transition 1.0 [current_design]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The kit's extraction rules are nominal; the slow corner takes capacitance
# 12% above them and the fast corner 12% below, as sign-off does.
define_process_corner -ext_model_index 0 X
proc extract_corners {tag} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $::env(RESULTS_DIR)/5_4_${tag}_$corner.spef
  }
  # Estimated first, so that the nets that the repair changes are estimated
  # again from placement, while the others keep the extraction.
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_${tag}_$corner.spef
  }
}

proc report_state {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -violators
}

extract_corners routed
report_state "routed, extracted"

# ----------------------------------------------------------------------------
# axi_clk against clk
# ----------------------------------------------------------------------------

# The balance buffers at the root of axi_clk were counted at the tree with
# placement parasitics; they are counted again against the extraction.
proc register_mean {clock corner} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $times $clock $corner]} {
      set total [expr {$total + [dict get $times $clock $corner]}]
      incr count
    }
  }
  return [sta::time_sta_ui [expr {$total / $count}]]
}

proc pin_arrival {pin clock corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

set balance {}
foreach inst [$block getInsts] {
  if {[string match axi_clk_balance_* [$inst getName]]} {
    lappend balance [$inst getName]
  }
}
set balance [lsort -dictionary $balance]
set error_slow [expr {[register_mean axi_clk slow] - [register_mean clk slow]}]
set error_fast [expr {[register_mean axi_clk fast] - [register_mean clk fast]}]
utl::info FLW 950 [format "axi_clk %+.3f ns from clk at slow and %+.3f ns at fast, %d balance buffers" \
  $error_slow $error_fast [llength $balance]]

if {[llength $balance] > 0} {
  set probe [lindex $balance 0]
  set step_slow [expr {[pin_arrival $probe/X axi_clk slow] - [pin_arrival $probe/A axi_clk slow]}]
  set step_fast [expr {[pin_arrival $probe/X axi_clk fast] - [pin_arrival $probe/A axi_clk fast]}]
  set best 0
  set best_error [expr {max(abs($error_slow), abs($error_fast))}]
  for {set count 1} {$count <= [llength $balance]} {incr count} {
    set worst [expr {max(abs($error_slow - $count * $step_slow), abs($error_fast - $count * $step_fast))}]
    if {$worst < $best_error - 0.005} {
      set best $count
      set best_error $worst
    }
  }
  if {$best > 0} {
    set removed [lrange $balance 0 [expr {$best - 1}]]
    utl::info FLW 951 [format "%d balance buffers removed (%.3f and %.3f ns each), expected error %.3f ns" \
      $best $step_slow $step_fast $best_error]
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers

if {[info exists removed]} {
  remove_buffers {*}$removed
}

repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

# Shift mode times rst_n and axi_rst_n as synchronous inputs with a minimum
# input delay of 0, and its hold at the first synchronizer stages is
# false-pathed in the func mode that the repair reads. On run r05's layout
# that hold missed by 81 ps at slow on rst_n (run r06). A delay cell goes
# ahead of each first stage; func mode limits that path only to 7.04 ns.
foreach {pattern name} {u_reset_sync.stage1_n*/D reset_hold_clk u_axi_reset_sync.stage1_n*/D reset_hold_axi} {
  set pin  [get_pins $pattern]
  set net  [get_nets -of_objects $pin]
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  lassign [$inst getLocation] x y
  insert_buffer -net [get_full_name $net] -load_pins $pin -buffer_cell sg13g2_dlygate4sd1_1 \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name ${name}_net
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement

# Every signal net is routed again, from a new global route. A detailed
# route over the stored wires of the unchanged nets was tried on run r05's
# database and left 425,687 violations after its first pass (shorts on
# Metal3 and minimum areas on Metal2), with or without their guides; the
# stored wires of SRAM and port nets also read back as non-orthogonal
# (DRT-1010). The incremental global route stopped the repair (GRT-0703).
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
utl::info FLW 952 "$cleared signal nets to route again"

source $::env(FASTROUTE_TCL)
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement

# ----------------------------------------------------------------------------
# Detailed routing, antennas, fill
# ----------------------------------------------------------------------------

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
lappend route_args -verbose 1 -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt

detailed_route {*}$route_args
for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# The database is written first: extract_parasitics drops the router's
# patches from the wires, and run r08, which wrote it after the extraction,
# left 8,754 minimum-area markers on Metal2, 786 on Metal3 and 231 on Metal4.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# Parasitics of the repaired layout, for the log only; sign-off judges it.
# In run r08 this read -0.952 ns of setup where sign-off read -0.541 ns on
# the database without patches; the difference is not explained yet.
extract_corners eco
report_state "after the ECO, extracted"
