# ============================================================================
# check_floorplan_planted.tcl: floorplan items against planted faults
# ============================================================================
#
# openroad -no_splash -threads 2 -exit scripts/check_floorplan_planted.tcl,
# with CHECK_DB set to a placed database. The database is changed in memory
# only and never written back.

set check_items_only 1
source [file join [file dirname [file normalize [info script]]] .. flow check_floorplan.tcl]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set start [clock milliseconds]
set wrong 0

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  if {[string match *u_oe0* [$inst getName]]} {
    set oe0 [$inst getBBox]
  }
}

# Runs the keep-out and chain items, and compares the names of those that
# failed with the expected ones. Returns the flop names of each chain.
proc run_items {stage expected} {
  upvar #0 block block macros macros failed failed wrong wrong
  set failed {}
  puts "FLOORPLANCHECK $stage"
  foreach inst $macros {
    check_halo $block $inst
  }
  set orders [check_chains $block]
  set reported [lsort -unique $failed]
  if {$reported ne [lsort $expected]} {
    puts "FLOORPLANCHECK $stage: failed {$reported}, expected {$expected}"
    set wrong 1
  } elseif {[llength $reported] == 0} {
    puts "FLOORPLANCHECK $stage: PASS, as expected"
  } else {
    puts "FLOORPLANCHECK $stage: FAIL [join $reported {, }], as expected"
  }
  return $orders
}

# Connects a pin to a net, or leaves it open for NULL, and keeps the old net
proc reconnect {iterm net} {
  upvar #0 undo undo
  lappend undo [list $iterm [$iterm getNet]]
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
}

proc restore {} {
  upvar #0 undo undo
  foreach step [lreverse $undo] {
    lassign $step iterm net
    $iterm disconnect
    if {$net ne "NULL"} {
      $iterm connect $net
    }
  }
  set undo {}
}

# Takes a flop out of its chain, so that the next flop shifts from the net
# before it, and leaves its scan input open
proc bypass {order position} {
  upvar #0 block block
  set flop [$block findInst [lindex $order $position]]
  set next [$block findInst [lindex $order [expr {$position + 1}]]]
  reconnect [$next findITerm SCD] [[$flop findITerm SCD] getNet]
  reconnect [$flop findITerm SCD] NULL
  return $flop
}

set undo {}

# ----------------------------------------------------------------------------
# Database as read
# ----------------------------------------------------------------------------

set orders [run_items read {}]
set middle {}
foreach order $orders {
  lappend middle [expr {[llength $order] / 2}]
}

# ----------------------------------------------------------------------------
# Shrunk keep-out
# ----------------------------------------------------------------------------

# OE0's halo goes down to 7 um, between the old 5 um limit and the halo of
# 10 um, on every side that does not reach the core edge.
set found {}
foreach blockage [$block getBlockages] {
  set keepout [$blockage getBBox]
  if {![$blockage isSoft] && [$keepout xMin] <= [$oe0 xMin] && [$keepout yMin] <= [$oe0 yMin]
      && [$keepout xMax] >= [$oe0 xMax] && [$keepout yMax] >= [$oe0 yMax]} {
    lappend found $blockage
  }
}
if {[llength $found] != 1} {
  puts "FLOORPLANCHECK [llength $found] hard keep-outs around OE0, expected one"
  exit 1
}
set halo    [lindex $found 0]
set keepout [$halo getBBox]
set normal  [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]
set reach   [expr {7 * $dbu}]
odb::dbBlockage_destroy $halo
set halo [odb::dbBlockage_create $block \
  [expr {max([$core xMin], [$oe0 xMin] - $reach)}] [expr {max([$core yMin], [$oe0 yMin] - $reach)}] \
  [expr {min([$core xMax], [$oe0 xMax] + $reach)}] [expr {min([$core yMax], [$oe0 yMax] + $reach)}]]
puts "FLOORPLANCHECK planted a 7 um keep-out around OE0"
run_items halo {macro_halo}
odb::dbBlockage_destroy $halo
odb::dbBlockage_create $block {*}$normal

# ----------------------------------------------------------------------------
# Broken chain
# ----------------------------------------------------------------------------

set flop [$block findInst [lindex $orders 3 [lindex $middle 3]]]
reconnect [$flop findITerm SCD] NULL
puts "FLOORPLANCHECK planted an open [$flop getName]/SCD, position [lindex $middle 3] of chain 3"
run_items break {scan_chain scan_chain_count scan_coverage}
restore

# ----------------------------------------------------------------------------
# Flop of the other clock
# ----------------------------------------------------------------------------

# An axi_clk flop leaves chain 7 and goes in after the middle flop of chain 0.
set flop      [bypass [lindex $orders 7] [lindex $middle 7]]
set successor [$block findInst [lindex $orders 0 [expr {[lindex $middle 0] + 1}]]]
reconnect [$flop findITerm SCD] [[$successor findITerm SCD] getNet]
reconnect [$successor findITerm SCD] [[$flop findITerm Q] getNet]
puts "FLOORPLANCHECK planted [$flop getName] of chain 7 after position [lindex $middle 0] of chain 0"
run_items clock {chain_clock}
restore

# ----------------------------------------------------------------------------
# Flop off the chains
# ----------------------------------------------------------------------------

set flop [bypass [lindex $orders 5] [lindex $middle 5]]
puts "FLOORPLANCHECK planted [$flop getName] off chain 5, its SCD open"
run_items off {scan_coverage}
restore

puts [format "FLOORPLANCHECK %s in %.1f s" [expr {$wrong ? "FAIL" : "PASS"}] \
  [expr {([clock milliseconds] - $start) / 1000.0}]]
if {$wrong} {
  exit 1
}
