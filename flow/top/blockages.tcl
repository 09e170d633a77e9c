# cayenne_top routing blockages

# M6 blockages around the tiles, made once: the tree stage's global route needs them, and
# the later stages find them in the database.
# The tiles draw their M6 up to their edges. On top run 1 the detailed router left two M6
# spacing markers where the wrap net ring_data[135] ran along the west edges of u_stop0
# and u_stop7 (41.02 um). An M6 routing blockage 0.3 um wide around each tile keeps the
# top's M6 wires off its edges; the tiles' pins are on M4 and M5, below it.
proc tile_m6_blockages {} {
  set block [ord::get_db_block]
  set m6 [[ord::get_db_tech] findLayer M6]
  set existing 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m6} { incr existing }
  }
  if {$existing == 32} return
  if {$existing != 0} { error "blockages: $existing M6 blockages in the database, not 0 or 32" }
  set gap [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
  set made 0
  foreach inst [$block getInsts] {
    if {![string match u_stop* [$inst getName]] || ![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach rect [list \
      [list [expr {$x0 - $gap}] [expr {$y0 - $gap}] $x0 [expr {$y1 + $gap}]] \
      [list $x1 [expr {$y0 - $gap}] [expr {$x1 + $gap}] [expr {$y1 + $gap}]] \
      [list $x0 [expr {$y0 - $gap}] $x1 $y0] \
      [list $x0 $y1 $x1 [expr {$y1 + $gap}]]] {
      odb::dbObstruction_create $block $m6 {*}$rect
      incr made
    }
  }
  if {$made != 32} { error "blockages: $made M6 blockages beside the tiles, not 32" }
}
