# ============================================================================
# clock_gates.tcl: clock gates placed with their registers
# ============================================================================

# Global placement leaves a clock gate where its enable logic pulls it, up to
# a few hundred um from the registers that it clocks, and the tree below it
# then carries that distance: in run r08 the gated stage clocks of pairing
# reached their registers 0.63 ns after the gate, and the worst setup path
# lost 0.42 ns to the skew between two such branches. Each gate is moved to
# the centre of its registers before the tree is built.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set moved 0

foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue

  set sx 0.0
  set sy 0.0
  set count 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    incr count
  }
  if {$count == 0} continue

  set master [$inst getMaster]
  $inst setLocation [expr {round($sx / $count - [$master getWidth] / 2.0)}] \
    [expr {round($sy / $count - [$master getHeight] / 2.0)}]
  incr moved
}
utl::info FLW 946 "$moved clock gates moved to the centre of their registers"

detailed_placement
