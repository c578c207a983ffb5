# ============================================================================
# picture.tcl: layout picture of a database for the README
# ============================================================================

read_db $::env(PICTURE_DB)
gui::fit

# Cells, SRAMs and the clock tree's wires
# The signal wires cover the whole core at this size and hide the cells, so
# only the clock nets are drawn, and the SRAMs are filled by a highlight.
gui::set_display_controls "*" visible false
foreach control {"Instances/*" "Layers/*" "Shape Types/*" "Nets/Clock" "Misc/Scale bar"} {
  gui::set_display_controls $control visible true
}
foreach control {"Instances/Physical/Fill cell" "Nets/Power" "Nets/Ground"} {
  gui::set_display_controls $control visible false
}
select -type Inst -name *u_macro -highlight 3

# Cells that an ECO added, when its start cells are given
if {[info exists ::env(PICTURE_START_CELLS)]} {
  set start [dict create]
  set handle [open $::env(PICTURE_START_CELLS)]
  while {[gets $handle line] >= 0} {
    dict set start [lindex [split $line] 0] 1
  }
  close $handle
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $start $name] || [[$inst getMaster] isFiller]} continue
    select -type Inst -name [string map {[ ? ] ?} $name] -highlight 1
  }
}
gui::clear_selections

# About 640 pixels across the die
set block  [ord::get_db_block]
set width  [ord::dbu_to_microns [[$block getDieArea] dx]]
set height [ord::dbu_to_microns [[$block getDieArea] dy]]
save_image -resolution [expr {$width / 640.0}] -area [list 0 0 $width $height] $::env(PICTURE_PNG)
exit
