# SLVT share of the logic cells at each level, from its own database (the top without its tiles)
#   openroad -no_init -exit scripts/own/vt_share.tcl
# Counted as cells: every standard cell, ties and clock cells included. Not counted: fill, decap,
# well taps and macros (tiles and SRAMs).

source scripts/own/level_db.tcl
set limit 0.25

if {[catch {
  set failed 0
  set parts {}
  foreach level {cayenne_tile cayenne_top} {
    lassign [own_level_db $level] block path stage
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![own_is_logic_cell $master]} continue
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    if {!$cells} { error "$path holds no logic cell" }
    set share [expr {double($slvt) / $cells}]
    set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failed }
    puts [format "%s %s: %d of %d cells SLVT, %.1f%% (at most %.0f%%), %s" \
      $verdict $level $slvt $cells [expr {100 * $share}] [expr {100 * $limit}] $path]
    lappend parts [format "%s %.1f%% (%d of %d)" [string map {cayenne_ ""} $level] [expr {100 * $share}] $slvt $cells]
  }
} message]} {
  own_write_summary vt_share "FAIL $message"
  exit 1
}
set note [expr {$stage eq "final" ? "final databases" : "PLACED databases, not the final layout"}]
own_write_summary vt_share "[expr {$failed ? "FAIL" : "PASS"}] SLVT [join $parts {, }], at most 25%, fill, decap, taps and macros not counted; $note"
exit [expr {$failed ? 1 : 0}]
