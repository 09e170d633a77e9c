# Loads one level for an own timing check in sta: Liberty at one corner, the netlists, parasitics and the SDC

source scripts/own/liberty.tcl

proc own_setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "$name is not set" }
  return $default
}

set own_stage [own_setting OWN_STAGE final]
set own_corner [own_setting OWN_CORNER]
set own_mode [own_setting OWN_MODE]
set own_out [own_setting OWN_OUT build/own]
set own_signoff [own_setting OWN_SIGNOFF_DIR build/signoff]
if {$own_stage ni {final placed}} { error "OWN_STAGE is $own_stage, not final or placed" }
if {$own_corner ni {SS FF}} { error "OWN_CORNER is $own_corner, not SS or FF" }

proc own_readable {path} {
  if {![file readable $path] || [file size $path] == 0} { error "missing or empty: $path" }
  return $path
}

# Netlist and parasitics of a level. The final ones are those that signoff extracted from the
# level's layout; the placed ones are written by placed_views.tcl with estimated parasitics.
proc own_netlist {level} {
  if {$::own_stage eq "final"} { return [own_readable $::own_signoff/$level/layout/final.v] }
  return [own_readable $::own_out/placed/$level.v]
}

proc own_parasitics_file {level} {
  if {$::own_stage eq "final"} { return [own_readable $::own_signoff/$level/parasitics/$::own_corner.spef] }
  return [own_readable $::own_out/placed/$level.spef]
}

proc own_stage_note {{clocks ideal}} {
  if {$::own_stage eq "final"} { return "final netlists, extracted parasitics, propagated clocks" }
  if {$clocks eq "ideal"} { set clocks "ideal clocks" } else { set clocks "clocks propagated where no tree is built yet" }
  return "PLACED netlists, parasitics estimated from placement, $clocks, not the final layout"
}

# Liberty
proc own_liberty {} {
  foreach path [own_liberty_files $::own_corner $::own_out] { read_liberty $path }
  read_liberty [own_readable [own_setting SRAM_LIB build/views/fakeregfile_64x64.lib]]
}

# The tile alone, or the top linked with its eight tiles
proc own_link {level} {
  own_liberty
  read_verilog [own_netlist cayenne_tile]
  if {$level eq "cayenne_top"} { read_verilog [own_netlist cayenne_top] }
  if {![link_design $level]} { error "link_design $level failed" }
}

proc own_tiles {} {
  set tiles [lsort [lmap cell [get_cells -filter "ref_name == cayenne_tile" *] { get_full_name $cell }]]
  if {[llength $tiles] != 8} { error "found [llength $tiles] tiles in the top, not 8: $tiles" }
  return $tiles
}

proc own_parasitics {level} {
  read_spef [own_parasitics_file $level]
  if {$level eq "cayenne_top"} {
    foreach tile [own_tiles] { read_spef -path $tile [own_parasitics_file cayenne_tile] }
  }
}

# The committed SDC, or a test case's (OWN_TILE_SDC, OWN_TOP_SDC)
proc own_sdc {level} {
  return [own_setting [string toupper [string map {cayenne_ OWN_} $level]]_SDC sdc/$level.sdc]
}

# SDC of the level in the session's mode. Every set_max_transition is recorded on its way in, so
# that the clock slew check sees the SDC's own clock-path limits.
set own_clock_path_limits {}
proc own_constraints {level {clocks built}} {
  set ::env(SIGNOFF_MODE) $::own_mode
  if {$::own_stage eq "final" && $clocks eq "built"} { set ::clock_tree_built 1 }
  if {[info commands ::own_set_max_transition] eq ""} {
    rename ::set_max_transition ::own_set_max_transition
    proc ::set_max_transition {args} {
      if {"-clock_path" in $args} {
        set words [lsearch -all -inline -not -glob $args -*]
        set clocks {}
        foreach group [lrange $words 1 end] {
          foreach clock $group { lappend clocks [get_name $clock] }
        }
        lappend ::own_clock_path_limits [list [lindex $words 0] $clocks]
      }
      uplevel 1 [list ::own_set_max_transition {*}$args]
    }
  }
  read_sdc [own_readable [own_sdc $level]]
  if {$::own_stage eq "final" && $clocks eq "built"} { set_propagated_clock [all_clocks] }
}

# One line of result, printed and kept as build/own/CHECK/NAME.txt for the check's driver
proc own_result {check name verdict text} {
  file mkdir $::own_out/$check
  set line "$verdict $name $text"
  set out [open $::own_out/$check/$name.txt w]
  puts $out $line
  close $out
  puts "RESULT $line"
}
