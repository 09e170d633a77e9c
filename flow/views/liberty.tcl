# Liberty timing model of cayenne_tile at one corner, one corner a session
source flow/common/platform.tcl
source flow/common/extract.tcl

set corner $::env(VIEW_CORNER)
if {![dict exists $corner_names $corner]} { error "liberty: unknown corner $corner" }

read_lef $tech_lef
foreach tag [dict keys $cell_lefs] { read_lef [dict get $cell_lefs $tag] }
foreach lib [kit_liberty $corner [dict keys $cell_lefs] $::env(VIEW_OUT)/kit_$corner] { read_liberty $lib }
read_db $::env(VIEW_DB)

read_sdc flow/views/cayenne_tile_views.sdc

# Clock latency counts into every arc only once the tile has its tree. Before that the
# clock port drives every register on one net, and a propagated clock would add its
# unbuffered delay to every arc, so the clock stays ideal.
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set clock_loads [llength [$clock_net getITerms]]
if {$clock_loads <= 64} {
  set_propagated_clock [all_clocks]
} else {
  puts "liberty: clk drives $clock_loads pins directly, no tree yet, so the view's clock is ideal"
}
source $kit_rc_script

# Routed wires are extracted, with the kit's via resistances, and placed ones estimated.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  # extract_parasitics fills the database but not the timer, so the result goes through
  # a SPEF, as a view without wires read 150 ps too fast on the tile's slot pipe.
  extract_routed
  write_spef $::env(VIEW_OUT)/cayenne_tile_$corner.spef
  read_spef $::env(VIEW_OUT)/cayenne_tile_$corner.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name cayenne_tile_$corner -cell_name cayenne_tile $::env(VIEW_OUT)/cayenne_tile_$corner.lib
