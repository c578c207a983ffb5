# ============================================================================
# scan_trace.tcl: scan chain tracer through buffer trees
# ============================================================================

# Cells with one signal input and one signal output. In the kit these are the
# buf, inv and dlygate cells, which hold fixing may stack to any depth on a
# scan path.
proc scan_repeater {master} {
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    set signal [$mterm getSigType]
    if {$signal ne "SIGNAL" && $signal ne "CLOCK"} continue
    switch [$mterm getIoType] {
      INPUT  { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc pin_name {iterm} {
  set inst [$iterm getInst]
  return "[$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName])"
}

# Driver and loads of a net, on one line
proc net_line {net} {
  set drivers {}
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers "port [$bterm getName]"
    } else {
      lappend loads "port [$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [pin_name $iterm]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [pin_name $iterm]
    }
  }
  if {[llength $drivers] == 0} {
    set drivers none
  }
  set count [llength $loads]
  if {$count == 0} {
    set loads none
  } elseif {$count > 12} {
    set loads [concat [lrange $loads 0 11] "and [expr {$count - 12}] more"]
  }
  return "net [$net getName]: driver [join $drivers {, }], loads [join $loads {, }]"
}

# ----------------------------------------------------------------------------
# Scan sinks of a net
# ----------------------------------------------------------------------------

# Returns the SCD pins and scan ports reached from a net through repeaters,
# each as {kind object inverted}. Nets that reach neither go to the list
# named by ends_name.
proc scan_sinks {net inverted {ends_name ""}} {
  if {$ends_name ne ""} {
    upvar 1 $ends_name ends
  }
  set ends {}
  set found {}
  set visited([$net getId]) 1
  set pending [list [list $net $inverted]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending end] net inverted
    set pending [lrange $pending 0 end-1]
    set onward 0

    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inverted]
        incr onward
      }
    }

    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst $inverted]
        incr onward
        continue
      }
      if {![scan_repeater $master]} continue
      set flip [expr {$inverted ^ [string match sg13g2_inv* [$master getName]]}]
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set next [$output getNet]
        if {[info exists visited([$next getId])]} continue
        set visited([$next getId]) 1
        lappend pending [list $next $flip]
        incr onward
      }
    }

    if {$onward == 0} {
      lappend ends $net
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# One chain
# ----------------------------------------------------------------------------

# Follows a chain from the net of its scan input, flop by flop. Returns a
# dictionary of length, end, inverted, order (flop names) and notes (lines
# that explain a break). Flops already met, in this chain or an earlier one,
# are kept in the array named by seen_name, so that a loop ends the trace.
proc trace_chain {net index seen_name} {
  upvar 1 $seen_name seen
  set inverted 0
  set length 0
  set order {}
  set notes {}
  while 1 {
    set sinks [scan_sinks $net $inverted ends]
    if {[llength $sinks] != 1} {
      set end "a net with [llength $sinks] scan sinks ([$net getName])"
      lappend notes "  [net_line $net]"
      foreach sink $sinks {
        lassign $sink kind object
        if {$kind eq "flop"} {
          lappend notes "  sink [pin_name [$object findITerm SCD]]"
        } else {
          lappend notes "  sink port [$object getName]"
        }
      }
      foreach dead $ends {
        if {$dead ne $net} {
          lappend notes "  dead end [net_line $dead]"
        }
      }
      break
    }

    lassign [lindex $sinks 0] kind object inverted
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    if {[info exists seen([$object getName])]} {
      set end "a loop at [$object getName]"
      break
    }
    set seen([$object getName]) $index
    lappend order [$object getName]
    incr length

    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL"} {
      set end "an open Q pin ([$object getName])"
      break
    }
  }
  return [dict create length $length end $end inverted $inverted order $order notes $notes]
}
