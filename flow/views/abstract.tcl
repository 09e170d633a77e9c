# Abstract LEF of the placed cayenne_tile, read by the top as a macro
source flow/common/platform.tcl

read_lef $tech_lef
foreach tag [dict keys $cell_lefs] { read_lef [dict get $cell_lefs $tag] }
read_db $::env(VIEW_DB)

set block [ord::get_db_block]
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL" || [llength [$supply getBTerms]] == 0} {
    error "abstract: $net has no block pin in $::env(VIEW_DB)"
  }
}

file mkdir $::env(VIEW_OUT)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/cayenne_tile.lef
