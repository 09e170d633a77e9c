# Liberty timing model of cayenne_tile at one corner, one corner a session
source flow/common/platform.tcl
source flow/common/extract.tcl
source flow/views/ocv.tcl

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

# Clock edge
# The view's arcs count the tile's tree from its clock pin, and the tree's first buffer is
# slower behind a slower edge. At the ideal edge the hold check at ej_rsp_ready read 7.0 ps
# below the one at a 37 ps edge (FF, top run 12's tile). Each corner's model is therefore
# taken at the edge that the top's tree gives the tile clock pins: 51.7 to 52.8 ps at SS,
# 41.2 to 42.5 at TT and 36.2 to 37.7 at FF on top run 12 (its global route database,
# placement parasitics), a little faster at SS for setup and a little slower at FF for hold.
set clock_edge [dict get {SS 50.0 TT 42.0 FF 38.0} $corner]
set_input_transition $clock_edge [get_ports clk]

# Input transitions
# Each data input gets a limit: the edge that the tile's own constraints give it (their
# driving cell on the pin's net, measured in a session of its own), written as the pin's
# max_transition in the view, so that the top repairs to it, and the last point of its
# checks' tables below. Without a limit the top left slow edges at the pins: flat timing
# read a hold cell behind cfg_wdata[0] at 448.5 ps, 139 ps past setup.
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

# Setup and hold as tables over the input's transition
# A scalar check holds only at the edge it was taken at. Taken at the limit, setup read up to
# 30 ps slower than at the edges the top delivers (inj_rsp_data[0]: 128.1 ps at 100 ps, 99.4 ps
# at its own 20 ps, SS), which left top run 8 at -18.4 ps on those inputs at global route; taken
# at an ideal edge it read 139 ps fast behind a slow net (flat timing, top run 7). The model is
# therefore written at three faster transitions and at each pin's limit, in this session, and
# its setup and hold checks become tables over the constrained pin's transition, which the top's
# timer reads at the edge it computes. Every other arc is the limit session's: none of them
# depends on an input's transition.
set points [dict get {SS {5.0 25.0 50.0} TT {4.0 20.0 40.0} FF {3.0 15.0 30.0}} $corner]
set point_libs {}
foreach point $points {
  dict for {name slew} $limits {
    if {$point >= $slew} { error "liberty: table point $point ps is not below the limit of $name" }
    set_input_transition $point [get_ports $name]
  }
  set point_lib $::env(VIEW_OUT)/cayenne_tile_${corner}_at_$point.lib
  write_timing_model -library_name cayenne_tile_$corner -cell_name cayenne_tile $point_lib
  lappend point_libs $point_lib
}
dict for {name slew} $limits {
  set_input_transition $slew [get_ports $name]
}
set view_lib $::env(VIEW_OUT)/cayenne_tile_$corner.lib
write_timing_model -library_name cayenne_tile_$corner -cell_name cayenne_tile $view_lib
# Clock-to-output arcs
# write_timing_model takes each output's arc from its latest path, which is what setup at the
# reader needs and hold does not. At FF on top run 15's tile the latest arrival at rb_wdata[223]
# was 214.2 ps (rise) and the earliest 205.2, both at nominal delay in this session; the top
# read hold into the SRAM behind that pin at +8.8 ps with the view where flat timing read -4.3,
# and at +0.3 ps with the arcs moved. Where hold binds, at TT and FF (setup there had 123 and
# 178 ps to spare on that top), each arc is moved to its pin's earliest path, measured here
# before any derate is applied; at SS, where setup binds, the arcs stay the latest.
set arc_paths [dict get {SS max TT min FF min} $corner]
set arc_deltas [dict create]
if {$arc_paths eq "min"} {
  set pin ""
  set related ""
  foreach line [read_lines $view_lib] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
    if {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} continue
    if {![regexp {^\s*timing_type : (rising|falling)_edge;} $line]} continue
    if {$related ne "clk"} { error "liberty: a clock arc of $pin from $related" }
    foreach edge {rise fall} {
      set arrivals {}
      foreach delay {max min} {
        set path [lindex [find_timing_paths -${edge}_to [get_ports $pin] -path_delay $delay -unconstrained] 0]
        if {$path eq ""} { error "liberty: no $delay path to $pin ($edge)" }
        lappend arrivals [get_property [lindex [get_property $path points] end] arrival]
      }
      lassign $arrivals latest earliest
      if {$earliest > $latest + 0.05} { error "liberty: $pin arrives earlier at its latest ($latest) than at its earliest ($earliest)" }
      dict set arc_deltas $pin $edge [expr {min($earliest - $latest, 0.0)}]
    }
  }
  if {![dict size $arc_deltas]} { error "liberty: no clock-to-output arcs in $view_lib" }
}

# OCV on the checks (flow/views/ocv.tcl): the hold check at ej_rsp_ready read 8.9 ps short of
# the derated paths (FF, top run 12's tile), and flat timing failed hold at the agent inputs by
# 1.9 ps where the top had read them met (top run 11). Each check's table gets the difference
# that the tile constraints' derates make, measured at each pin's limit.
set lines [read_lines $view_lib]
set checks [scalar_checks $lines]
if {![llength $checks]} { error "liberty: no setup or hold checks in $view_lib" }
set ocv [ocv_deltas sdc/cayenne_tile.sdc $checks]
if {[llength $::ocv_left_out]} { error "liberty: checks against more than one clock edge at $::ocv_left_out" }
set point_values {}
foreach point_lib $point_libs {
  set point_checks [scalar_checks [read_lines $point_lib]]
  if {[llength $point_checks] != [llength $checks]} { error "liberty: $point_lib has other checks than $view_lib" }
  set values {}
  foreach check $checks point_check $point_checks {
    if {[lrange $check 1 4] ne [lrange $point_check 1 4]} {
      error "liberty: $point_lib has [lrange $point_check 1 4] where $view_lib has [lrange $check 1 4]"
    }
    lappend values [lindex $point_check 5]
  }
  lappend point_values $values
  file delete $point_lib
}
set index 0
foreach check $checks {
  lassign $check line_number pin related type edge value
  set indent [lindex [regexp -inline {^\s*} [lindex $lines $line_number]] 0]
  set inner [lindex [regexp -inline {^\s*} [lindex $lines [expr {$line_number + 1}]]] 0]
  set table [lmap values $point_values { lindex $values $index }]
  lappend table $value
  set delta [dict get $ocv [list $pin $related $type $edge]]
  set table [lmap entry $table { format %.5f [expr {$entry + $delta}] }]
  set axis [concat $points [dict get $limits $pin]]
  lset lines $line_number "${indent}${edge}_constraint(constraint_transition) \{"
  lset lines [expr {$line_number + 1}] \
    "${inner}index_1(\"[join $axis {, }]\");\n${inner}values(\"[join $table {, }]\");"
  incr index
}
# The clock-to-output arcs moved to their earliest paths (see above)
if {[dict size $arc_deltas]} {
  set pin ""
  set arc 0
  set edge ""
  set moved 0
  set largest 0.0
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} { set arc 0; continue }
    if {[regexp {^\s*timing_type : (\w+);} $line -> type]} { set arc [regexp {^(rising|falling)_edge$} $type]; continue }
    if {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} continue
    if {[regexp {^\s*(rise|fall)_transition\(} $line]} { set edge ""; continue }
    if {!$arc || $edge eq "" || ![regexp {^(\s*)values\("([^"]+)"\);$} $line -> indent values]} continue
    if {![dict exists $arc_deltas $pin $edge]} { error "liberty: no earliest arrival measured for $pin ($edge)" }
    set delta [dict get $arc_deltas $pin $edge]
    set shifted [lmap value [split $values ,] {
      set value [expr {[string trim $value] + $delta}]
      if {$value <= 0} { error "liberty: the arc of $pin ($edge) would fall to $value ps" }
      format %.5f $value
    }]
    lset lines $i "${indent}values(\"[join $shifted ,]\");"
    set edge ""
    incr moved
    set largest [expr {min($largest, $delta)}]
  }
  if {$moved != 2 * [dict size $arc_deltas]} { error "liberty: $moved clock-to-output tables moved for [dict size $arc_deltas] pins" }
  puts [format "liberty: %d clock-to-output arcs moved to their earliest paths, by up to %.1f ps, at %s" \
    [dict size $arc_deltas] [expr {-$largest}] $corner]
}
set template_line [lsearch -regexp $lines {^\s*lu_table_template\(}]
if {$template_line < 0} { error "liberty: no table template in $view_lib" }
set lines [linsert $lines $template_line \
  "  lu_table_template(constraint_transition) \{" \
  "    variable_1 : constrained_pin_transition;" \
  "    index_1(\"[join [concat $points [lindex [lsort -real [dict values $limits]] end]] {, }]\");" \
  "  \}"]
puts [format "liberty: %d setup and hold checks as tables at %s ps and each pin's limit, %s" \
  [llength $checks] [join $points {, }] $corner]
puts "liberty: [ocv_summary $ocv] at $corner"

# Input pins' max_transition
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
