# ============================================================================
# views.tcl: one step of the hand-off views
# ============================================================================

set step  $::env(VIEW_STEP)
set views $::env(VIEWS_DIR)

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
array set suffix {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C   typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign $suffix($corner) cell_suffix sram_suffix

if {$step ne "parasitics"} {
  read_liberty $platform/lib/sg13g2_stdcell_$cell_suffix.lib
  foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_liberty $srams/${sram}_$sram_suffix.lib
  }
}
read_db $::env(FINAL_DB)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit's extraction rules are nominal only. The slow view gets 12% more
# capacitance and the fast one 12% less, the spread of the kit's other rule
# sets, as in the sign-off extraction.
proc scale_spef {nominal scaled factor} {
  set in  [open $nominal r]
  set out [open $scaled w]
  set in_caps 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*D_NET (\S+) (\S+)$} $line -> net total]} {
      set line "*D_NET $net [format %g [expr {$total * $factor}]]"
    } elseif {[string index $line 0] eq "*"} {
      set in_caps [expr {$line eq "*CAP"}]
    } elseif {$in_caps && [regexp {^(.*) (\S+)$} $line -> head value]} {
      set line "$head [format %g [expr {$value * $factor}]]"
    }
    puts $out $line
  }
  close $in
  close $out
}

if {$step eq "parasitics"} {
  # The database holds a tenth of the cut resistances of the kit's LEF. The
  # kit's values are set back, as sign-off does before it extracts.
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $views/ewc_typ.spef

  scale_spef $views/ewc_typ.spef $views/ewc_slow.spef 1.12
  scale_spef $views/ewc_typ.spef $views/ewc_fast.spef 0.88
  exit
}

read_spef $views/ewc_$corner.spef

# ----------------------------------------------------------------------------
# Standalone constraints
# ----------------------------------------------------------------------------

# The project SDC reads the clock arrival of this layout through the sign-off
# helper. The timer writes the result, with each port budget referred to the
# clock pin of the register nearest the mean arrival at this corner, and the
# reasons for the exceptions are put back as comments. That register differs
# between corners, so each corner has its own file.
array set reasons {
  set_input_delay   {Port budgets, from the clock arrival at the register given by -reference_pin,
                     which is the register nearest the mean arrival of its clock}
  set_max_delay     {Asynchronous reset to the first stage of its synchronizer, at most one clk period}
  set_false_path    {No clock edge to hold against on an asynchronous reset input}
}
set modes(func)  {Functional mode, with the reset synchronizers in use and scan off}
set modes(shift) {Scan shift, with every scan flop shifting and the resets straight from the pins}

if {$step eq "constraints"} {
  set mode $::env(VIEW_MODE)
  set reasons(set_case_analysis) $modes($mode)
  set ::clock_tree_built 1
  source constraints/ewc_$mode.sdc

  set name    ewc_${mode}_$corner.sdc
  set written $views/$name.written
  write_sdc -no_timestamp -digits 6 $written

  set in  [open $written r]
  set out [open $views/$name w]
  set rule "# [string repeat = 76]"
  puts $out "$rule\n# $name: standalone $mode mode constraints of ewc at $corner\n$rule\n"
  puts $out "# Written by flow/views.tcl from constraints/ewc_$mode.sdc, the final"
  puts $out "# database and its $corner extraction. Times are in ns and capacitances in pF.\n"
  set header 1
  while {[gets $in line] >= 0} {
    if {$header} {
      set header [expr {![string match "current_design *" $line]}]
      if {$header} continue
    }
    set command [lindex [split $line] 0]
    if {[info exists reasons($command)]} {
      foreach text [split $reasons($command) \n] { puts $out "# [string trim $text]" }
      unset reasons($command)
    }
    puts $out $line
  }
  close $in
  close $out
  file delete $written
  exit
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# The clock ports are read without their driving cell, because
# write_timing_model counts that cell's delay into every arc of the clock.
set in [open $views/ewc_func_$corner.sdc r]
set constraints [read $in]
close $in
regsub -all -line {^set_driving_cell .*\[get_ports \{(clk|axi_clk)\}\]$} $constraints {} constraints
set model_sdc $views/ewc_func_model_$corner.sdc
set out [open $model_sdc w]
puts -nonewline $out $constraints
close $out
read_sdc $model_sdc
file delete $model_sdc

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name ewc_$corner $views/ewc_$corner.lib

# ----------------------------------------------------------------------------
# Netlist and abstract
# ----------------------------------------------------------------------------

# The netlist keeps the antenna diodes, which the flow's own netlist leaves
# out, so that every instance of the parasitics is found in it.
if {$corner eq "slow"} {
  set fillers {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "CORE_SPACER"} { lappend fillers [$master getName] }
    }
  }
  write_verilog -remove_cells $fillers $views/ewc.v
}

# The tool's obstructions end at the last shape, which leaves a strip along
# the north edge open to the chip's router. They are written again over the
# whole outline on Metal1 to Metal5, and on TopMetal1 around the supply straps,
# so that TopVia2 can land on the straps.
proc micron {dbu} { format %.3f [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ewc.lef

  set die    [[ord::get_db_block] getDieArea]
  set width  [micron [$die xMax]]
  set height [micron [$die yMax]]
  set obstructions ""
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    append obstructions "    LAYER $layer ;\n      RECT  0 0 $width $height ;\n"
  }

  set straps {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
          lappend straps [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
        }
      }
    }
  }
  # Straps that share a column, such as the short ones over the SRAMs, are
  # taken together, so that the gaps between them are obstructed and no strap is.
  set columns {}
  foreach strap $straps {
    lassign $strap x1 y1 x2 y2
    dict lappend columns [list $x1 $x2] [list $y1 $y2]
  }
  append obstructions "    LAYER TopMetal1 ;\n"
  set left 0
  foreach column [lsort -real -index 0 [dict keys $columns]] {
    lassign $column x1 x2
    if {$x1 > $left} { append obstructions "      RECT  $left 0 $x1 $height ;\n" }
    set bottom 0
    foreach span [lsort -real -index 0 [dict get $columns $column]] {
      lassign $span y1 y2
      if {$y1 > $bottom} { append obstructions "      RECT  $x1 $bottom $x2 $y1 ;\n" }
      set bottom [expr {max($bottom, $y2)}]
    }
    if {$bottom < $height} { append obstructions "      RECT  $x1 $bottom $x2 $height ;\n" }
    set left [expr {max($left, $x2)}]
  }
  if {$left < $width} { append obstructions "      RECT  $left 0 $width $height ;\n" }

  set in [open $views/ewc.lef r]
  set abstract [read $in]
  close $in
  if {![regsub {\n  OBS\n.*?\n  END\n} $abstract "\n  OBS\n$obstructions  END\n" abstract]} {
    error "no obstructions in the abstract"
  }
  set out [open $views/ewc.lef w]
  puts -nonewline $out $abstract
  close $out
}
