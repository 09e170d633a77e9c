# Bad input for the utilization check: a copy of a tile database with every second logic cell
# removed, which leaves it near 30%
#   BAD_SOURCE_DB=... BAD_DB=... openroad -no_init -exit tests/cases/own/utilization_half_cells.tcl

read_db $::env(BAD_SOURCE_DB)
set index 0
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  if {[incr index] % 2} { odb::dbInst_destroy $inst; incr removed }
}
puts "removed $removed cells"
write_db $::env(BAD_DB)
