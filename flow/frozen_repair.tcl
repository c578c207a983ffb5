# ============================================================================
# frozen_repair.tcl: timing repair that keeps every start cell in place
# ============================================================================

# Start cells are those of release 1.1's final database (::start, a dict of
# names without escapes); ::before holds the state of every cell at the
# round's start. The cells that the ECO added may move and change master.

proc is_start {inst} {
  return [dict exists $::start [string map {\\ {}} [$inst getName]]]
}

# Registers, clock cells and the reset and shift-enable buffers that the ECO
# added keep the places that their groups and leaves were formed from.
proc is_fixed_addition {inst} {
  if {[[$inst getMaster] isSequential] || [string match eco_window_*_buffer_* [$inst getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Start cells, and the registers, clock cells and pin buffers that the ECO
# added, that changed master: kept where the new master fits the free sites
# of its row beside them, outside the macro halos, reverted otherwise. Returns the count kept and the
# cells reverted; a removed start cell stops the stage.
proc keep_sites {block log} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set row_spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set blockages {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
    set old_master [lindex $::before($name) 0]
    set master [[$inst getMaster] getName]
    if {$master eq $old_master} continue
    if {![is_start $inst] && ![is_fixed_addition $inst]} continue
    set box [$inst getBBox]
    set fits 0
    if {[dict exists $row_spans [$box yMin]]} {
      foreach span [dict get $row_spans [$box yMin]] {
        if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} {
          set fits 1
        }
      }
    }
    foreach area $blockages {
      lassign $area x_min y_min x_max y_max
      if {$x_min < [$box xMax] && $x_max > [$box xMin] && $y_min < [$box yMax] && $y_max > [$box yMin]} {
        set fits 0
      }
    }
    foreach item [dict get $rows [$box yMin]] {
      lassign $item x_min x_max other
      if {$other ne $inst && $x_min < [$box xMax] && $x_max > [$box xMin] \
            && ([is_start $other] || [is_fixed_addition $other])} {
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

# Start nets whose pins the patch left as they were are dont_touch during the
# repair, so that it edits only the nets that the ECO added or changed. In
# run r27 the rounds rebuilt the reset tree around the new registers' loads.
proc hold_start_nets {path} {
  set block [ord::get_db_block]
  set held {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[string index $line 0] ne "0"} continue
    set net [$block findNet [string map {[ \\[ ] \\]} [string range $line 2 end]]]
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  close $handle
  utl::info FLW 965 "[llength $held] start nets held"
  return $held
}

# Span and slew of every clock net that the ECO added
proc report_new_clock_nets {label nets_path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set start_nets [dict create]
  set handle [open $nets_path]
  while {[gets $handle line] >= 0} {
    dict set start_nets [string range $line 2 end] 1
  }
  close $handle
  puts "New clock nets, $label"
  puts [format "%-52s %5s %9s %9s" net loads "span um" "slew ps"]
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    if {[dict exists $start_nets [string map {\\ {}} [$net getName]]]} continue
    set xs {}
    set ys {}
    set worst 0.0
    set loads 0
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    puts [format "%-52s %5d %9.1f %9.1f" [$net getName] $loads $span [expr {$worst * 1000.0}]]
  }
}

# Mode full: design repair, setup and hold. Mode size: setup repair by
# sizing only, for the last round's cells on an extraction of their wires.
proc frozen_repair {log_path nets_path {mode full}} {
  set block [ord::get_db_block]
  set log [open $log_path w]
  puts $log [format "%-10s %-26s %s" action master instance]
  set held [hold_start_nets $nets_path]

  # No cell of the layout is removed, so the resizer keeps every buffer, the
  # axi_clk balance chain among them.
  repair_design_helper

  # Setup is repaired with scan_en held low, as sign-off holds it in the
  # functional mode. In run r27 the free scan_en left shift-enable paths at
  # up to -0.69 ns, on which the repair spent its moves.
  # A start cell that the repair gave a wider master keeps it only where the
  # wider cell fits the free sites beside it; otherwise the old master returns
  # and the cell is kept from the next pass, which must then find another
  # move. In the first trial on run r23's layout, 11 of 22 sizings of start
  # cells did not fit, and their reversal took setup from +0.107 to -0.719 ns.
  set_case_analysis 0 [get_ports scan_en]
  set setup_args {-setup -skip_buffer_removal}
  if {$mode eq "size"} {
    lappend setup_args -sequence sizeup,swap -skip_buffering -skip_gate_cloning
  }
  set kept 0
  set reverted 0
  set fixed {}
  for {set pass 0} {$pass < 4} {incr pass} {
    set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {$setup_slack < 0} {
      repair_timing_helper {*}$setup_args
    } else {
      utl::info FLW 990 [format "setup met at %+.3f ns, no setup repair" $setup_slack]
    }
    lassign [keep_sites $block $log] pass_kept pass_reverted
    incr kept $pass_kept
    incr reverted [llength $pass_reverted]
    if {[llength $pass_reverted] == 0} break
    foreach inst $pass_reverted {
      $inst setDoNotTouch 1
      lappend fixed $inst
    }
  }
  unset_case_analysis [get_ports scan_en]

  # A new register whose wider master did not fit in place drives its net
  # through a buffer beside it. In the first trial three such registers kept
  # 1.3 ns of slew on their long nets through both rounds.
  foreach inst $fixed {
    if {[is_start $inst] || ![[$inst getMaster] isSequential]} continue
    set output [$inst findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set pin [get_pins -quiet [$inst getName]/Q]
    if {[llength $pin] != 1 || [get_property $pin slew_max] <= 0.8} continue
    set name "[string map {/ _ . _ \\ {} [ _ ] _ $ _} [$inst getName]]_drive"
    if {[$block findInst $name] ne "NULL"} continue
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    set net [$output getNet]
    set driven [odb::dbNet_create $block "${name}_net"]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![[$iterm getInst] isDoNotTouch]} {
        $iterm disconnect
        $iterm connect $driven
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $driven
    utl::info FLW 970 "$name drives the net of [$inst getName]"
  }

  # Every cell that design and setup repair added sits on nets that the ECO
  # added or changed
  set held_names [dict create]
  foreach net $held {
    dict set held_names [$net getName] 1
  }
  set strays 0
  foreach inst [$block getInsts] {
    if {[info exists ::before([$inst getName])]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [dict exists $held_names [[$iterm getNet] getName]]} {
        utl::warn FLW 967 "[$inst getName] is on the held start net [[$iterm getNet] getName]"
        incr strays
      }
    }
  }
  foreach net $held {
    $net setDoNotTouch 0
  }
  if {$strays > 0} {
    utl::error FLW 968 "$strays pins of repair cells on start nets that the ECO did not touch"
  }

  # Hold with scan_en free, which covers the shift paths. Start nets are
  # free here: the new clock loads shift the tree's arrivals a little, and a
  # start path that then misses hold can only be fixed on its own net.
  set_dont_use [get_lib_cells sg13g2_dlygate*]
  if {[catch {repair_timing_helper -hold -skip_buffer_removal} message]} {
    utl::warn FLW 969 "hold repair stopped ($message), run again"
    repair_timing_helper -hold -skip_buffer_removal
  }
  lassign [keep_sites $block $log] pass_kept pass_reverted
  incr kept $pass_kept
  incr reverted [llength $pass_reverted]
  foreach inst $fixed {
    $inst setDoNotTouch 0
  }
  utl::info FLW 992 "$kept start and fixed cells resized in place, $reverted sizings reverted"
  global_connect

  # Legalization of the cells that the repair added or sized
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[is_start $inst] || ([info exists ::before([$inst getName])] && [is_fixed_addition $inst])} {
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
  check_placement -verbose

  set moved 0
  set fixed_moved 0
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists ::before($name)]} {
      puts $log [format "%-10s %-26s %s" added [[$inst getMaster] getName] $name]
      incr added
    } elseif {[lrange [inst_state $inst] 1 end] ne [lrange $::before($name) 1 end]} {
      if {[is_start $inst]} {
        puts $log [format "%-10s %-26s %s" moved [[$inst getMaster] getName] $name]
        incr moved
      } elseif {[is_fixed_addition $inst]} {
        incr fixed_moved
      }
    }
  }
  close $log
  utl::info FLW 966 "$added cells added by the repair ($mode)"
  if {$moved > 0 || $fixed_moved > 0} {
    utl::error FLW 993 "$moved start cells and $fixed_moved new registers or clock cells moved"
  }
}
