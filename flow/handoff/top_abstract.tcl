# Abstract LEF of the final cayenne_top, with its supply pins on the M9 straps
source flow/common/platform.tcl

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
if {[$block getName] ne "cayenne_top"} { error "abstract: $::env(HANDOFF_DB) holds [$block getName]" }

foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL" || [llength [$supply getBTerms]] == 0} {
    error "abstract: $net has no block pin in $::env(HANDOFF_DB)"
  }
}

file mkdir [file dirname $::env(HANDOFF_OUT)]
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
