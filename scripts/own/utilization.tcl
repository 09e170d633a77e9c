# Utilization of each level over its core: the tile's cells and taps, and at the top its own cells
# and taps with the tile footprints and SRAMs
#   openroad -no_init -exit scripts/own/utilization.tcl
# Fill and decap are not counted.

source scripts/own/level_db.tcl

# Target and band in points either side
# The tile outline is set from synthesized area times 1.15 before the tree and repair exist.
# Three points either side of 58% take a growth from about 1.09 to 1.21 without a new outline.
# At the top the fixed tiles and SRAMs are about 99% of the counted area, so only the outline's
# steps move it; its edge zones snap to 2.16 um, about a point each, so the band is two points.
set targets {cayenne_tile {58.0 3.0} cayenne_top {53.0 2.0}}

if {[catch {
  set failed 0
  set parts {}
  foreach level {cayenne_tile cayenne_top} {
    lassign [own_level_db $level] block path stage
    lassign [dict get $targets $level] target band
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set areas {cells 0.0 taps 0.0 tiles 0.0 srams 0.0}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      if {[$master getName] eq "cayenne_tile"} {
        dict set areas tiles [expr {[dict get $areas tiles] + $area}]
      } elseif {[$master getName] eq "fakeregfile_64x64"} {
        dict set areas srams [expr {[dict get $areas srams] + $area}]
      } elseif {[$master isBlock]} {
        error "unexpected macro [$inst getName] ([$master getName])"
      } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        dict set areas taps [expr {[dict get $areas taps] + $area}]
      } elseif {[own_is_logic_cell $master]} {
        dict set areas cells [expr {[dict get $areas cells] + $area}]
      }
    }
    set used [tcl::mathop::+ {*}[dict values $areas]]
    set percent [expr {100.0 * $used / $core_area}]
    set verdict [expr {abs($percent - $target) <= $band ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failed }
    puts [format "%s %s: %.1f%% (band %.0f%% to %.0f%%), cells %.0f, taps %.0f, tiles %.0f, SRAMs %.0f over a core of %.0f um2, %s" \
      $verdict $level $percent [expr {$target - $band}] [expr {$target + $band}] \
      {*}[dict values $areas] $core_area $path]
    lappend parts [format "%s %.1f%% (%.0f%% to %.0f%%)" [string map {cayenne_ ""} $level] $percent \
      [expr {$target - $band}] [expr {$target + $band}]]
  }
} message]} {
  own_write_summary utilization "FAIL $message"
  exit 1
}
set note [expr {$stage eq "final" ? "final databases" : "PLACED databases, not the final layout"}]
own_write_summary utilization "[expr {$failed ? "FAIL" : "PASS"}] [join $parts {, }], fill and decap not counted; $note"
exit [expr {$failed ? 1 : 0}]
