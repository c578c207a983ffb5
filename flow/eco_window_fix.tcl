# ============================================================================
# eco_window_fix.tcl: last fixes of the window ECO, start cells in place
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 6_final.sdc

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source $::env(CHANNEL_SDC)
set_propagated_clock [all_clocks]
set_max_transition 1.0 [current_design]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)_$corner.spef
}

proc report_state {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
}

report_state "routed, extracted"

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

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set ::start [dict create]
set handle [open $::env(ECO_START_CELLS)]
while {[gets $handle line] >= 0} {
  dict set ::start [lindex $line 0] 1
}
close $handle
source [file join [file dirname [info script]] frozen_repair.tcl]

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
# Input ports
# ----------------------------------------------------------------------------

# New loads that the patch put on an input port's own net go behind the
# port's buffer or hold delay cell, as every start load is (sign-off's
# port_buffers item failed on s_axi_awaddr[3] to [5] in run r27).
set moved_loads 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set buffer ""
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![is_start $inst]} {
      lappend new_loads $iterm
    } elseif {[regexp {^sg13g2_(buf_\d+|dlygate\w+)$} [[$inst getMaster] getName]]} {
      set buffer $inst
    }
  }
  if {$buffer eq "" || [llength $new_loads] == 0} continue
  set buffered [[$buffer findITerm X] getNet]
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $buffered
    incr moved_loads
  }
}
utl::info FLW 995 "$moved_loads new loads moved behind input port buffers"

# ----------------------------------------------------------------------------
# Leaves of the new registers
# ----------------------------------------------------------------------------

# The patch hung the new registers before legalization, which moved some of
# them up to 219 um, so a new leaf's registers spread over 350 um and its
# slew reached 406 ps at typical. Each driver's new registers are split
# again by their legal places into leaves of at most eight within a half
# perimeter of 120 um (specification section 8.5).
proc bisect {entries max_size max_span} {
  set count [llength $entries]
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= 1 || ($count <= $max_size && $width + $height <= $max_span)} {
    return [list $entries]
  }
  set parts [expr {max(2, ($count + $max_size - 1) / $max_size)}]
  set cut [expr {max(1, min($count - 1, round($count * double($parts / 2) / $parts)))}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $entries]
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $max_size $max_span] \
                 [bisect [lrange $sorted $cut end] $max_size $max_span]]
}

set by_driver [dict create]
set leaves_of [dict create]
foreach leaf [$block getInsts] {
  if {![string match clkleaf_eco_* [$leaf getName]]} continue
  set driver_name [[[$leaf findITerm A] getNet] getName]
  dict lappend leaves_of $driver_name $leaf
  foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
    if {[$iterm getInst] eq $leaf} continue
    dict lappend by_driver $driver_name [list $iterm {*}[centre [$iterm getInst]]]
  }
}

# Leaves are reused in order and new ones made where a driver needs more. A
# driver keeps at most eight leaves; the groups beyond go to a new part, a
# copy of the driver's gate with the same inputs and a driver of its own. A
# leaf left without registers is removed after the global route.
set leaf_master   [[ord::get_db] findMaster sg13g2_buf_2]
set driver_master [[ord::get_db] findMaster sg13g2_buf_4]
set leaf_count 0
set part_count 0
set unused {}

proc place_at {inst entries} {
  set sx 0
  set sy 0
  foreach entry $entries {
    incr sx [lindex $entry 1]
    incr sy [lindex $entry 2]
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$sx / [llength $entries] - [$master getWidth] / 2}] \
    [expr {$sy / [llength $entries] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc new_leaf {driver_net} {
  set block [ord::get_db_block]
  set leaf [odb::dbInst_create $block $::leaf_master "clkleaf_eco_fix_$::leaf_count"]
  set leaf_net [odb::dbNet_create $block "clkleaf_eco_fix_net_$::leaf_count"]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $driver_net
  [$leaf findITerm X] connect $leaf_net
  incr ::leaf_count
  return $leaf
}

dict for {driver_name sinks} $by_driver {
  set driver_net [$block findNet $driver_name]
  set old_leaves [dict get $leaves_of $driver_name]
  set start_leaves 0
  foreach iterm [$driver_net getITerms] {
    if {[$iterm isInputSignal] && ![string match clkleaf_eco_* [[$iterm getInst] getName]]} {
      incr start_leaves
    }
  }
  set slots [expr {8 - $start_leaves}]
  set groups [bisect $sinks 8 [expr {120 * $dbu}]]
  set index 0
  set part_groups {}
  foreach group $groups {
    if {$index < $slots} {
      if {$index < [llength $old_leaves]} {
        set leaf [lindex $old_leaves $index]
      } else {
        set leaf [new_leaf $driver_net]
      }
    } else {
      lappend part_groups $group
      incr index
      continue
    }
    place_at $leaf $group
    set leaf_net [[$leaf findITerm X] getNet]
    foreach entry $group {
      set iterm [lindex $entry 0]
      if {[$iterm getNet] ne $leaf_net} {
        $iterm disconnect
        $iterm connect $leaf_net
      }
    }
    incr index
  }
  foreach leaf [lrange $old_leaves [expr {min($slots, [llength $groups])}] end] {
    [$leaf findITerm A] disconnect
    lappend unused $leaf
  }

  # New parts for the groups beyond the driver's eight leaves
  set driver [[$driver_net getFirstOutput] getInst]
  set root_net [[$driver findITerm A] getNet]
  set root [[$root_net getFirstOutput] getInst]
  set root_output [[$root_net getFirstOutput] getMTerm]
  for {set first 0} {$first < [llength $part_groups]} {incr first 8} {
    set chunk [lrange $part_groups $first [expr {$first + 7}]]
    set entries [concat {*}$chunk]
    set name "[string map {/ _ . _ \\ {} [ _ ] _} [$root getName]]_fixpart$part_count"
    set copy [odb::dbInst_create $block [$root getMaster] $name]
    foreach iterm [$root getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [$iterm getMTerm] eq $root_output} continue
      [$copy findITerm [[$iterm getMTerm] getName]] connect $net
    }
    set copy_net [odb::dbNet_create $block "${name}_root"]
    $copy_net setSigType CLOCK
    [$copy findITerm [$root_output getName]] connect $copy_net
    set new_driver [odb::dbInst_create $block $driver_master "${name}_driver"]
    set new_driver_net [odb::dbNet_create $block "${name}_branch"]
    $new_driver_net setSigType CLOCK
    [$new_driver findITerm A] connect $copy_net
    [$new_driver findITerm X] connect $new_driver_net
    place_at $copy $entries
    place_at $new_driver $entries
    foreach group $chunk {
      set leaf [new_leaf $new_driver_net]
      place_at $leaf $group
      set leaf_net [[$leaf findITerm X] getNet]
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $leaf_net
      }
    }
    incr part_count
  }
}
utl::info FLW 997 "[dict size $by_driver] drivers, $leaf_count new leaves, $part_count new parts, [llength $unused] leaves left without registers"
global_connect

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Sign-off holds scan_en low in the functional mode, so setup repair runs
# with it held: in run r27 the flow's free scan_en left 40 shift-enable
# paths at up to -0.69 ns, on which the repair spent its moves, and the
# sizings of shared start buffers that they called for were reverted. Hold
# repair then runs again with scan_en free, for the shift paths.
set_case_analysis 0 [get_ports scan_en]
frozen_repair $::env(REPORTS_DIR)/$::env(ECO_LOG)
unset_case_analysis [get_ports scan_en]
set handle [open $::env(REPORTS_DIR)/$::env(ECO_LOG) a]
repair_timing_helper -hold -skip_buffer_removal
lassign [keep_sites $block $handle] kept reverted
close $handle
utl::info FLW 998 "shift-mode hold repair: $kept start cells resized in place, [llength $reverted] sizings reverted"
report_state "repaired, before routing (new nets without parasitics)"

set locked {}
foreach inst [$block getInsts] {
  if {[is_start $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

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

foreach leaf $unused {
  set leaf_net [[$leaf findITerm X] getNet]
  odb::dbInst_destroy $leaf
  odb::dbNet_destroy $leaf_net
}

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
foreach pair [find_via_gaps] {
  utl::warn FLW 961 "via cuts at the merge distance: [via_gap_line $pair]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
