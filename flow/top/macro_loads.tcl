# Buffers for nets that drive many SRAM inputs
# A net that drives more than a group's worth of SRAM input pins (5 fF each) gets one
# buffer for each group of those pins, in order along the SRAM's pin edge and placed in
# the pin room beside that edge (sram_pin_edge); the net then drives only the group buffers and its other loads.
# Without this, repair_design strung a chain of six buffers along the pin edge for the
# collar's 48 constant-data bits of SRAM 4 (pattern AND select), and the path took 868 ps
# at SS from the collar's register to the last SRAM pin.

proc split_macro_loads {block macro_pattern group_size buffer_cell pin_room} {
  set dbu [$block getDbUnitsPerMicron]
  set nets 0
  set buffers 0
  # Clock nets are left to the tree stage, which takes the SRAMs' clock pins off them.
  set clock_nets {}
  foreach clock [get_clocks *] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL"} { error "split_macro_loads: clock source [get_full_name $source] is no port" }
      lappend clock_nets [[$bterm getNet] getName]
    }
  }
  if {![llength $clock_nets]} { error "split_macro_loads: no clock net found" }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getName] in $clock_nets} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match $macro_pattern [[$inst getMaster] getName]]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} { error "split_macro_loads: no shape for [$inst getName]/[[$iterm getMTerm] getName]" }
      lassign [sram_pin_edge $inst] edge side
      lappend loads [list $iterm $x $y $edge $side]
    }
    if {[llength $loads] <= $group_size} continue
    incr nets
    set loads [lsort -integer -index 2 [lsort -integer -index 1 $loads]]
    set index 0
    for {set first 0} {$first < [llength $loads]} {incr first $group_size} {
      set group [lrange $loads $first [expr {$first + $group_size - 1}]]
      set pins [lmap load $group { set iterm [lindex $load 0]; format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
      set ys [lmap load $group { lindex $load 2 }]
      set y [expr {double([tcl::mathop::+ {*}$ys]) / [llength $ys] / $dbu}]
      lassign [lrange [lindex $group 0] 3 4] edge side
      set x [expr {double($edge) / $dbu + $side * $pin_room / 2.0}]
      set name [format "sram_load_%s_%d" [regsub -all {[^A-Za-z0-9_]} [$net getName] _] $index]
      insert_buffer -net [$net getName] -load_pins [get_pins $pins] -buffer_cell $buffer_cell \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
      incr index
      incr buffers
    }
  }
  return [list $nets $buffers]
}
