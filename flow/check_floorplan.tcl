# ============================================================================
# check_floorplan.tcl: placed design and settings against floorplan targets
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. scripts scan_trace.tcl]

set passed 0
set failed {}

proc expect {name condition detail} {
  upvar #0 passed passed failed failed
  if {$condition} {
    puts "PASS $name: $detail"
    incr passed
  } else {
    puts "FAIL $name: $detail"
    lappend failed $name
  }
}

# ----------------------------------------------------------------------------
# Keep-outs and chains
# ----------------------------------------------------------------------------

# The halo is cut off at the core edge, so a side counts as covered where the
# keep-out reaches that edge.
proc check_halo {block inst} {
  set dbu       [$block getDbUnitsPerMicron]
  set core      [$block getCoreArea]
  set box       [$inst getBBox]
  set halo      [expr {10 * $dbu}]
  set unbounded [expr {[$core dx] + [$core dy]}]
  set widest    ""
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set keepout [$blockage getBBox]
    set margins [list \
      [expr {[$keepout xMin] <= [$core xMin] ? $unbounded : [$box xMin] - [$keepout xMin]}] \
      [expr {[$keepout yMin] <= [$core yMin] ? $unbounded : [$box yMin] - [$keepout yMin]}] \
      [expr {[$keepout xMax] >= [$core xMax] ? $unbounded : [$keepout xMax] - [$box xMax]}] \
      [expr {[$keepout yMax] >= [$core yMax] ? $unbounded : [$keepout yMax] - [$box yMax]}]]
    set margin [tcl::mathfunc::min {*}$margins]
    if {$margin >= 0 && ($widest eq "" || $margin > $widest)} {
      set widest $margin
    }
  }
  if {$widest eq ""} {
    expect macro_halo 0 "[$inst getName] has no hard keep-out"
  } elseif {$widest >= $halo} {
    expect macro_halo 1 "[$inst getName] has a hard keep-out of 10 um"
  } else {
    expect macro_halo 0 [format "%s has a hard keep-out of %.2f um, not 10 um" [$inst getName] \
      [expr {$widest / double($dbu)}]]
  }
}

# One step back from a clock net: the port on it, the net before the clock
# gate or repeater that drives it, or the reason that there is neither
proc clock_step {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list source [$bterm getName]]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [list source "undriven net [$net getName]"]
  }
  set inst   [$driver getInst]
  set master [$inst getMaster]
  set input  NULL
  if {[string match sg13g2_slgcp_* [$master getName]]} {
    set input [$inst findITerm CLK]
  } elseif {[scan_repeater $master]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
  }
  if {$input eq "NULL"} {
    return [list source [pin_name $driver]]
  }
  if {[$input getNet] eq "NULL"} {
    return [list source "open [pin_name $input]"]
  }
  return [list net [$input getNet]]
}

# Port that clocks a net, or the reason that none does. Results are kept per
# net in the array named by sources_name.
proc clock_source {net sources_name} {
  upvar 1 $sources_name sources
  set path {}
  while {![info exists sources([$net getId])]} {
    lappend path [$net getId]
    lassign [clock_step $net] kind value
    if {$kind eq "source"} {
      set sources([$net getId]) $value
    } elseif {[$value getId] in $path} {
      set sources([$net getId]) "a loop at [$value getName]"
    } else {
      set net $value
    }
  }
  foreach id $path {
    set sources($id) $sources([$net getId])
  }
  return $sources([$net getId])
}

# Scan flop, chain, clock and coverage items. Returns the flop names of each
# chain in shift order.
proc check_chains {block} {
  set scan_flops  {}
  set plain_flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match *gcp* [$master getName]]} continue
    if {[$master findMTerm SCD] ne "NULL"} {
      lappend scan_flops $inst
    } else {
      lappend plain_flops "[$inst getName] ([$master getName])"
    }
  }
  if {[llength $plain_flops] == 0} {
    expect scan_flops 1 "[llength $scan_flops] flip-flops, all with a scan input"
  } else {
    expect scan_flops 0 "[llength $plain_flops] flip-flops without a scan input, first [lindex $plain_flops 0]"
  }

  set in_ports  0
  set out_ports 0
  foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
      incr in_ports
    } elseif {[string match scan_out* [$bterm getName]]} {
      incr out_ports
    }
  }

  set whole  0
  set twice  0
  set orders {}
  for {set index 0} {$index < 8} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      expect scan_chain 0 "scan_in\[$index\] is missing"
      lappend orders {}
      continue
    }
    set trace  [trace_chain [$bterm getNet] $index seen]
    set length [dict get $trace length]
    set end    [dict get $trace end]
    set order  [dict get $trace order]
    lappend orders $order
    expect scan_chain [expr {$end eq "scan_out\[$index\]"}] "chain $index: $length flops, scan_in\[$index\] to $end"
    if {$end eq "scan_out\[$index\]"} {
      incr whole
    } else {
      foreach note [dict get $trace notes] {
        puts $note
      }
    }
    if {[string match "a loop at *" $end]} {
      incr twice
    }

    # Clock of every flop, from its clock pin back to a port
    set clock  [expr {$index == 7 ? "axi_clk" : "clk"}]
    set others {}
    foreach name $order {
      set pin [[$block findInst $name] findITerm CLK]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        set source "an open clock pin"
      } else {
        set source [clock_source [$pin getNet] sources]
      }
      if {$source ne $clock} {
        lappend others "$name ($source)"
      }
    }
    if {$length == 0} {
      expect chain_clock 0 "chain $index holds no flops"
    } elseif {[llength $others] == 0} {
      expect chain_clock 1 "chain $index: $length flops on $clock"
    } else {
      expect chain_clock 0 "chain $index: [llength $others] of $length flops not on $clock, first [lindex $others 0]"
    }
  }
  expect scan_chain_count [expr {$whole == 8 && $in_ports == 8 && $out_ports == 8}] \
    "$whole whole chains, $in_ports scan_in and $out_ports scan_out ports"

  set off {}
  foreach inst $scan_flops {
    if {![info exists seen([$inst getName])]} {
      lappend off [$inst getName]
    }
  }
  set detail "[llength $scan_flops] scan flops, [llength $off] off the chains, $twice met twice"
  if {[llength $off] > 0} {
    append detail ", first off [lindex $off 0]"
  }
  expect scan_coverage [expr {[llength $off] == 0 && $twice == 0}] $detail
  return $orders
}

# The planted test sources this file for the items above alone.
if {[info exists check_items_only]} return

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

set config [open $::env(CHECK_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    set setting($name) $value
  }
}
close $config

set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

expect die_setting [expr {$setting(DIE_AREA) eq "0 0 2089.79 1313.62"}] "DIE_AREA $setting(DIE_AREA)"
expect core_setting [expr {$setting(CORE_AREA) eq "10.08 11.34 2079.36 1300.32"}] "CORE_AREA $setting(CORE_AREA)"
expect no_utilization_setting [expr {![info exists setting(CORE_UTILIZATION)]}] "outline set by coordinates"
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
  expect layer_setting [expr {$setting($name) in $signal_layers}] "$name $setting($name)"
}
expect top_layer_setting [expr {$setting(MAX_ROUTING_LAYER) eq "Metal5"}] "MAX_ROUTING_LAYER $setting(MAX_ROUTING_LAYER)"

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# Outline frozen with the RTL
expect die_outline [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die xMax] == 2089790 && [$die yMax] == 1313620}] \
  [format "die %.2f x %.2f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
expect core_outline [expr {[$core xMin] == 10080 && [$core yMin] == 11340 && [$core xMax] == 2079360 && [$core yMax] == 1300320}] \
  [format "core %.2f x %.2f um at (%.2f, %.2f)" $core_width $core_height \
    [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}]]
expect aspect [expr {abs($core_width / $core_height - 1.6) < 0.05}] \
  [format "core %.1f x %.1f um" $core_width $core_height]

# Starting utilization counts the synthesized cells and macros, before the
# flow adds scan flops, tie cells and buffers.
proc instance_area {block} {
  set dbu  [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  return $area
}

set synthesized [odb::dbDatabase_create]
odb::read_db $synthesized $::env(CHECK_SYNTH_DB)
set start_area [instance_area [[$synthesized getChip] getBlock]]
set core_area  [expr {$core_width * $core_height}]
set start      [expr {100.0 * $start_area / $core_area}]
# The outline is frozen, so the starting utilization now follows the netlist:
# 52.2% at the freeze (run r07), 53.1% with the settings queue. It must stay
# about 52%, within 1.5 points.
expect start_utilization [expr {abs($start - 52.0) <= 1.5}] \
  [format "%.1f%% (%.0f um2 synthesized on %.0f um2)" $start $start_area $core_area]

set placed [expr {100.0 * [instance_area $block] / $core_area}]
expect placed_utilization [expr {$placed <= 60.0}] [format "%.1f%% after scan, ties and port buffers" $placed]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
expect macro_count [expr {[llength $macros] == 8}] "[llength $macros] macros"

foreach inst $macros {
  set name   [$inst getName]
  set box    [$inst getBBox]
  set orient [$inst getOrient]
  expect macro_master [expr {[[$inst getMaster] getName] in $masters}] "$name is [[$inst getMaster] getName]"
  expect macro_fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}}] \
    "$name [$inst getPlacementStatus]"
  expect macro_orientation [expr {$orient in {R0 MX}}] "$name $orient"
  expect macro_inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$name within the core"

  # R0 has its pins at the bottom edge, so a macro on the north edge is R0
  if {[$box yMax] == [$core yMax] || [$core yMax] - [$box yMax] < $dbu} {
    expect pin_edge_inward [expr {$orient eq "R0"}] "$name on the north edge is $orient"
  }
  if {[$box yMin] == [$core yMin]} {
    expect pin_edge_inward [expr {$orient eq "MX"}] "$name on the south edge is $orient"
  }

  check_halo $block $inst
}

# Spacing of every pair, and a blockage in the gap of neighbours on an edge
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    set x_gap [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]
    set y_gap [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]
    set pair "[$first getName] and [$second getName]"
    expect macro_overlap [expr {$x_gap > 0 || $y_gap > 0}] "$pair apart"
    if {$y_gap < 0 && $x_gap >= 0 && $x_gap < 200 * $dbu} {
      expect side_gap [expr {$x_gap >= 60 * $dbu - 1}] [format "%s %.1f um apart side by side" $pair [expr {$x_gap / double($dbu)}]]
      set left  [expr {min([$a xMax], [$b xMax])}]
      set right [expr {max([$a xMin], [$b xMin])}]
      set low   [expr {max([$a yMin], [$b yMin])}]
      set high  [expr {min([$a yMax], [$b yMax])}]
      set covered 0
      foreach blockage [$block getBlockages] {
        set keepout [$blockage getBBox]
        if {![$blockage isSoft] && [$keepout xMin] <= $left && [$keepout xMax] >= $right \
          && [$keepout yMin] <= $low && [$keepout yMax] >= $high} {
          set covered 1
        }
      }
      expect gap_blockage $covered "$pair gap has a hard placement blockage"
    }
    if {$x_gap < 0 && $y_gap >= 0 && $y_gap < 200 * $dbu} {
      expect facing_band [expr {$y_gap >= 120 * $dbu - 1}] [format "%s %.1f um apart face to face" $pair [expr {$y_gap / double($dbu)}]]
    }
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc macro_box {macros pattern} {
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  return ""
}

set open_edge   [macro_box $macros *u_oe0*]
set south_strip [macro_box $macros *u_gm1*]
set side_count(west)  0
set side_count(east)  0
set side_count(south) 0

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    expect pin_placed 0 "$name is not placed"
    continue
  }
  set box   [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } else {
    set side north
  }
  if {[string match pix_* $name]} {
    set wanted west
    set placed [expr {$side eq "west"}]
  } elseif {[string match edge_* $name] || [string match rec_* $name]} {
    set wanted "east above OE0"
    set placed [expr {$side eq "east" && $y > [$open_edge yMax]}]
  } else {
    set wanted "south east of GM1"
    set placed [expr {$side eq "south" && $x >= [$south_strip xMax] + 60 * $dbu}]
  }
  if {!$placed} {
    expect pin_side 0 "$name on the $side side, wanted $wanted"
  } else {
    incr side_count($side)
  }
  if {$layer ni $signal_layers} {
    expect pin_layer 0 "$name on $layer"
  }
}
expect pin_side [expr {$side_count(west) + $side_count(east) + $side_count(south) > 0}] \
  "west $side_count(west), east $side_count(east), south $side_count(south) pins on their sides"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set top_metal2 0
set supply_pin_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} {
          incr top_metal2
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend supply_pin_layers [[$box getTechLayer] getName]
        }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    expect signal_layers 0 "[$net getName] is routed before the check"
  }
}
set supply_pin_layers [lsort -unique $supply_pin_layers]
expect top_metal2 [expr {$top_metal2 == 0}] "$top_metal2 supply shapes on TopMetal2"
expect supply_pins [expr {$supply_pin_layers eq "TopMetal1"}] "supply pins on [join $supply_pin_layers {, }]"

set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
set tech [[ord::get_db] getTech]
set routing {}
for {set level $min_layer} {$level <= $max_layer} {incr level} {
  lappend routing [[$tech findRoutingLayer $level] getName]
}
expect routing_layers [expr {[llength $routing] > 0 && [lindex $routing end] eq "Metal5" \
  && [lindex $routing 0] in $signal_layers}] "signal routing on [join $routing {, }]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

check_chains $block

puts "$passed passed, [llength $failed] failed"
if {[llength $failed] > 0} {
  exit 1
}
