# ============================================================================
# scan_stitch.tcl: scan chains stitched by location
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Seven clk chains, and one for axi_clk, so that no chain crosses a domain
set clk_chains 7
set axi_chain  7

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -rise_clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} continue
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

set clk_flops [scan_flops clk]
set axi_flops [scan_flops axi_clk]

set falling [llength [all_registers -fall_clock [all_clocks] -cells]]
if {$falling > 0} {
  utl::error FLW 920 "$falling registers on a falling clock edge, which a rising-edge chain cannot hold"
}

set scan_total 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
    incr scan_total
  }
}
if {$scan_total != [llength $clk_flops] + [llength $axi_flops]} {
  utl::error FLW 921 "$scan_total scan flops, of which [llength $clk_flops] on clk and [llength $axi_flops] on axi_clk"
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through horizontal bands, upward or downward
proc serpentine {flops direction band} {
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    set row [expr {$y / $band}]
    if {$direction eq "down"} {
      set row [expr {-$row}]
    }
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# A chain runs up the west half of its strip and back down the east half, so
# that both of its ends lie on the south side with the scan pins.
proc chain_order {flops band} {
  set by_x {}
  foreach inst $flops {
    lappend by_x [list [lindex [center $inst] 0] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set half [expr {[llength $by_x] / 2}]
  set west {}
  set east {}
  foreach item [lrange $by_x 0 [expr {$half - 1}]] {
    lappend west [lindex $item 1]
  }
  foreach item [lrange $by_x $half end] {
    lappend east [lindex $item 1]
  }
  return [concat [serpentine $west up $band] [serpentine $east down $band]]
}

# The clk flops are cut into strips of equal count from west to east.
set band [expr {round(20.0 * $dbu)}]
set by_x {}
foreach inst $clk_flops {
  lappend by_x [list [lindex [center $inst] 0] $inst]
}
set by_x [lsort -integer -index 0 $by_x]
set count [llength $by_x]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $count / $clk_chains}]
  set last  [expr {($chain + 1) * $count / $clk_chains - 1}]
  set strip {}
  foreach item [lrange $by_x $first $last] {
    lappend strip [lindex $item 1]
  }
  set order($chain) [chain_order $strip $band]
}
set order($axi_chain) [chain_order $axi_flops $band]

# ----------------------------------------------------------------------------
# Reset synchronizers
# ----------------------------------------------------------------------------

# The first stage of a synchronizer must feed nothing but its second stage, so
# it is moved to shift straight into the second stage and never ends a chain.
proc find_flop {block pattern} {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
      return $inst
    }
  }
  utl::error FLW 922 "no scan flop matches $pattern"
}

foreach sync {u_reset_sync u_axi_reset_sync} {
  set stage1 [find_flop $block "$sync.stage1_n*"]
  set stage2 [find_flop $block "$sync.stage2_n*"]
  foreach chain [array names order] {
    set position [lsearch -exact $order($chain) $stage1]
    if {$position >= 0} {
      set order($chain) [lreplace $order($chain) $position $position]
    }
  }
  foreach chain [array names order] {
    set position [lsearch -exact $order($chain) $stage2]
    if {$position >= 0} {
      set order($chain) [linsert $order($chain) $position $stage1]
    }
  }
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------

# A chain ends on a flop without a reset. The clear of a flop with one is
# untimed, and at the end of a chain it would reach scan_out.
proc reset_tied {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

foreach chain [array names order] {
  set flops $order($chain)
  set position [expr {[llength $flops] - 1}]
  while {$position >= 0} {
    set inst [lindex $flops $position]
    if {[reset_tied $inst] && ![string match *_reset_sync.* [$inst getName]]} {
      break
    }
    incr position -1
  }
  if {$position < 0} {
    utl::error FLW 925 "chain $chain has no flop without a reset to end on"
  }
  set order($chain) [concat [lreplace $flops $position $position] [list [lindex $flops $position]]]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 923 "no port $name"
  }
  return [$bterm getNet]
}

# Shift enable taken behind the port buffer of scan_en
set enable_net [port_net $block scan_en]
set enable_loads [$enable_net getITerms]
if {[llength $enable_loads] == 1 && [[lindex $enable_loads 0] getInst] ne "NULL"} {
  set port_buffer [[lindex $enable_loads 0] getInst]
  if {[$port_buffer findITerm X] ne "NULL"} {
    set enable_net [[$port_buffer findITerm X] getNet]
  }
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]

for {set chain 0} {$chain <= $axi_chain} {incr chain} {
  set flops $order($chain)

  # Input port buffer beside the pin
  set in_net [port_net $block "scan_in\[$chain\]"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm X] connect $buffered
  set pin_box [lindex [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBoxes] 0]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 2 * $dbu}]
  $buffer setPlacementStatus PLACED

  set previous $buffered
  foreach inst $flops {
    [$inst findITerm SCE] connect $enable_net
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # The RTL ties scan_out low through a buffer, whose input now takes the
  # last flop of the chain. Timing-driven placement may have removed that
  # buffer, leaving the tie cell on the port, and a new buffer then drives it.
  set out_net [port_net $block "scan_out\[$chain\]"]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
    set tie_net [[[$driver getInst] findITerm A] getNet]
    [[$driver getInst] findITerm A] disconnect
    [[$driver getInst] findITerm A] connect $previous
  } else {
    if {$driver ne "NULL"} {
      set tie [$driver getInst]
      $driver disconnect
      if {[string match *tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    set tie_net NULL
    set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm X] connect $out_net
    set pin_box [lindex [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBoxes] 0]
    $out_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 2 * $dbu}]
    $out_buffer setPlacementStatus PLACED
  }
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

# One line a flop in shift order, from scan_in to scan_out
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-9s %-8s %-16s %s" chain position clock cell instance]
for {set chain 0} {$chain <= $axi_chain} {incr chain} {
  set clock [expr {$chain == $axi_chain ? "axi_clk" : "clk"}]
  set position 0
  foreach inst $order($chain) {
    puts $report [format "%-6d %-9d %-8s %-16s %s" $chain $position $clock [[$inst getMaster] getName] [$inst getName]]
    incr position
  }
  utl::info FLW 924 "chain $chain on $clock: $position flops, scan_in\[$chain\] to scan_out\[$chain\]"
}
close $report

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# The port buffers and the scan input buffers come after the grid's
# global_connect, so their supply pins are joined here.
global_connect
