# Netlists and parasitics for the flat ECO, and its threshold swaps on the routed top
source flow/common/platform.tcl
source flow/common/extract.tcl
set work $::env(TOP_BUILD)/flat
set physical [concat $filler_cells $tap_cell]
read_db $::env(FLAT_DB)

# Export
if {$::env(FLAT_STEP) eq "export"} {
  set level $::env(FLAT_LEVEL)
  write_verilog -remove_cells $physical $work/$level/layout/final.v
  if {$level eq "cayenne_top"} {
    extract_routed
    write_spef $work/$level/parasitics/extracted.spef
  }
  exit
}

# Apply
# A swap only exchanges the threshold of a cell, and the kit draws each cell alike in
# every threshold, so the routes stay as they are.
proc pin_box {mterm} {
  set box [$mterm getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set block [ord::get_db_block]
set channel [open $work/swaps_checked.txt]
set lines [split [string trim [read $channel]] \n]
close $channel
set count 0
foreach line $lines {
  if {$line eq ""} continue
  lassign $line name twin
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $twin]
  if {$inst eq "NULL" || $master eq "NULL"} { error "flat: no instance $name or master $twin" }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "flat: $twin is not drawn as [$old getName]"
  }
  foreach mterm [$old getMTerms] {
    set other [$master findMTerm [$mterm getName]]
    if {$other eq "NULL" || [pin_box $mterm] ne [pin_box $other]} {
      error "flat: pin [$mterm getName] of $twin differs from [$old getName]"
    }
  }
  $inst swapMaster $master
  incr count
}
puts "flat: $count cells swapped in 7_flat.odb"
write_db $::env(TOP_BUILD)/7_flat.odb
