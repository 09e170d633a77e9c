# Transition at each data input of cayenne_tile under its own constraints, one corner
source flow/common/platform.tcl

set corner $::env(VIEW_CORNER)
read_lef $tech_lef
foreach tag [dict keys $cell_lefs] { read_lef [dict get $cell_lefs $tag] }
foreach lib [kit_liberty $corner [dict keys $cell_lefs] $::env(VIEW_OUT)/kit_$corner] { read_liberty $lib }
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
read_sdc sdc/cayenne_tile.sdc
source $kit_rc_script
read_spef $::env(VIEW_SPEF)

set channel [open $::env(VIEW_SLEWS) w]
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name eq "clk"} continue
  set slew [get_property $port slew_max]
  if {![string is double -strict $slew] || $slew <= 0.0} { error "input_slews: no transition at $name" }
  puts $channel [list $name [expr {ceil($slew * 10.0) / 10.0}]]
}
close $channel
