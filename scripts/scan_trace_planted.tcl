# ============================================================================
# scan_trace_planted.tcl: scan tracer against a planted detour and break
# ============================================================================
#
# openroad -no_splash -threads 2 -exit scripts/scan_trace_planted.tcl, with
# SCAN_TRACE_DB set to a stitched database. The database is changed in memory
# only and never written back.

source [file join [file dirname [file normalize [info script]]] scan_trace.tcl]

read_db $::env(SCAN_TRACE_DB)
set block [ord::get_db_block]
set start [clock milliseconds]
set failed 0

proc trace_line {stage index trace} {
  set line [format "SCANTRACE %-7s chain %d: %5d flip-flops, to %s" $stage $index \
    [dict get $trace length] [dict get $trace end]]
  if {[dict get $trace inverted]} {
    append line ", inverted"
  }
  puts $line
  foreach note [dict get $trace notes] {
    puts "SCANTRACE $note"
  }
}

# ----------------------------------------------------------------------------
# Chains as read
# ----------------------------------------------------------------------------

for {set index 0} {$index < 8} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "SCANTRACE read    chain $index: no scan_in\[$index\]"
    set failed 1
    continue
  }
  set read($index) [trace_chain [$bterm getNet] $index seen]
  trace_line read $index $read($index)
  if {[dict get $read($index) end] ne "scan_out\[$index\]"} {
    set failed 1
  }
}
if {$failed} {
  puts "SCANTRACE FAIL (the database as read has a broken chain)"
  exit 1
}

# ----------------------------------------------------------------------------
# Planted detour
# ----------------------------------------------------------------------------

# Twelve repeaters of four kinds go in front of the SCD pin of the middle
# flop of chain 0. Three of them invert, so the chain's polarity must flip.
set order    [dict get $read(0) order]
set position [expr {[llength $order] / 2}]
set flop     [$block findInst [lindex $order $position]]
set scan_pin [$flop findITerm SCD]
set net      [$scan_pin getNet]
$scan_pin disconnect

set masters {sg13g2_buf_1 sg13g2_dlygate4sd3_1 sg13g2_buf_16 sg13g2_inv_1}
for {set count 1} {$count <= 12} {incr count} {
  set master [[ord::get_db] findMaster [lindex $masters [expr {($count - 1) % 4}]]]
  set inst   [odb::dbInst_create $block $master scan_trace_planted_$count]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set pin([$mterm getIoType]) [$inst findITerm [$mterm getName]]
  }
  $pin(INPUT) connect $net
  set net [odb::dbNet_create $block scan_trace_planted_$count]
  $pin(OUTPUT) connect $net
}
$scan_pin connect $net
puts "SCANTRACE planted 12 repeaters in front of [$flop getName]/SCD, position $position of chain 0"

array unset seen
set detour [trace_chain [[$block findBTerm "scan_in\[0\]"] getNet] 0 seen]
trace_line detour 0 $detour
if {[dict get $detour end] ne "scan_out\[0\]"
    || [dict get $detour order] ne $order
    || [dict get $detour inverted] == [dict get $read(0) inverted]} {
  puts "SCANTRACE detour  not followed to scan_out\[0\] with the same flops and flipped polarity"
  set failed 1
}

# ----------------------------------------------------------------------------
# Planted break
# ----------------------------------------------------------------------------

# The same SCD pin is left open, so the trace must stop after the flop before
# it and name the last planted net as a dead end.
$scan_pin disconnect
puts "SCANTRACE planted an open [$flop getName]/SCD"

array unset seen
set broken [trace_chain [[$block findBTerm "scan_in\[0\]"] getNet] 0 seen]
trace_line break 0 $broken
set named 0
foreach note [dict get $broken notes] {
  if {[string match "*dead end net [$net getName]: *loads none" $note]} {
    set named 1
  }
}
if {![string match "a net with 0 scan sinks *" [dict get $broken end]]
    || [dict get $broken length] != $position || !$named} {
  puts "SCANTRACE break   not reported after $position flip-flops with [$net getName] as a dead end"
  set failed 1
}

puts [format "SCANTRACE %s in %.1f s" [expr {$failed ? "FAIL" : "PASS"}] \
  [expr {([clock milliseconds] - $start) / 1000.0}]]
if {$failed} {
  exit 1
}
