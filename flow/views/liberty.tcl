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

# Input transitions
# The view's input checks are scalars, so they hold only for the edge that they were
# taken at. Each data input gets, as its transition for setup, the edge that the tile's
# own constraints give it (their driving cell on the pin's net, measured in a session of
# its own), and an ideal edge for hold, and the same edge as its max_transition in the
# view, so that the top repairs to it. Without a limit the top left slow edges at the
# pins: flat timing read a hold cell behind cfg_wdata[0] at 448.5 ps, 139 ps past setup.
if {!$routed} { error "liberty: the tile has no routed wires in $::env(VIEW_DB)" }
set slews_file $::env(VIEW_OUT)/cayenne_tile_${corner}_inputs.txt
set ::env(VIEW_SPEF) $::env(VIEW_OUT)/cayenne_tile_$corner.spef
set ::env(VIEW_SLEWS) $slews_file
exec openroad -no_init -threads 1 -exit flow/views/input_slews.tcl > $::env(VIEW_OUT)/input_slews_$corner.log 2>@1
# The edges of the tile's own constraints alone (12.7 to 38.3 ps at SS) cost the top 5,200
# buffers in its placement, 32,689 cells against its limit of 32,000, and its timing
# repair stopped in its rebuffering (RSZ-2007, then a logger error) on a ring link into a
# pin limited to 25.6 ps. No limit therefore goes below a floor of the corner's, 100 ps at
# SS, 75 at TT and 55 at FF, where the top repairs about a quarter of the tile pins.
set floor [dict get {SS 100.0 TT 75.0 FF 55.0} $corner]
set channel [open $slews_file]
set limits [dict create]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line name slew
  dict set limits $name [expr {max($slew, $floor)}]
}
close $channel
if {[dict size $limits] == 0} { error "liberty: no input transitions in $slews_file" }
dict for {name slew} $limits {
  set_input_transition -max $slew [get_ports $name]
  set_input_transition -min 0.0 [get_ports $name]
}

set view_lib $::env(VIEW_OUT)/cayenne_tile_$corner.lib
write_timing_model -library_name cayenne_tile_$corner -cell_name cayenne_tile $view_lib

# Input pins' max_transition
set channel [open $view_lib]
set lines [split [read $channel] \n]
close $channel
set written {}
set pin ""
foreach line $lines {
  lappend written $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} { set pin $name; continue }
  if {$pin ne "" && [regexp {^(\s*)direction : input;} $line -> indent] && [dict exists $limits $pin]} {
    lappend written [format "%smax_transition : %.1f;" $indent [dict get $limits $pin]]
    dict unset limits $pin
  }
  set pin ""
}
if {[dict size $limits]} { error "liberty: no pin group for inputs [dict keys $limits]" }
set channel [open $view_lib w]
puts -nonewline $channel [join $written \n]
close $channel
set values [lsort -real [lmap line $written { if {[regexp {max_transition : ([0-9.]+);} $line -> value]} { set value } else continue }]]
puts [format "liberty: %d input pins limited to %.1f to %.1f ps at %s" [llength $values] [lindex $values 0] [lindex $values end] $corner]
