# cayenne_top bump plan and its feed points on the M9 straps, for the IR run and sign-off

# A checkerboard at the bump pitch, centred on the die, VDD where the row and column add
# up to an even number. Each pad feeds the net's M9 straps under it at a few points along
# each strap, rather than at one point in its middle. The result is one entry a bump:
# its centre and its feed points, in um.
proc bump_feeds {block net} {
  global bump_pitch bump_pad points_per_strap
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_width [expr {double([$die dx]) / $dbu}]
  set die_height [expr {double([$die dy]) / $dbu}]
  set columns [expr {int(($die_width - $bump_pad) / $bump_pitch) + 1}]
  set rows [expr {int(($die_height - $bump_pad) / $bump_pitch) + 1}]
  set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
  set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
  set half [expr {$bump_pad / 2}]

  # M9 straps of the net: centre line and extent
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  if {![llength $straps]} { error "bumps: $net has no M9 strap" }

  set bumps {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      if {(($row + $column) % 2 == 0) != ($net eq "VDD")} continue
      set cx [expr {$x0 + $column * $bump_pitch}]
      set cy [expr {$y0 + $row * $bump_pitch}]
      set points {}
      foreach strap $straps {
        lassign $strap x ymin ymax
        if {abs($x - $cx) > $half} continue
        for {set point 0} {$point < $points_per_strap} {incr point} {
          set y [expr {$cy - $half + $bump_pad * ($point + 0.5) / $points_per_strap}]
          if {$y < $ymin || $y > $ymax} continue
          lappend points [list $x $y]
        }
      }
      if {![llength $points]} { error "bumps: no $net strap under the bump at $cx $cy" }
      lappend bumps [list $cx $cy $points]
    }
  }
  return $bumps
}
