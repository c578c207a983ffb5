# ============================================================================
# scan_chains.tcl: netlist and traced scan chains of a stitched database
# ============================================================================
#
# openroad -no_splash -exit scripts/scan_chains.tcl, with SCAN_DB (database)
# and SCAN_DIR (output folder) set, and SCAN_REPORT (the flow's chain order)
# if there is one. Writes SCAN_DIR/ewc_scan.v and SCAN_DIR/chains.txt (one
# line a chain: index, length, inversion).

source [file join [file dirname [file normalize [info script]]] scan_trace.tcl]

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
write_verilog $::env(SCAN_DIR)/ewc_scan.v

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match *gcp* [$master getName]]} continue
  if {[$master findMTerm SCD] ne "NULL"} {
    incr scan_flops
  } else {
    incr plain_flops
    puts "FAIL [$inst getName] ([$master getName]) is not a scan flip-flop"
  }
}

set chains [open $::env(SCAN_DIR)/chains.txt w]
set failed 0
set traced 0
for {set index 0} {$index < 8} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "FAIL scan_in\[$index\] is missing"
    incr failed
    continue
  }
  set trace [trace_chain [$bterm getNet] $index seen]
  dict with trace {}
  set traced_order($index) $order
  puts [format "chain %d: %5d flip-flops, scan_in\[%d\] to %s%s" $index $length $index $end \
    [expr {$inverted ? ", inverted" : ""}]]
  if {$end ne "scan_out\[$index\]"} {
    puts "FAIL chain $index ends at $end"
    foreach note $notes {
      puts $note
    }
    incr failed
  }
  puts $chains "$index $length $inverted"
  incr traced $length
}
close $chains

puts "$traced flip-flops on chains, $scan_flops scan flip-flops, $plain_flops others"
if {$traced != $scan_flops || $plain_flops > 0} {
  puts "FAIL not every flip-flop is on a chain"
  incr failed
}

# ----------------------------------------------------------------------------
# Order against the flow's report
# ----------------------------------------------------------------------------

if {[info exists ::env(SCAN_REPORT)] && [file exists $::env(SCAN_REPORT)]} {
  set report [open $::env(SCAN_REPORT)]
  gets $report
  # Names keep their backslashes, so lines are split as text, not as lists.
  while {[gets $report line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    lappend reported_order([lindex $fields 0]) [lindex $fields end]
  }
  close $report
  for {set index 0} {$index < 8} {incr index} {
    if {![info exists reported_order($index)] || ![info exists traced_order($index)]} {
      puts "FAIL chain $index is missing from the report or the netlist"
      incr failed
    } elseif {$reported_order($index) ne $traced_order($index)} {
      puts "FAIL chain $index: [llength $traced_order($index)] flip-flops traced,\
        [llength $reported_order($index)] reported, in another order"
      set position 0
      while {[lindex $traced_order($index) $position] eq [lindex $reported_order($index) $position]} {
        incr position
      }
      set traced_flop   [lindex $traced_order($index) $position]
      set reported_flop [lindex $reported_order($index) $position]
      puts "  first difference at position $position: traced [expr {$traced_flop eq {} ? {none} : $traced_flop}],\
        reported [expr {$reported_flop eq {} ? {none} : $reported_flop}]"
      incr failed
    }
  }
  puts "chain order compared with $::env(SCAN_REPORT)"
} else {
  puts "note: no chain report, order not compared"
}
if {$failed > 0} {
  exit 1
}
