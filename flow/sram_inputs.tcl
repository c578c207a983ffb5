# ============================================================================
# sram_inputs.tcl: local drivers for SRAM input pins
# ============================================================================

# The SRAM views limit input slew to 0.595 ns at the slow corner, and nets
# that reach a macro from afar broke it after routing (run r07: four write
# data pins at 0.709 ns, run r08: two enables at 0.606 ns). Every input net
# whose driver lies further than ::sram_pin_reach from a macro's pins gets a
# buffer of its own just outside that macro's halo, at its pin edge.
set ::sram_pin_reach 40.0
set ::sram_pin_cell  sg13g2_buf_4
set ::sram_pin_clear 14.0

# The buffers are named PREFIX_N and their nets PREFIX_net_N; a later stage
# passes a prefix of its own, since the tree stage's names stay in the design.
# With SLEW_LIMIT (ns), a pin is chosen by its worst slew in the loaded
# corners instead of its driver's distance: the final ECO stage judges the
# pins on their extraction.
#
# The timer's pin names keep their brackets unescaped. Until run r13 the
# lookup escaped them, found none of the bus pins (STA-0363), and
# insert_buffer then did nothing with a warning only (RSZ-3015): of 350
# buffers counted at the tree, 16 were made. Each insertion is now checked on
# the database, and one that did not take stops the stage.
proc ::buffer_sram_inputs {{prefix sram_input} {slew_limit {}}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set added 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box    [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set groups [dict create]

    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin_name [[$iterm getMTerm] getName]
      if {$pin_name in {A_CLK B_CLK}} continue
      set net [$iterm getNet]
      set driver [::net_driver $net]
      if {$driver eq "NULL"} continue
      if {[string match *tie* [[[$driver getInst] getMaster] getName]]} continue
      set xy [::iterm_xy $iterm]
      set pin [get_pins "[$inst getName]/$pin_name"]
      if {[llength $pin] != 1} {
        error "SRAM inputs: no timer pin for [$inst getName]/$pin_name"
      }
      if {$slew_limit eq ""} {
        if {[::manhattan [::iterm_xy $driver] $xy] <= $::sram_pin_reach} continue
      } else {
        if {[get_property $pin slew_max] <= $slew_limit} continue
      }
      dict lappend groups [$net getName] [list $pin $xy $iterm]
    }

    dict for {net_name entries} $groups {
      set sx 0.0
      set sy 0.0
      set pins {}
      foreach entry $entries {
        lappend pins [lindex $entry 0]
        set sx [expr {$sx + [lindex $entry 1 0]}]
        set sy [expr {$sy + [lindex $entry 1 1]}]
      }
      set x [expr {$sx / [llength $entries]}]
      set y [expr {$sy / [llength $entries]}]
      if {$y < $middle} {
        set y [expr {[$box yMin] / double($dbu) - $::sram_pin_clear}]
      } else {
        set y [expr {[$box yMax] / double($dbu) + $::sram_pin_clear}]
      }
      insert_buffer -net $net_name -load_pins $pins -buffer_cell $::sram_pin_cell \
        -location [list $x $y] -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
      set iterm [lindex $entries 0 2]
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] eq $net_name} {
        error "SRAM inputs: no buffer was inserted ahead of [llength $pins] pins of net $net_name"
      }
      incr added
    }
  }
  utl::info FLW 945 "$added buffers ahead of SRAM input pins"
  return $added
}

