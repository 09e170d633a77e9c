# cayenne_tile finish: fill, final database and DEF, GDS, picture
source flow/common/platform.tcl
source flow/tile/settings.tcl
set out $::env(TILE_BUILD)
set reports $out/reports
file mkdir $reports
set_thread_count $threads

read_db $out/7_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fill
# Each gap takes fill of its neighbours' threshold voltage, so the RVT twins of the
# platform's list are added.
filler_placement [concat $filler_cells [lmap cell $filler_cells { string map {_75t_L _75t_R} $cell }]]
global_connect
check_placement -verbose

# Every site of every row must be covered, taps and fill included.
set covered [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict incr covered [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
set gaps {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set length [expr {[$box xMax] - [$box xMin]}]
  set filled [expr {[dict exists $covered [$box yMin]] ? [dict get $covered [$box yMin]] : 0}]
  if {$filled != $length} { lappend gaps [format "%s %.3f of %.3f um" [$row getName] [expr {double($filled) / $dbu}] [expr {double($length) / $dbu}]] }
}
if {[llength $gaps]} { error "fill: [llength $gaps] rows not filled, first [lindex $gaps 0]" }
puts "fill: [llength [$block getRows]] rows filled"

# Final database
write_db $out/final.odb
write_def $out/final.def

# GDS, by flow/common/stream.py
set lefs [list $tech_lef {*}[lmap tag {L R} { dict get $cell_lefs $tag }]]
set kit_gds [lmap tag {L R} { dict get $cell_gds $tag }]
set stream_log [exec klayout -b -rd tech_file=$kit_dir/KLayout/asap7.lyt -rd lef_files=[join $lefs] \
  -rd kit_gds=[join $kit_gds] -rd in_def=$out/final.def -rd design=$top -rd out_file=$out/final.gds \
  -r flow/common/stream.py 2>@1]
puts $stream_log
# A via whose layers KLayout can't find is left out with only a warning.
if {[regexp -line {^Warning: (Cannot|Unable|.*not found).*$} $stream_log problem]} { error "stream: $problem" }

# Picture, reduced to 16 colours to stay small
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/final_full.png
exec convert $out/final_full.png -colors 16 PNG8:$reports/final.png
report_design_area
