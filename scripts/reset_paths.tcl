# ============================================================================
# reset_paths.tcl: paths through the reset pins, by domain and port
# ============================================================================
#
# openroad -no_splash -exit scripts/reset_paths.tcl, with PATHS_DB (final
# database), PATHS_SPEF (an extraction of it, or none for a placed database,
# whose slacks then leave out the wires), PATHS_CORNER (slow or fast) and
# PATHS_SDC set. PATHS_PLANT=1 moves the reset pin of the register behind
# edge_valid from its tie cell to the clk reset net, in memory, as a bad
# input that the check must fail. The clear arcs of the reset pins are timed, which the
# constraints leave to the timer's default (off); PATHS_DEFAULT=1 keeps that
# default. Prints one line for each class of path: launch clock, capture
# clock, register or port. Fails when a path through a reset pin reaches a
# port or a register of the other clock, since sign-off leaves such a path
# untimed.

set platform /opt/orfs/flow/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# ----------------------------------------------------------------------------
# Corner, design and constraints
# ----------------------------------------------------------------------------

array set cell_suffix {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_suffix {slow slow_1p08V_125C fast fast_1p32V_m55C}
set corner $::env(PATHS_CORNER)
set spef $::env(PATHS_SPEF)
if {![info exists cell_suffix($corner)] || ($spef ne "none" && ![file exists $spef])} {
  puts "FAIL corner $corner or extraction $::env(PATHS_SPEF) not found"
  exit 1
}

define_corners $corner
read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_suffix($corner).lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty -corner $corner $sram_lib/${sram}_$sram_suffix($corner).lib
}
read_db $::env(PATHS_DB)
if {$spef ne "none"} {
  read_spef -corner $corner $spef
}

# Planted fault
if {[info exists ::env(PATHS_PLANT)] && $::env(PATHS_PLANT)} {
  set block [ord::get_db_block]
  set planted ""
  set reset_net ""
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst findITerm RESET_B] eq "NULL"} continue
    if {[string match u_edge_buffer.head_valid* $name]} {
      set planted $inst
    }
    if {[string match u_control.command_seen* $name]} {
      set reset_net [[$inst findITerm RESET_B] getNet]
    }
  }
  if {$planted eq "" || $reset_net eq ""} {
    puts "FAIL the register to plant or the clk reset net not found"
    exit 1
  }
  [$planted findITerm RESET_B] disconnect
  [$planted findITerm RESET_B] connect $reset_net
  puts "planted: [$planted getName]/RESET_B on [$reset_net getName]"
}

set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
set ::sta_preset_clear_arcs_enabled 1
if {[info exists ::env(PATHS_DEFAULT)] && $::env(PATHS_DEFAULT)} {
  set ::sta_preset_clear_arcs_enabled 0
}
puts "$::env(PATHS_SDC) at $corner, clear arcs timed: $::sta_preset_clear_arcs_enabled"

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------

# A register without a reset has its pin on a tie cell.
set reset_pins {}
foreach pin [get_pins -hierarchical */RESET_B] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set tied 0
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    if {[string match *tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
      set tied 1
    }
  }
  if {!$tied} {
    lappend reset_pins $pin
  }
}
puts "reset pins on a reset net: [llength $reset_pins]"
if {[llength $reset_pins] == 0} {
  puts "FAIL no reset pin on a reset net"
  exit 1
}

# ----------------------------------------------------------------------------
# Paths by class
# ----------------------------------------------------------------------------

set crossing_classes {}
set empty_passes {}
foreach delay {max min} {
  array unset count
  array unset negative
  array unset worst
  set paths [find_timing_paths -path_delay $delay -through $reset_pins -corner $corner \
               -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set launch  [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    set end     [get_full_name [get_property $path endpoint]]
    set kind    [expr {[get_ports -quiet $end] ne "" ? "port" : "register"}]
    set key     [format "%s to %s %s" [expr {$launch eq "" ? "none" : [get_name $launch]}] \
                   [expr {$capture eq "" ? "none" : [get_name $capture]}] $kind]
    set slack   [get_property $path slack]
    incr count($key)
    if {$slack < 0} {
      incr negative($key)
    }
    if {![info exists worst($key)] || $slack < [lindex $worst($key) 0]} {
      set worst($key) [list $slack [get_full_name [get_property $path startpoint]] $end]
    }
  }
  puts [format "%s: %d endpoints behind a reset pin" [expr {$delay eq "max" ? "setup" : "hold"}] [llength $paths]]
  if {[llength $paths] == 0} {
    lappend empty_passes $delay
  }
  foreach key [lsort [array names count]] {
    lassign $worst($key) slack start end
    lassign $key launch_name to_word capture_name kind
    if {$kind eq "port" || $launch_name ne $capture_name} {
      lappend crossing_classes "$delay $key"
    }
    puts [format "  %-28s %5d endpoints, %3d negative, worst %+.3f ns from %s to %s" $key $count($key) \
      [expr {[info exists negative($key)] ? $negative($key) : 0}] $slack $start $end]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# The reset pins always have recovery and removal checks, so an empty search
# means that the design or its constraints were not read as intended.
if {[llength $empty_passes] > 0} {
  puts "FAIL no path through a reset pin found ($empty_passes)"
  exit 1
}
if {[llength $crossing_classes] > 0} {
  puts "FAIL [llength $crossing_classes] classes through a reset pin reach a port or the other clock:"
  foreach class $crossing_classes {
    puts "  $class"
  }
  exit 1
}
puts "PASS every path through a reset pin stays inside its own clock"
