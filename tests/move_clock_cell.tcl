# Copy of a database after the tree with one clock buffer moved into the first gap mouth
read_db $::env(IN_ODB)
source $::env(PROJECT_ROOT)/flow/gap_mouths.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
lassign [lindex [gap_mouths $macros] 0] x0 y0 x1 y1
set net [[$block findBTerm clk_sample] getNet]
set inst ""
foreach iterm [$net getITerms] {
  if {[regexp {__(clk)?(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
    set inst [$iterm getInst]
    break
  }
}
if {$inst eq ""} {
  error "move_clock_cell: no clock buffer on the clk_sample pin's net"
}
# The balanced tree's clock cells are firm
$inst setPlacementStatus PLACED
$inst setLocation [expr {round(($x0 + $x1) / 2.0 * $dbu)}] [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
puts "move_clock_cell: [$inst getName] moved into the gap mouth at ([expr {($x0 + $x1) / 2.0}], [expr {($y0 + $y1) / 2.0}]) um"
write_db $::env(OUT_ODB)
