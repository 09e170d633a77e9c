# cayenne_top finish: fill, final database and DEF, GDS with the tile's layout, picture
source flow/common/platform.tcl
source flow/top/settings.tcl
set out $::env(TOP_BUILD)
set reports $out/reports
file mkdir $reports
set_thread_count $threads

read_db $out/$::env(TOP_FINISH_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A net named like a cell cannot stand in the Verilog netlist (Yosys stops on it), so such a
# net gets _net appended. The tree stage of 5d44d0a named the nets of its register-tree delay
# buffers after the buffers.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] eq "NULL"} continue
  set name "[$net getName]_net"
  if {[$block findNet $name] ne "NULL"} { error "finish: cannot rename net [$net getName], $name exists" }
  $net rename $name
  incr renamed
}
puts "finish: $renamed nets renamed apart from their cells"

# Fill
# Each gap takes fill of its neighbours' threshold voltage, so the RVT twins of the
# platform's list are added.
filler_placement [concat $filler_cells [lmap cell $filler_cells { string map {_75t_L _75t_R} $cell }]]
global_connect
check_placement -verbose

# Every site of every row must be covered, since the rows are cut around the macros.
set covered [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
}
set gaps {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set filled 0
  if {[dict exists $covered [$box yMin]]} {
    foreach span [dict get $covered [$box yMin]] {
      lassign $span x0 x1
      set x0 [expr {max($x0, [$box xMin])}]
      set x1 [expr {min($x1, [$box xMax])}]
      if {$x1 > $x0} { incr filled [expr {$x1 - $x0}] }
    }
  }
  set length [expr {[$box xMax] - [$box xMin]}]
  if {$filled != $length} { lappend gaps [format "%s %.3f of %.3f um" [$row getName] [expr {double($filled) / $dbu}] [expr {double($length) / $dbu}]] }
}
if {[llength $gaps]} { error "fill: [llength $gaps] rows not filled, first [lindex $gaps 0]" }
puts "fill: [llength [$block getRows]] rows filled"

# Final database
write_db $out/final.odb
write_def $out/final.def

# GDS, by flow/common/stream.py: the tile comes in from its own final GDS. The SRAM model
# has no layout, so it is the only cell left empty, as a black box.
set lefs [lmap lef [list $tech_lef {*}[lmap tag {L R} { dict get $cell_lefs $tag }] $::env(SRAM_LEF) $::env(TILE_LEF)] { file normalize $lef }]
set kit_gds [lmap tag {L R} { dict get $cell_gds $tag }]
set stream_log [exec klayout -b -rd tech_file=$kit_dir/KLayout/asap7.lyt -rd lef_files=[join $lefs] \
  -rd kit_gds=[join $kit_gds] -rd block=cayenne_tile -rd block_gds=[file normalize $::env(TILE_GDS)] \
  -rd black_boxes=fakeregfile_64x64 -rd in_def=$out/final.def -rd design=$top -rd out_file=$out/final.gds \
  -r flow/common/stream.py 2>@1]
puts $stream_log
if {[regexp -line {^Warning: (Cannot|Unable|.*not found).*$} $stream_log problem]} { error "stream: $problem" }

# Picture, reduced to 16 colours to stay small
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/final_full.png
exec convert $out/final_full.png -colors 16 PNG8:$reports/final.png
report_design_area
