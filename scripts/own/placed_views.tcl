# Netlist and estimated parasitics of a level before routing, for the own checks' placed stage
#   VIEW_DB=build/cayenne_top/4_place.odb VIEW_NAME=cayenne_top VIEW_OUT=build/own/placed openroad -no_init -exit scripts/own/placed_views.tcl

source flow/common/platform.tcl
foreach name {VIEW_DB VIEW_NAME VIEW_OUT} {
  if {![info exists ::env($name)]} { puts "FAIL  placed_views: $name is not set"; exit 1 }
}
set out $::env(VIEW_OUT)
set name $::env(VIEW_NAME)
file mkdir $out

if {[catch {
  read_db $::env(VIEW_DB)
  set block [ord::get_db_block]
  if {[$block getName] ne $name} { error "$::env(VIEW_DB) holds [$block getName], not $name" }

  foreach lib [kit_liberty SS {L R SL} $out/lib] { read_liberty $lib }
  set views build/views
  read_liberty [expr {[info exists ::env(SRAM_LIB)] ? $::env(SRAM_LIB) : "$views/fakeregfile_64x64.lib"}]
  if {$name eq "cayenne_top"} { read_liberty [expr {[info exists ::env(TILE_LIB_SS)] ? $::env(TILE_LIB_SS) : "$views/cayenne_tile_SS.lib"}] }
  source $kit_rc_script

  # Physical cells
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      dict set physical [$master getName] 1
    }
  }
  write_verilog -remove_cells [dict keys $physical] $out/$name.v

  # The kit's wire RC has one value for every corner, so one file serves both.
  estimate_parasitics -placement -spef_file $out/$name.spef
} message]} {
  puts "FAIL  placed_views $name: $message"
  exit 1
}
puts "placed_views $name: [file size $out/$name.v] bytes of netlist, [file size $out/$name.spef] of parasitics"
