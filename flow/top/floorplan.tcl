# cayenne_top floorplan: outline, tiles, SRAM groups, pins and taps
source flow/common/platform.tcl
source flow/top/settings.tcl
set out $::env(TOP_BUILD)
set reports $out/reports
file mkdir $reports
set_thread_count $threads

# Views and netlist
read_lef $tech_lef
foreach tag [dict keys $cell_lefs] { read_lef [dict get $cell_lefs $tag] }
read_lef $::env(SRAM_LEF)
read_lef $::env(TILE_LEF)
read_verilog $out/1_synth.v
link_design $top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} { return [expr {double($value) / $::dbu}] }
proc snap {value step} { return [expr {round(round($value / $step) * $step * 1000) / 1000.0}] }
proc snap_down {value step} { return [expr {round(floor($value / $step + 1e-9) * $step * 1000) / 1000.0}] }

# Macros by query
set tile_master [[ord::get_db] findMaster cayenne_tile]
set sram_master [[ord::get_db] findMaster fakeregfile_64x64]
set tiles [dict create]
set srams [dict create]
set own_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {$master eq $tile_master} {
    if {![regexp {^u_stop([0-7])$} $name -> stop]} { error "floorplan: tile $name is not u_stop<n>" }
    dict set tiles $stop $inst
  } elseif {$master eq $sram_master} {
    if {![regexp {u_rb([0-7])[./\\]+u_ram([0-4])$} $name -> stop ram]} { error "floorplan: SRAM $name is not u_rb<n>.u_ram<m>" }
    dict set srams $stop $ram $inst
  } else {
    set own_area [expr {$own_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
if {[dict size $tiles] != 8} { error "floorplan: [dict size $tiles] tiles found, 8 expected" }
foreach stop [dict keys $tiles] {
  if {![dict exists $srams $stop] || [dict size [dict get $srams $stop]] != 5} { error "floorplan: stop $stop has no group of five SRAMs" }
}

set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# Outline
# Width follows the tiles, columns and channels. Height takes the two rows and the middle
# channel, and the edge zones for the SRAM groups grow until tiles, SRAMs and the top's own
# cells (grown for scan, tree, repair and hold buffers) fill the core to the target.
set macro_area [expr {8 * $tile_width * $tile_height + 40 * $sram_width * $sram_height}]
set placed_area [expr {$macro_area + $own_area * $top_cell_growth}]
set core_width [expr {$west_column + 4 * $tile_width + 3 * $tile_channel + $east_column}]
set core_height [expr {$placed_area / $target_utilization / $core_width}]
set edge_zone [expr {($core_height - 2 * $tile_height - $row_channel) / 2}]
set edge_zone_min [expr {$sram_gap + $sram_height + 2 * $pin_depth + $macro_y_step}]
if {$edge_zone < $edge_zone_min} {
  puts "floorplan: edge zone [format %.1f $edge_zone] um is under the SRAMs' [format %.1f $edge_zone_min], grown to fit"
  set edge_zone $edge_zone_min
}
set edge_zone [snap [expr {$edge_zone + $core_margin}] $macro_y_step]
set die_width [snap [expr {$core_width + 2 * $core_margin}] $macro_x_step]
set die_height [expr {2 * $edge_zone + [snap [expr {2 * $tile_height + $row_channel}] $macro_y_step]}]
set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source $kit_tracks_script

# Track offset and pitch of a layer, in dbu
proc track_step {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set origin [expr {$axis eq "x" ? [lindex [$grid getGridX] 0] : [lindex [$grid getGridY] 0]}]
  set pitch [expr {$axis eq "x" ? [lindex [$grid getGridX] 1] - $origin : [lindex [$grid getGridY] 1] - $origin}]
  return [list [expr {$origin % $pitch}] $pitch]
}

# Shift a turned tile up until pins on the layer land on tracks: a pin at offset + k * pitch
# inside the tile lies at origin + size - offset - k * pitch once turned.
proc turned_on_track {origin size layer axis} {
  lassign [track_step $layer $axis] offset pitch
  set origin [expr {round($origin * $::dbu)}]
  set size [expr {round($size * $::dbu)}]
  set shift [expr {((2 * $offset - $origin - $size) % $pitch + $pitch) % $pitch}]
  return [expr {double($origin + $shift) / $::dbu}]
}

# Tiles
# North row west to east in R0, south row east to west in R180, so every link is a straight
# run across one channel and the south tiles' agent pins face the south edge. The turned
# tiles are shifted onto the M5 and M4 tracks. Their M3 pins then lie half a track off,
# because no shift puts both vertical layers of a turned tile on track, and the router
# reaches them with a jog.
set south_y [turned_on_track $edge_zone $tile_height M4 y]
set north_y [snap [expr {$die_height - $edge_zone - $tile_height}] $macro_y_step]
for {set column 0} {$column < 4} {incr column} {
  set x [snap [expr {$core_margin + $west_column + $column * ($tile_width + $tile_channel)}] $macro_x_step]
  set north [dict get $tiles $column]
  set south [dict get $tiles [expr {7 - $column}]]
  place_macro -macro_name [$north getName] -location [list $x $north_y] -orientation R0 -exact
  place_macro -macro_name [$south getName] -location [list [turned_on_track $x $tile_width M5 x] $south_y] \
    -orientation R180 -exact
}

# Mean x of a tile's pins, as placed: one pin by name, or all that match a pattern
proc tile_pin_x {inst pattern {exact 0}} {
  set sum 0.0
  set count 0
  set transform [$inst getTransform]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {$exact ? [$mterm getName] ne $pattern : ![string match $pattern [$mterm getName]]} continue
    foreach mpin [$mterm getMPins] {
      set box [lindex [$mpin getGeometry] 0]
      set point [odb::Point x [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      $transform apply $point
      set sum [expr {$sum + [$point getX]}]
      incr count
    }
  }
  if {!$count} { error "floorplan: [$inst getName] has no pin $pattern" }
  return [expr {$sum / $count / $::dbu}]
}

# SRAM groups
# Five SRAMs in a row between each tile and the die edge, centred on the tile's buffer pins.
# Each SRAM has a slot of its width and its pin room; its pins face the group's middle, so the
# SRAMs in sram_mirrored sit at the west end of their slot in MY, with the room on their east
# side, and the others at the east end in R0, with the room on their west side.
set group_width [expr {5 * ($sram_pin_room + $sram_width)}]
dict for {stop group} $srams {
  set tile [dict get $tiles $stop]
  set centre [tile_pin_x $tile rb_*]
  set x [expr {$centre - $group_width / 2}]
  set tile_box [$tile getBBox]
  if {$stop < 4} {
    set y [snap [expr {[microns [$tile_box yMax]] + $sram_gap}] $macro_y_step]
  } else {
    set y [snap_down [expr {[microns [$tile_box yMin]] - $sram_gap - $sram_height}] $macro_y_step]
  }
  for {set ram 0} {$ram < 5} {incr ram} {
    set mirrored [expr {$ram in $sram_mirrored}]
    set sram_x [snap [expr {$x + $ram * ($sram_pin_room + $sram_width) + ($mirrored ? 0 : $sram_pin_room)}] $macro_x_step]
    place_macro -macro_name [[dict get $group $ram] getName] -location [list $sram_x $y] \
      -orientation [expr {$mirrored ? "MY" : "R0"}] -exact
  }
}

# Pin slots on the tracks of one layer, nearest free one to a wanted place
proc track_grid {layer axis} {
  global track_cache
  if {![info exists track_cache($layer,$axis)]} {
    set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set track_cache($layer,$axis) [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  }
  return $track_cache($layer,$axis)
}
set used_tracks [dict create]
proc free_track {layer axis wanted edge} {
  global used_tracks
  set grid [track_grid $layer $axis]
  set index [lsearch -bisect -integer $grid [expr {int($wanted * $::dbu)}]]
  if {$index < 0} { set index 0 }
  for {set offset 0} {$offset < 200} {incr offset} {
    foreach candidate [list [expr {$index + $offset}] [expr {$index - $offset}]] {
      if {$candidate < 0 || $candidate >= [llength $grid]} continue
      # every second track, so that neighbouring pins keep a free track between them
      if {$candidate % 2} continue
      if {[dict exists $used_tracks $edge,$layer,$candidate]} continue
      dict set used_tracks $edge,$layer,$candidate 1
      return [microns [lindex $grid $candidate]]
    }
  }
  error "floorplan: no free $layer track near $wanted"
}
proc layer_width {layer} { return [microns [[[ord::get_db_tech] findLayer $layer] getWidth]] }

# Agent pins
# Each top port lies at the edge straight above (north) or below (south) its tile pin,
# alternating between the two vertical layers.
set agent_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^stop([0-7])_((inj|ej)_.*)$} $name -> stop tile_pin]} continue
  set x [tile_pin_x [dict get $tiles $stop] $tile_pin 1]
  set layer [lindex $agent_pin_layers [expr {$agent_count % [llength $agent_pin_layers]}]]
  set x [free_track $layer x $x [expr {$stop < 4 ? "north" : "south"}]]
  set y [expr {$stop < 4 ? $die_height - $pin_depth / 2 : $pin_depth / 2}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list [layer_width $layer] $pin_depth] \
    -force_to_die_boundary
  incr agent_count
}

# West pins
# APB and TAP to the north of the clock entry, which sits on the middle channel's
# axis, and the scan pins around it, since their chains run along that channel.
set west_groups {
  {apb_*}
  {tap_*}
  {core_clk core_rst_n apb_clk}
  {test_mode scan_en}
  {scan_in* scan_out*}
}
set west_pins {}
foreach group $west_groups {
  set members {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $group {
      if {[string match $pattern $name] && $name ni $west_pins && $name ni $members} { lappend members $name }
    }
  }
  lappend west_pins {*}[lsort -dictionary $members]
}
set middle [expr {$die_height / 2}]
set west_step 0.384
set west_top [expr {$middle + 50.0}]
set index 0
foreach name $west_pins {
  set layer [lindex $west_pin_layers [expr {$index % [llength $west_pin_layers]}]]
  set y [free_track $layer y [expr {$west_top - $index * $west_step / 2}] west]
  place_pin -pin_name $name -layer $layer -location [list [expr {$pin_depth / 2}] $y] \
    -pin_size [list $pin_depth [layer_width $layer]] -force_to_die_boundary
  incr index
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "floorplan: pins left unplaced: [lrange $unplaced 0 20]" }

# Room for the wrap links
# Each wrap edge carries 280 ring pins on every other M4 track, and the links turn there to run
# along the edge to the other row. With rows up to the tiles' halo, the placement's repair put
# each link's buffer next to the pin it drives, so that 560 nets dropped from M4 to cell pins
# within about a micron of the tiles; the detailed route of top run 8 then kept 19 to 28 spacing
# markers against the tiles' obstructions at those edges and did not converge. No rows are made
# within wrap_room of the wrap edges, from the south tile's foot to the north tile's head, so
# that the pins' escapes and the links' run along the edge have free tracks and any buffer sits
# beyond them. The inner edges face straight links across one channel and keep the halo only.
proc trim_rows {block x_lo x_hi y_lo y_hi} {
  set trimmed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y_hi || [$box yMax] <= $y_lo || [$box xMin] >= $x_hi || [$box xMax] <= $x_lo} continue
    set site [$row getSite]
    set step [$row getSpacing]
    lassign [$row getOrigin] x0 y0
    set x_end [expr {$x0 + [$row getSiteCount] * $step}]
    set left [expr {max(0, ($x_lo - $x0) / $step)}]
    set right_x [expr {$x0 + max(0, ($x_hi - $x0 + $step - 1) / $step) * $step}]
    set right [expr {max(0, ($x_end - $right_x) / $step)}]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    if {$left > 0} { odb::dbRow_create $block ${name}_a $site $x0 $y0 $orient $direction $left $step }
    if {$right > 0} { odb::dbRow_create $block ${name}_b $site $right_x $y0 $orient $direction $right $step }
    incr trimmed
  }
  return $trimmed
}
set room [expr {round($wrap_room * $dbu)}]
set halo [expr {round($tile_halo * $dbu)}]
foreach {north south side} {0 7 west 3 4 east} {
  set n_box [[dict get $tiles $north] getBBox]
  set s_box [[dict get $tiles $south] getBBox]
  set y_lo [expr {min([$n_box yMin], [$s_box yMin]) - $halo}]
  set y_hi [expr {max([$n_box yMax], [$s_box yMax]) + $halo}]
  if {$side eq "west"} {
    set edge [expr {min([$n_box xMin], [$s_box xMin])}]
    set trimmed [trim_rows $block [expr {$edge - $room}] $edge $y_lo $y_hi]
  } else {
    set edge [expr {max([$n_box xMax], [$s_box xMax])}]
    set trimmed [trim_rows $block $edge [expr {$edge + $room}] $y_lo $y_hi]
  }
  if {!$trimmed} { error "floorplan: no rows found along the $side wrap edge" }
  puts "floorplan: $trimmed rows cut $wrap_room um from the $side wrap edge"
}

# Taps, with rows cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $tile_halo -halo_width_y $tile_halo

# Checks: macros inside the die, on the grid and apart, macro pins on their tracks
set die [$block getDieArea]
set problems {}
set macros [concat [dict values $tiles] [lmap {stop group} $srams {dict values $group}]]
set macros [concat {*}$macros]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend problems "[$inst getName] outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % int($manufacturing_grid * $dbu) || $y % int($manufacturing_grid * $dbu)} {
    lappend problems "[$inst getName] off the manufacturing grid"
  }
  $inst setPlacementStatus FIRM
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
set off_track 0
set signal_pins 0
set off_by_master [dict create]
foreach inst $macros {
  set transform [$inst getTransform]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      set box [lindex [$mpin getGeometry] 0]
      set layer [[$box getTechLayer] getName]
      set point [odb::Point x [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      $transform apply $point
      set vertical [expr {[[$box getTechLayer] getDirection] eq "VERTICAL"}]
      set grid [track_grid $layer [expr {$vertical ? "x" : "y"}]]
      set value [expr {$vertical ? [$point getX] : [$point getY]}]
      incr signal_pins
      if {[lsearch -exact -integer -sorted $grid $value] < 0} {
        incr off_track
        dict incr off_by_master "[[$inst getMaster] getName] [$inst getOrient] $layer"
      }
    }
  }
}
dict for {key count} $off_by_master {
  if {$key eq "cayenne_tile R180 M3"} continue
  lappend problems "$count pins of $key off their tracks"
}

# Report
set core_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]
set report [open $reports/2_floorplan.txt w]
puts $report [format "die_um              %.3f x %.3f" $die_width $die_height]
puts $report [format "core_um2            %.1f" $core_area]
puts $report [format "tile_um             %.3f x %.3f" $tile_width $tile_height]
puts $report [format "edge_zone_um        %.3f" $edge_zone]
puts $report [format "wrap_room_um        %.3f (no rows along the wrap edges)" $wrap_room]
puts $report [format "macro_area_um2      %.1f" $macro_area]
puts $report [format "own_cell_area_um2   %.1f (grown %.1f)" $own_area [expr {$own_area * $top_cell_growth}]]
puts $report [format "utilization_pct     %.1f (with growth)" [expr {100 * $placed_area / $core_area}]]
puts $report [format "agent_pins          %d" $agent_count]
puts $report [format "west_pins           %d" [llength $west_pins]]
puts $report [format "macro_pins_on_track %d of %d" [expr {$signal_pins - $off_track}] $signal_pins]
dict for {key count} $off_by_master { puts $report [format "off_track           %d (%s)" $count $key] }
foreach inst $macros {
  set box [$inst getBBox]
  puts $report [format "%-16s %-6s %9.3f %9.3f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
foreach problem $problems { puts $report "problem: $problem" }
close $report
if {[llength $problems]} { error "floorplan: [join $problems {; }]" }

write_db $out/2_floorplan.odb
