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
proc ::buffer_sram_inputs {{prefix sram_input}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set added 0
  set failed 0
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
      if {[::manhattan [::iterm_xy $driver] $xy] <= $::sram_pin_reach} continue
      set pin [get_pins "[$inst getName]/[string map {\[ \\\[ \] \\\]} $pin_name]"]
      dict lappend groups [$net getName] [list $pin $xy]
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
      if {[catch {insert_buffer -net $net_name -load_pins $pins -buffer_cell $::sram_pin_cell \
                    -location [list $x $y] -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added} message]} {
        utl::warn FLW 946 "no buffer ahead of [llength $pins] pins of net $net_name: $message"
        incr failed
        continue
      }
      incr added
    }
  }
  utl::info FLW 945 "$added buffers ahead of SRAM input pins, $failed nets left unbuffered"
  return $added
}
