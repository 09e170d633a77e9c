# Threshold swaps for the top's flat setup misses: chosen at SS (select), kept where hold at FF allows (check)
source scripts/own/flat_design.tcl
own_link cayenne_top
own_parasitics cayenne_top
own_constraints cayenne_top
set work $::env(FLAT_WORK)

# The own flat check reads the tiles' netlists, where sign-off and the ECO read their views,
# and the two differ by a few ps at some tile pins. Swaps stop once an endpoint has
# setup_goal, and a swap that leaves less than hold_goal through its cell at FF is dropped.
set setup_goal 3.0
set hold_goal 3.0

# Top-level RVT cells other than registers, whose LVT twin is drawn alike
proc twin_of {cell} {
  set master [get_property $cell ref_name]
  if {![regexp {^(.+)_ASAP7_75t_R$} $master -> base] || [regexp {^(DFF|SDF|DLL|DHL|ICG)} $base]} { return "" }
  if {![llength [get_lib_cells -quiet */${base}_ASAP7_75t_L]]} { return "" }
  return ${base}_ASAP7_75t_L
}

proc lib_cell {name} { lindex [get_lib_cells */$name] 0 }

proc cell_named {name} {
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $cell] != 1} { error "flat: no single instance $name" }
  return $cell
}

proc worst {side {to ""}} {
  if {$to eq ""} { return [sta::time_sta_ui [sta::worst_slack_cmd $side]] }
  set paths [find_timing_paths -path_delay $side -to $to -group_path_count 1]
  if {![llength $paths]} { return 1e9 }
  return [get_property [lindex $paths 0] slack]
}

# Select
if {$::env(FLAT_STEP) eq "select"} {
  puts [format "flat: setup at SS %.1f ps before the swaps" [worst max]]
  set items {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_goal -group_path_count 200 -endpoint_path_count 1] {
    set cells {}
    foreach point [get_property $path points] {
      if {[catch {get_cells -of_objects [get_property $point pin]} cell] || [llength $cell] != 1} continue
      set name [get_full_name $cell]
      if {[string first / $name] >= 0 || $name in $cells} continue
      set twin [twin_of $cell]
      if {$twin eq ""} continue
      lappend cells $name
      dict set twins $name $twin
      dict set objects $name $cell
    }
    lappend items [get_property $path endpoint] $cells
  }

  set swaps {}
  foreach {endpoint cells} $items {
    set before [worst max $endpoint]
    set slack $before
    while {$slack < $setup_goal && [llength $cells]} {
      set best ""
      foreach name $cells {
        set cell [dict get $objects $name]
        set original [lib_cell [get_property $cell ref_name]]
        replace_cell $cell [lib_cell [dict get $twins $name]]
        set trial [worst max $endpoint]
        replace_cell $cell $original
        if {$trial > $slack + 0.05 && ($best eq "" || $trial > $best_slack)} {
          set best $name
          set best_slack $trial
        }
      }
      if {$best eq ""} break
      set cell [dict get $objects $best]
      set original [get_property $cell ref_name]
      replace_cell $cell [lib_cell [dict get $twins $best]]
      lappend swaps [list $best $original [dict get $twins $best] [get_full_name $endpoint] $before $best_slack]
      set cells [lsearch -all -inline -not -exact $cells $best]
      set slack $best_slack
    }
    if {$slack < $setup_goal} {
      puts [format "flat: %s keeps %.1f ps of setup at SS, no swap left" [get_full_name $endpoint] $slack]
    }
  }
  set channel [open $work/swaps.txt w]
  foreach swap $swaps { puts $channel $swap }
  close $channel
  puts [format "flat: %d swaps chosen for %d endpoints under %.1f ps; setup at SS %.1f ps after them" \
    [llength $swaps] [expr {[llength $items] / 2}] $setup_goal [worst max]]
  exit
}

# Check
puts [format "flat: hold at FF %.1f ps before the swaps" [worst min]]
set channel [open $work/swaps.txt]
set swaps [split [string trim [read $channel]] \n]
close $channel
foreach swap $swaps {
  if {$swap eq ""} continue
  lassign $swap name original twin
  replace_cell [cell_named $name] [lib_cell $twin]
}
set kept {}
foreach swap $swaps {
  if {$swap eq ""} continue
  lassign $swap name original twin endpoint before after
  set cell [cell_named $name]
  set paths [find_timing_paths -path_delay min -through [get_pins -of_objects $cell -filter "direction == output"] -group_path_count 1]
  set hold [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
  if {$hold < $hold_goal} {
    replace_cell $cell [lib_cell $original]
    puts [format "flat: %s left %s, since %s would leave %.1f ps of hold at FF" $name $original $twin $hold]
    continue
  }
  lappend kept "$name $twin"
  puts [format "flat: %s %s to %s, setup at SS %.1f to %.1f ps at %s, hold at FF %.1f ps through it" \
    $name $original $twin $before $after $endpoint $hold]
}
set channel [open $work/swaps_checked.txt w]
foreach swap $kept { puts $channel $swap }
close $channel
puts [format "flat: %d swaps kept; hold at FF %.1f ps after them" [llength $kept] [worst min]]
