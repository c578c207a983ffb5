# ============================================================================
# eco_window.tcl: column window patched into the routed layout
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 6_final.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set log   [open $::env(REPORTS_DIR)/eco_window_cells.txt w]
puts $log [format "%-10s %-26s %s" action master instance]

proc ::log_cell {action inst {master ""}} {
  if {$master eq ""} {
    set master [[$inst getMaster] getName]
  }
  puts $::eco_log [format "%-10s %-26s %s" $action $master [$inst getName]]
}
set ::eco_log $log

# ----------------------------------------------------------------------------
# Layout before the patch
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

remove_fillers

set cells_file $::env(RESULTS_DIR)/eco_window_start_cells.txt
set handle [open $cells_file w]
foreach inst [$block getInsts] {
  set ::initial([$inst getName]) [inst_state $inst]
  puts $handle "[string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]"
}
close $handle
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set connected([$net getName]) [net_pins $net]
}

# ----------------------------------------------------------------------------
# Patch from the two syntheses
# ----------------------------------------------------------------------------

set patch_file $::env(RESULTS_DIR)/eco_window_patch.txt
set libs [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)]
puts [exec python3 [file join [file dirname [info script]] eco_patch.py] \
  $::env(ECO_OLD_NETLIST) $::env(ECO_NEW_NETLIST) $cells_file $patch_file {*}[lsort -unique $libs]]

# Masters of the layout for those of synthesis: every register is a scan
# flip-flop
proc layout_master {type} {
  if {[regexp {^sg13g2_dfrbpq_(\d+)$} $type -> drive]} {
    set type sg13g2_sdfrbpq_$drive
  }
  set master [[ord::get_db] findMaster $type]
  if {$master eq "NULL"} {
    utl::error FLW 970 "no master $type"
  }
  return $master
}

proc find_iterm {inst pin index} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm "$pin\[$index\]"]
  }
  if {$iterm eq "NULL"} {
    utl::error FLW 971 "no pin $pin ($index) on [$inst getName]"
  }
  return $iterm
}

# The database keeps the brackets of escaped names behind a backslash.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 972 "no instance $name"
  }
  return $inst
}

set ::tie_count 0
set ::net_count 0
set ::deferred {}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 973 "net $name exists"
  }
  return $net
}

# A net of the layout or of the patch. Ties are made for each pin, as the
# flow's tie repair leaves them.
proc reference_net {words} {
  set block [ord::get_db_block]
  switch [lindex $words 0] {
    net {
      return [$block findNet [lindex $words 1]]
    }
    pin {
      lassign $words - name pin index
      set iterm [find_iterm [find_inst $name] $pin $index]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [new_net "eco_window_q_[incr ::net_count]"]
        $iterm connect $net
      }
      return $net
    }
    port {
      lassign $words - name index width
      set port [expr {$width > 1 ? "$name\[$index\]" : $name}]
      set bterm [$block findBTerm $port]
      if {$bterm eq "NULL"} {
        utl::error FLW 974 "no port $port"
      }
      return [$bterm getNet]
    }
    const {
      set value [lindex $words 1]
      set master [layout_master [expr {$value eq "1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
      set tie [odb::dbInst_create $block $master "eco_window_tie_$::tie_count"]
      set net [new_net "eco_window_tie_net_$::tie_count"]
      [$tie findITerm [expr {$value eq "1" ? "L_HI" : "L_LO"}]] connect $net
      ::log_cell added $tie
      incr ::tie_count
      return $net
    }
  }
  utl::error FLW 975 "unknown reference $words"
}

# Nets that the patch disconnects, for the sweep of dead logic
set ::released {}

proc connect_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::released $old
    $iterm disconnect
  }
  $iterm connect $net
}

set new_leaves {}
set new_gates {}
set clock_of [dict create]
set patch [open $patch_file r]
while {[gets $patch line] >= 0} {
  if {[string match "#*" $line]} continue
  set words [split $line]
  switch [lindex $words 0] {
    leaf {
      lassign $words - name type
      set inst [odb::dbInst_create $block [layout_master $type] [db_name $name]]
      ::log_cell added $inst
      lappend new_leaves $inst
    }
    gate {
      lassign $words - name type pin net_name
      set inst [odb::dbInst_create $block [layout_master $type] $name]
      [$inst findITerm $pin] connect [new_net $net_name]
      ::log_cell added $inst
      lappend new_gates $inst
    }
    input {
      set iterm [[find_inst [lindex $words 1]] findITerm [lindex $words 2]]
      set ref [lrange $words 3 end]
      set net [reference_net $ref]
      $iterm connect $net
      if {[lindex $ref 0] in {pin port}} {
        lappend ::deferred [list $iterm $net]
      }
    }
    clock {
      lassign $words - name pin kind source
      dict set clock_of $name [list $pin $kind $source]
    }
    endpoint {
      lassign $words - name pin index
      set iterm [find_iterm [find_inst $name] $pin $index]
      set ref [lrange $words 4 end]
      # High-fanout nets of the layout are buffer trees: a new load takes the
      # tree net nearest to it once it is placed.
      set net [reference_net $ref]
      connect_pin $iterm $net
      if {[lindex $ref 0] in {pin port}} {
        lappend ::deferred [list $iterm $net]
      }
    }
    output {
      lassign $words - name index width
      set port [expr {$width > 1 ? "$name\[$index\]" : $name}]
      set driver [[[$block findBTerm $port] getNet] getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
        utl::error FLW 976 "output $port has no port buffer to take its new cone"
      }
      connect_pin [[$driver getInst] findITerm A] [reference_net [lrange $words 4 end]]
    }
    drives {
    }
    default {
      utl::error FLW 977 "unknown patch line: $line"
    }
  }
}
close $patch
utl::info FLW 978 "patch: [llength $new_leaves] registers and gates, [llength $new_gates] logic cells, $::tie_count ties"

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

# A cell of the old cones is removed once its output drives nothing, and so
# on back through its inputs. Registers, macros, clock cells and cells the
# flow keeps (dont_touch) stay.
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]} {
    return 0
  }
  set name [$master getName]
  if {[regexp {sg13g2_(s?df|dl[lh]|.*lgcp|antenna|fill|decap)} $name]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed_count 0
set work $::released
while {[llength $work] > 0} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[has_loads $net]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![is_logic $inst]} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  ::log_cell removed $inst
  odb::dbInst_destroy $inst
  incr removed_count
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
  foreach input $inputs {
    if {[lsearch -exact $work $input] < 0} {
      lappend work $input
    }
  }
}
utl::info FLW 979 "$removed_count cells of the old cones removed"

# ----------------------------------------------------------------------------
# First places of the new cells
# ----------------------------------------------------------------------------

# Each new cell goes to the mean of the nets it joins, a net counting at the
# mean of its other pins, so that clusters of new cells settle between the
# cells they talk to. Reset, scan and clock pins do not pull, nor do the
# buffer trees that the new loads are later spread over.
set new_cells [concat $new_leaves $new_gates]
foreach inst [$block getInsts] {
  if {[string match eco_window_tie_* [$inst getName]]} {
    lappend new_cells $inst
  }
}
set placed [dict create]
foreach inst $new_cells {
  dict set placed [$inst getName] 0
}

proc pin_xy {iterm} {
  set inst [$iterm getInst]
  if {[dict exists $::placed [$inst getName]]} {
    if {![dict get $::placed [$inst getName]]} {
      return {}
    }
    return [dict get $::position [$inst getName]]
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set ::placed $placed
set ::position [dict create]
set core [$block getCoreArea]
for {set pass 0} {$pass < 12} {incr pass} {
  foreach inst $new_cells {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[[$iterm getMTerm] getName] in {RESET_B SET_B SCE SCD CLK}} continue
      set nx 0.0
      set ny 0.0
      set pins 0
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        set xy [pin_xy $other]
        if {[llength $xy] == 0} continue
        set nx [expr {$nx + [lindex $xy 0]}]
        set ny [expr {$ny + [lindex $xy 1]}]
        incr pins
      }
      if {$pins > 0} {
        set sx [expr {$sx + $nx / $pins}]
        set sy [expr {$sy + $ny / $pins}]
        incr count
      }
    }
    if {$count > 0} {
      dict set ::position [$inst getName] [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
      dict set ::placed [$inst getName] 1
    }
  }
}
foreach inst $new_cells {
  if {![dict get $::placed [$inst getName]]} {
    utl::error FLW 980 "new cell [$inst getName] has no placed neighbour"
  }
  lassign [dict get $::position [$inst getName]] x y
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Only the cells given move; every other placed cell is locked for the call.
# Registers and clock and pin buffers keep free sites on their right, since
# they stay locked in the rounds and may only widen in place. In the first
# trial, new registers that drive long wires were widened against a start
# neighbour, reverted, and kept 1.5 ns of slew.
set ::padded {}

proc legalize {movable} {
  set free [dict create]
  foreach inst $movable {
    dict set free [$inst getName] 1
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(s?df|.*lgcp)} $master]} {
      set_placement_padding -instances [get_cells [$inst getName]] -right 2
      lappend ::padded $inst
    } elseif {[regexp {^sg13g2_buf_} $master]} {
      set_placement_padding -instances [get_cells [$inst getName]] -right 4
      lappend ::padded $inst
    }
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $free [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

global_connect
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
legalize $new_cells

# ----------------------------------------------------------------------------
# Loads on buffer trees
# ----------------------------------------------------------------------------

# Every net below the root net through buffers and delay cells carries the
# same signal. A new load takes the nearest start net with fewer than eight
# loads, and never an input port's own net while a net behind the port's
# buffer exists, since sign-off wants a buffer between every port and its
# logic.
set ::fanout_limit 8

proc tree_nets {root} {
  set nets [list $root]
  set index 0
  while {$index < [llength $nets]} {
    set net [lindex $nets $index]
    incr index
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf_\d+|dlygate\w+)$} [[$inst getMaster] getName]]} continue
      set output [$inst findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $nets
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc nearest_tree_net {root here} {
  set nets {}
  foreach net [tree_nets $root] {
    if {[llength [$net getBTerms]] > 0} continue
    if {$net ne $root && ![info exists ::connected([$net getName])]} continue
    lappend nets $net
  }
  if {[llength $nets] == 0} {
    return $root
  }
  set candidates {}
  foreach net $nets {
    set nearest 1e18
    foreach other [$net getITerms] {
      if {[$other getInst] eq "NULL"} continue
      set nearest [expr {min($nearest, [distance $here [centre [$other getInst]]])}]
    }
    lappend candidates [list $nearest $net]
  }
  set candidates [lsort -real -index 0 $candidates]
  foreach candidate $candidates {
    if {[load_count [lindex $candidate 1]] < $::fanout_limit} {
      return [lindex $candidate 1]
    }
  }
  utl::warn FLW 960 "no net of the tree of [$root getName] has room, the nearest takes the load"
  return [lindex $candidates 0 1]
}

# Reset pins of new registers get buffers of their own below; the other new
# loads are spread over their trees now that every new cell is legal.
set reset_roots [dict create]
foreach item $::deferred {
  lassign $item iterm root
  $iterm disconnect
}
foreach item $::deferred {
  lassign $item iterm root
  if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
    dict set reset_roots $iterm $root
    continue
  }
  $iterm connect [nearest_tree_net $root [centre [$iterm getInst]]]
}

# ----------------------------------------------------------------------------
# Clock branches of the new registers
# ----------------------------------------------------------------------------

# Registers are grouped by their legal places: a group of at most eight
# within a half perimeter of 120 um takes an existing leaf with room nearby,
# else a new leaf under a driver of its gate with fewer than eight leaves
# within 200 um, else a new part, a copy of the gate with the same enable and
# test inputs and its own driver and leaf, clocked from a trunk net with
# room (specification section 8.5).
set leaf_limit   8
set driver_limit 8
set span_limit   [expr {120 * $dbu}]
set reach_limit  [expr {200 * $dbu}]
set clock_nets_changed [dict create]
set ::clock_cell_count 0
set ::clock_cells {}

proc mangled {name} {
  return [string map {/ _ . _ \\ {} [ _ ] _} $name]
}

proc clock_cell {master name xy} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  lassign $xy x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
  ::log_cell added $inst
  lappend ::clock_cells $inst
  return $inst
}

proc clock_net {name} {
  set net [new_net $name]
  $net setSigType CLOCK
  return $net
}

# The clock port above a clock pin, through the tree's buffers and gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The trunk nets of a clock port are those that clock the start gates. A new
# gate or gate copy takes the nearest one below the fanout limit.
proc trunk_net_near {source here} {
  set best ""
  set best_distance 1e18
  set fallback ""
  set fallback_distance 1e18
  foreach inst [[ord::get_db_block] getInsts] {
    if {![info exists ::initial([$inst getName])]} continue
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [clock_port [$inst findITerm CLK]] ne $source} continue
    set gap [distance $here [centre $inst]]
    if {$gap < $fallback_distance} {
      set fallback $net
      set fallback_distance $gap
    }
    if {[load_count $net] < $::fanout_limit && $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    if {$fallback eq ""} {
      utl::error FLW 982 "no gate on $source"
    }
    utl::warn FLW 962 "no trunk net of $source has room, the nearest takes the gate"
    return $fallback
  }
  return $best
}

# Roots of a gate: the gate and its copies
proc gate_roots {gate} {
  set roots [list $gate]
  set prefix "[mangled [$gate getName]]_part"
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$prefix*" [$inst getName]]} {
      lappend roots $inst
    }
  }
  return $roots
}

proc root_output {root} {
  set output [$root findITerm GCLK]
  if {$output eq "NULL"} {
    set output [$root findITerm X]
  }
  return $output
}

# Drivers under a root, and leaves under a driver
proc loads_of {net pattern} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match $pattern [[[$iterm getInst] getMaster] getName]]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc register_count {leaf} {
  return [llength [loads_of [[$leaf findITerm X] getNet] sg13g2_sdf*]]
}

# Groups of at most max_size entries {item x y} within a half perimeter of
# max_span, by cuts across the longer side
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

proc middle {entries} {
  set sx 0
  set sy 0
  foreach entry $entries {
    incr sx [lindex $entry 1]
    incr sy [lindex $entry 2]
  }
  return [list [expr {$sx / [llength $entries]}] [expr {$sy / [llength $entries]}]]
}

proc by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}

# New gates
foreach gate [lsort -command by_name $new_leaves] {
  if {[$gate findITerm GCLK] eq "NULL"} continue
  lassign [dict get $clock_of [plain_name [$gate getName]]] pin kind source
  if {$kind ne "port"} {
    utl::error FLW 981 "gate [$gate getName] is clocked from a gate"
  }
  set here [centre $gate]
  set trunk_net [trunk_net_near $source $here]
  [$gate findITerm CLK] connect $trunk_net
  dict set clock_nets_changed [$trunk_net getName] 1
  lappend ::clock_cells $gate
  set name [mangled [$gate getName]]
  set root_net [clock_net ${name}_root0]
  [$gate findITerm GCLK] connect $root_net
  set driver [clock_cell sg13g2_buf_4 ${name}_driver0 $here]
  [$driver findITerm A] connect $root_net
  [$driver findITerm X] connect [clock_net ${name}_branch0]
}

proc new_leaf {driver xy} {
  set index $::clock_cell_count
  incr ::clock_cell_count
  set leaf [clock_cell sg13g2_buf_2 clkleaf_eco_$index $xy]
  [$leaf findITerm A] connect [[$driver findITerm X] getNet]
  [$leaf findITerm X] connect [clock_net clkleaf_eco_net_$index]
  return $leaf
}

# New registers by clock: a gate's name, or a port for the free roots
set registers_of [dict create]
foreach register [lsort -command by_name $new_leaves] {
  if {[$register findITerm GCLK] ne "NULL"} continue
  lassign [dict get $clock_of [plain_name [$register getName]]] pin kind source
  dict lappend registers_of [list $kind $source] $register
}

dict for {key registers} $registers_of {
  lassign $key kind source
  if {$kind eq "gate"} {
    set roots [gate_roots [find_inst $source]]
  } else {
    set roots {}
    foreach inst [$block getInsts] {
      if {[regexp "^${source}_free\\d+\$" [$inst getName]]} {
        lappend roots $inst
      }
    }
  }
  set pin [lindex [dict get $clock_of [plain_name [[lindex $registers 0] getName]]] 0]

  # Existing leaves with room within half the span limit
  set rest {}
  foreach register $registers {
    set here [centre $register]
    set leaf ""
    set leaf_distance [expr {$span_limit / 2}]
    foreach root $roots {
      foreach driver [loads_of [[root_output $root] getNet] sg13g2_buf_4] {
        foreach existing [loads_of [[$driver findITerm X] getNet] sg13g2_buf_2] {
          set gap [distance $here [centre $existing]]
          if {[register_count $existing] < $leaf_limit && $gap <= $leaf_distance} {
            set leaf $existing
            set leaf_distance $gap
          }
        }
      }
    }
    if {$leaf eq ""} {
      lappend rest [list $register {*}$here]
      continue
    }
    set leaf_net [[$leaf findITerm X] getNet]
    [$register findITerm $pin] connect $leaf_net
    dict set clock_nets_changed [$leaf_net getName] 1
  }
  if {[llength $rest] == 0} continue

  # New leaves for the others, by groups of legal places
  foreach group [bisect $rest $leaf_limit $span_limit] {
    set here [middle $group]
    set driver ""
    set driver_distance $reach_limit
    foreach root $roots {
      foreach candidate [loads_of [[root_output $root] getNet] sg13g2_buf_4] {
        set gap [distance $here [centre $candidate]]
        if {[llength [loads_of [[$candidate findITerm X] getNet] sg13g2_buf_2]] < $driver_limit \
              && $gap <= $driver_distance} {
          set driver $candidate
          set driver_distance $gap
        }
      }
    }
    if {$driver eq ""} {
      set gate [lindex $roots 0]
      set name "[mangled [$gate getName]]_part[llength $roots]"
      set copy [clock_cell [[$gate getMaster] getName] $name $here]
      foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {$iterm eq [root_output $gate]} continue
        [$copy findITerm [[$iterm getMTerm] getName]] connect $net
      }
      set clock_input [expr {[$copy findITerm CLK] ne "NULL" ? "CLK" : "A"}]
      if {$clock_input eq "CLK"} {
        set trunk_net [trunk_net_near [clock_port [$gate findITerm CLK]] $here]
        [$copy findITerm CLK] disconnect
        [$copy findITerm CLK] connect $trunk_net
      } else {
        set trunk_net [[$copy findITerm A] getNet]
      }
      dict set clock_nets_changed [$trunk_net getName] 1
      set root_net [clock_net ${name}_root]
      [root_output $copy] connect $root_net
      set driver [clock_cell sg13g2_buf_4 ${name}_driver $here]
      [$driver findITerm A] connect $root_net
      [$driver findITerm X] connect [clock_net ${name}_branch]
      lappend roots $copy
    }
    set leaf [new_leaf $driver $here]
    set leaf_net [[$leaf findITerm X] getNet]
    foreach entry $group {
      [[lindex $entry 0] findITerm $pin] connect $leaf_net
    }
    dict set clock_nets_changed [$leaf_net getName] 1
  }
}

# New drivers go to the middle of their leaves, and new gates and copies
# beside their drivers; leaves stay at the middle of their registers.
proc to_middle {inst output} {
  set entries {}
  foreach load [loads_of [[$inst findITerm $output] getNet] *] {
    lappend entries [list $load {*}[centre $load]]
  }
  if {[llength $entries] > 0} {
    lassign [middle $entries] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  }
}

foreach inst $::clock_cells {
  if {[string match *_driver* [$inst getName]]} {
    to_middle $inst X
  }
}
foreach inst $::clock_cells {
  if {[$inst findITerm GCLK] ne "NULL"} {
    to_middle $inst GCLK
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A new flip-flop shifts in just ahead of the nearest flip-flop of a chain of
# its clock, which takes the scan input it had. Each chain of a clock takes
# an equal share of the new flip-flops.
set report [open $::env(ECO_CHAINS_IN) r]
gets $report
set chains [dict create]
while {[gets $report line] >= 0} {
  lassign $line chain position clock cell name
  dict lappend chains $chain [string map {\\ {}} $name]
  set chain_clock($chain) $clock
}
close $report

set new_flops [dict create]
foreach register $new_leaves {
  if {[$register findITerm SCD] eq "NULL"} continue
  lassign [dict get $clock_of [plain_name [$register getName]]] pin kind source
  if {$kind eq "gate"} {
    set source [clock_port [[find_inst $source] findITerm CLK]]
  }
  dict lappend new_flops $source $register
}

# A new flop takes its scan input through a buffer of its own. In the first
# trial the hold repair stopped on a new flop's scan input hung on a start
# flop's output (RSZ-3009, no loads to buffer), and the buffer also gives the
# shift path the delay that its new leaf's later clock asks for.
set ::pin_buffers {}
set ::shift_count 0

proc shift_buffer {register net} {
  set name "eco_window_shift_buffer_$::shift_count"
  incr ::shift_count
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_1] $name]
  lassign [centre $register] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
  ::log_cell added $inst
  [$inst findITerm A] connect $net
  set output [new_net "${name}_net"]
  [$inst findITerm X] connect $output
  [$register findITerm SCD] connect $output
  lappend ::pin_buffers $inst
}

dict for {clock registers} $new_flops {
  set members {}
  foreach chain [dict keys $chains] {
    if {$chain_clock($chain) eq $clock} {
      lappend members $chain
    }
  }
  if {[llength $members] == 0} {
    utl::error FLW 983 "no chain on $clock"
  }
  set quota [expr {([llength $registers] + [llength $members] - 1) / [llength $members]}]
  foreach chain $members {
    set taken($chain) 0
  }
  foreach register [lsort -command by_name $registers] {
    set here [centre $register]
    set best ""
    foreach chain $members {
      if {$taken($chain) >= $quota} continue
      foreach name [dict get $chains $chain] {
        set inst [$block findInst [db_name $name]]
        if {$inst eq "NULL" || [lsearch -exact $new_leaves $inst] >= 0} continue
        set gap [distance $here [centre $inst]]
        if {$best eq "" || $gap < $best_distance} {
          set best $inst
          set best_chain $chain
          set best_distance $gap
        }
      }
    }
    set next_input [$best findITerm SCD]
    shift_buffer $register [$next_input getNet]
    $next_input disconnect
    $next_input connect [[$register findITerm Q] getNet]
    set order [dict get $chains $best_chain]
    set position [lsearch -exact $order [plain_name [$best getName]]]
    dict set chains $best_chain [linsert $order $position [plain_name [$register getName]]]
    incr taken($best_chain)
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-9s %-8s %-16s %s" chain position clock cell instance]
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach name [dict get $chains $chain] {
    set inst [find_inst $name]
    puts $report [format "%-6d %-9d %-8s %-16s %s" $chain $position $chain_clock($chain) [[$inst getMaster] getName] [$inst getName]]
    incr position
  }
  utl::info FLW 984 "chain $chain on $chain_clock($chain): $position flops"
}
close $report

# ----------------------------------------------------------------------------
# Reset and shift-enable buffers
# ----------------------------------------------------------------------------

# The new registers take their reset and shift enable through buffers of
# their own, one for each group of eight within 120 um, fed from the nearest
# net of the start trees with room. In run r27 their pins hung on the trees'
# nets directly, and the repair rebuilt the reset tree around them.
set enable_root [[$block findBTerm scan_en] getNet]
set ::buffer_count 0

proc pin_buffer {kind root pins} {
  set entries [lmap iterm $pins {list $iterm {*}[centre [$iterm getInst]]}]
  set here [middle $entries]
  set name "eco_window_${kind}_buffer_$::buffer_count"
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_2] $name]
  lassign $here x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
  ::log_cell added $inst
  incr ::buffer_count
  [$inst findITerm A] connect [nearest_tree_net $root $here]
  set net [new_net "${name}_net"]
  [$inst findITerm X] connect $net
  foreach iterm $pins {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  lappend ::pin_buffers $inst
}

set flop_entries {}
foreach register [lsort -command by_name $new_leaves] {
  if {[$register findITerm SCD] eq "NULL"} continue
  lappend flop_entries [list $register {*}[centre $register]]
}
foreach group [bisect $flop_entries $leaf_limit $span_limit] {
  set enable_pins {}
  set reset_pins [dict create]
  foreach entry $group {
    set register [lindex $entry 0]
    lappend enable_pins [$register findITerm SCE]
    foreach pin {RESET_B SET_B} {
      set iterm [$register findITerm $pin]
      if {$iterm ne "NULL" && [dict exists $reset_roots $iterm]} {
        dict lappend reset_pins [dict get $reset_roots $iterm] $iterm
        dict unset reset_roots $iterm
      }
    }
  }
  pin_buffer sce $enable_root $enable_pins
  dict for {root pins} $reset_pins {
    pin_buffer reset $root $pins
  }
}
dict for {iterm root} $reset_roots {
  utl::warn FLW 963 "reset pin of [[$iterm getInst] getName] has no buffer group, the nearest tree net takes it"
  $iterm connect [nearest_tree_net $root [centre [$iterm getInst]]]
}
utl::info FLW 964 "[llength $::pin_buffers] scan input, reset and shift-enable buffers"

# ----------------------------------------------------------------------------
# Legalization of the new clock cells and buffers
# ----------------------------------------------------------------------------

# Registers and logic keep the places that their groups were formed from,
# and the registers keep their free sites. The padding ends here, so that the
# repair may fill those sites with cells that can move.
legalize [concat $::clock_cells $::pin_buffers]
foreach inst $::padded {
  set_placement_padding -instances [get_cells [$inst getName]] -right 0
}

# ----------------------------------------------------------------------------
# Log of cells and clock nets
# ----------------------------------------------------------------------------

set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists ::initial($name)]} continue
  set state [inst_state $inst]
  if {[lindex $state 0] ne [lindex $::initial($name) 0]} {
    ::log_cell resized $inst
    incr resized
  } elseif {$state ne $::initial($name)} {
    ::log_cell moved $inst
    incr moved
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  set name [$net getName]
  if {![info exists connected($name)] || $connected($name) ne [net_pins $net]} {
    dict set clock_nets_changed $name 1
  }
}
foreach name [lsort [dict keys $clock_nets_changed]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  puts $log [format "%-10s %-26s %s" clock_net "[llength [$net getITerms]] pins" $name]
}
close $log
utl::info FLW 985 "$moved start cells moved, $resized resized, [dict size $clock_nets_changed] clock nets changed"
if {$moved > 0 || $resized > 0} {
  utl::error FLW 986 "the patch moved or resized start cells"
}

# Start nets, each marked when the patch changed its pins; the repair of
# every later round edits only the marked ones and the nets the ECO added.
set handle [open $::env(RESULTS_DIR)/eco_window_start_nets.txt w]
foreach name [lsort [array names connected]] {
  set net [$block findNet $name]
  set touched [expr {$net eq "NULL" || $connected($name) ne [net_pins $net]}]
  puts $handle "$touched [string map {\\ {}} $name]"
}
close $handle

# ----------------------------------------------------------------------------
# Repair on placement parasitics
# ----------------------------------------------------------------------------

# The new cones come from a synthesis that never saw the layout, and their
# cells start at the smallest drive, so slew and setup are repaired here,
# with every start cell in place, before the first route.
set ::start [dict create]
set handle [open $cells_file]
while {[gets $handle line] >= 0} {
  dict set ::start [lindex $line 0] 1
}
close $handle
foreach inst [$block getInsts] {
  set ::before([$inst getName]) [inst_state $inst]
}

set ::clock_tree_built 1
source $::env(CHANNEL_SDC)
set_propagated_clock [all_clocks]
set_max_transition 1.0 [current_design]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

source [file join [file dirname [info script]] frozen_repair.tcl]
report_new_clock_nets "patch, placement parasitics" $::env(RESULTS_DIR)/eco_window_start_nets.txt
frozen_repair $::env(REPORTS_DIR)/eco_window_repair.txt $::env(RESULTS_DIR)/eco_window_start_nets.txt
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 3
report_tns -digits 3
unset_case_analysis [get_ports scan_en]
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_new_clock_nets "patch repaired, placement parasitics" $::env(RESULTS_DIR)/eco_window_start_nets.txt

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

# A net is routed again when its pins changed, or when a cell on it moved or
# changed master.
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![info exists connected($name)] || $connected($name) ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {![info exists ::initial($inst_name)] || $::initial($inst_name) ne [inst_state [$iterm getInst]]} {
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
utl::info FLW 987 "[llength $changed] nets to route"

# The global router routes only the nets without wires, and the detailed
# router keeps the stored wires of the others. Inside an incremental global
# route, the end of the route crashed on the cells and nets that the sweep
# destroys (signal 11 in GlobalRouter::updateDirtyRoutes).
source $::env(FASTROUTE_TCL)
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/eco_window_congestion.rpt

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
lappend route_args -verbose 1 -output_drc $::env(REPORTS_DIR)/eco_window_drc.rpt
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

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
