# ============================================================================
# view_lef_pins.tcl: pins of the abstract by side and layer
# ============================================================================

# openroad -exit scripts/view_lef_pins.tcl, with VIEW_LEF set
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(VIEW_LEF)

set master ""
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findMaster ewc]] ne "NULL"} { set master $found }
}
if {$master eq ""} { error "no macro ewc in $::env(VIEW_LEF)" }
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [$master getWidth]
set height [$master getHeight]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# A pin touching the outline is on that side. The supply straps run over the
# whole block and are listed as "over the block".
set rows {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set side "over the block"
      if {[$box xMin] == 0} { set side west }
      if {[$box xMax] == $width} { set side east }
      if {[$box yMin] == 0} { set side south }
      if {[$box yMax] == $height} { set side north }
      set along [expr {$side in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
      dict lappend rows [list $side $layer] [list $name [expr {$along / double($dbu)}]]
    }
  }
}

# Bus bits are counted under their bus name
proc group_names {pins} {
  set counts {}
  foreach pin $pins {
    set name [lindex $pin 0]
    regsub {\[\d+\]$} $name {[*]} name
    dict incr counts $name
  }
  join [lmap {name count} $counts { expr {[string match {*\[\*\]} $name] ? "$name ($count)" : $name} }] ", "
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

set blocked {}
foreach box [$master getObstructions] { dict incr blocked [[$box getTechLayer] getName] }

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

puts ""
puts ".. list-table::"
puts "   :header-rows: 1"
puts ""
puts "   * - Side\n     - Layer\n     - Shapes\n     - From (um)\n     - To (um)\n     - Pins"
foreach key [lsort -index 0 [dict keys $rows]] {
  set pins [dict get $rows $key]
  set positions [lmap pin $pins { lindex $pin 1 }]
  set first [format %.2f [tcl::mathfunc::min {*}$positions]]
  set last  [format %.2f [tcl::mathfunc::max {*}$positions]]
  if {[lindex $key 0] eq "over the block"} { set first -; set last - }
  puts "   * - [lindex $key 0]\n     - [lindex $key 1]\n     - [llength $pins]\n     - $first\n     - $last\n     - [group_names $pins]"
}
puts ""
puts "Obstructions: [join [lmap {layer count} $blocked { string cat "$layer ($count)" }] {, }]."
puts "Outline: [format %.2f [expr {$width / double($dbu)}]] x [format %.2f [expr {$height / double($dbu)}]] um."
if {[dict exists $blocked TopMetal2]} { puts "FAIL: obstruction on TopMetal2"; exit 1 }
foreach key [dict keys $rows] {
  if {[lindex $key 1] eq "TopMetal2"} { puts "FAIL: pin on TopMetal2"; exit 1 }
}
