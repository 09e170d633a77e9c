# Bad input for the SLVT share check: a copy of a tile database with every cell that has an SLVT
# twin swapped to it
#   BAD_SOURCE_DB=... BAD_DB=... openroad -no_init -exit tests/cases/own/vt_all_slvt.tcl

source flow/common/platform.tcl
read_db $::env(BAD_SOURCE_DB)
read_lef [dict get $cell_lefs SL]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $name _ASAP7_75t_SL twin]} continue
  set master [[ord::get_db] findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} { incr swapped }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(BAD_DB)
