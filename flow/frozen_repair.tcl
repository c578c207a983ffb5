# ============================================================================
# frozen_repair.tcl: timing repair that keeps every start cell in place
# ============================================================================

# Start cells are those of release 1.1's final database (::start, a dict of
# names without escapes); ::before holds the state of every cell at the
# round's start. The cells that the ECO added may move and change master.

proc is_start {inst} {
  return [dict exists $::start [string map {\\ {}} [$inst getName]]]
}

# Start cells that changed master: kept where the new master fits the free
# sites beside them, reverted otherwise. Returns the count kept and the cells
# reverted; a removed start cell stops the stage.
proc keep_sites {block log} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set kept 0
  set reverted {}
  set missing {}
  foreach name [array names ::before] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      if {[dict exists $::start [string map {\\ {}} $name]]} {
        lappend missing $name
      } elseif {![info exists ::logged_removal($name)]} {
        puts $log [format "%-10s %-26s %s" removed [lindex $::before($name) 0] $name]
        set ::logged_removal($name) 1
      }
      continue
    }
    if {![is_start $inst]} continue
    set old_master [lindex $::before($name) 0]
    set master [[$inst getMaster] getName]
    if {$master eq $old_master} continue
    set box [$inst getBBox]
    set fits [expr {[$box xMax] <= [[$block getCoreArea] xMax]}]
    foreach item [dict get $rows [$box yMin]] {
      lassign $item x_min x_max other
      if {$other ne $inst && [is_start $other] && $x_min < [$box xMax] && $x_max > [$box xMin]} {
        set fits 0
        break
      }
    }
    if {$fits} {
      if {![info exists ::logged_size($name)] || $::logged_size($name) ne $master} {
        puts $log [format "%-10s %-26s %s" resized $master $name]
        set ::logged_size($name) $master
        incr kept
      }
    } else {
      $inst swapMaster [[ord::get_db] findMaster $old_master]
      puts $log [format "%-10s %-26s %s" reverted $old_master $name]
      lappend reverted $inst
    }
  }
  if {[llength $missing] > 0} {
    close $log
    utl::error FLW 991 "the repair removed start cells: $missing"
  }
  return [list $kept $reverted]
}

proc frozen_repair {log_path} {
  set block [ord::get_db_block]
  set log [open $log_path w]
  puts $log [format "%-10s %-26s %s" action master instance]

  # No cell of the layout is removed, so the resizer keeps every buffer, the
  # axi_clk balance chain among them.
  repair_design_helper

  # A start cell that the repair gave a wider master keeps it only where the
  # wider cell fits the free sites beside it; otherwise the old master returns
  # and the cell is kept from the next pass, which must then find another
  # move. In the first trial on run r23's layout, 11 of 22 sizings of start
  # cells did not fit, and their reversal took setup from +0.107 to -0.719 ns.
  set kept 0
  set reverted 0
  set held {}
  for {set pass 0} {$pass < 4} {incr pass} {
    set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {$setup_slack < 0} {
      repair_timing_helper -setup -skip_buffer_removal
    } else {
      utl::info FLW 990 [format "setup met at %+.3f ns, no setup repair" $setup_slack]
    }
    lassign [keep_sites $block $log] pass_kept pass_reverted
    incr kept $pass_kept
    incr reverted [llength $pass_reverted]
    if {[llength $pass_reverted] == 0} break
    foreach inst $pass_reverted {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }

  set_dont_use [get_lib_cells sg13g2_dlygate*]
  repair_timing_helper -hold -skip_buffer_removal
  lassign [keep_sites $block $log] pass_kept pass_reverted
  incr kept $pass_kept
  incr reverted [llength $pass_reverted]
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  utl::info FLW 992 "$kept start cells resized in place, $reverted sizings reverted"
  global_connect

  # Legalization of the new cells around the locked start cells
  set locked {}
  foreach inst [$block getInsts] {
    if {[is_start $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists ::before($name)]} {
      puts $log [format "%-10s %-26s %s" added [[$inst getMaster] getName] $name]
    } elseif {[is_start $inst] && [lrange [inst_state $inst] 1 end] ne [lrange $::before($name) 1 end]} {
      puts $log [format "%-10s %-26s %s" moved [[$inst getMaster] getName] $name]
      incr moved
    }
  }
  close $log
  if {$moved > 0} {
    utl::error FLW 993 "$moved start cells moved"
  }
}
