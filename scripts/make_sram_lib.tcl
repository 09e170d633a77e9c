#!/usr/bin/env tclsh
# Run-time copy of the SRAM Liberty view without internal power, timing untouched
#
# The shipped view charges 1.345 pJ per clock edge (about 6 mW per SRAM at 1.125 GHz), and
# signoff adds the specification's 1.0 mW per SRAM on top, so the flow and signoff read this copy.
#
# usage: tclsh scripts/make_sram_lib.tcl SOURCE.lib TARGET.lib

if {[llength $argv] != 2} {
  puts stderr "usage: make_sram_lib.tcl SOURCE.lib TARGET.lib"
  exit 2
}
lassign $argv source_path target_path

set handle [open $source_path r]
set text [read $handle]
close $handle

proc count_groups {text name} {
  return [regexp -all -- "\[^A-Za-z_\]${name}\\s*\\(\[^)\]*\\)\\s*\\\{" $text]
}

# Brace depth outside comments and strings, so a stray brace fails the run
proc brace_depth {text} {
  set depth 0
  set stripped [regsub -all {/\*.*?\*/} $text ""]
  set stripped [regsub -all {"[^"]*"} $stripped ""]
  foreach char [split $stripped ""] {
    if {$char eq "\{"} { incr depth }
    if {$char eq "\}"} { incr depth -1 }
    if {$depth < 0} { return -1 }
  }
  return $depth
}

if {[brace_depth $text] != 0} {
  puts stderr "make_sram_lib: unbalanced braces in $source_path"
  exit 1
}

set timing_before [count_groups $text timing]
set power_before [count_groups $text internal_power]
set leakage_before [regexp -all {cell_leakage_power} $text]

# Remove each internal_power group with its own line
set result ""
set position 0
set removed 0
while {[regexp -indices -start $position -- {\n[ \t]*internal_power\s*\(\s*\)\s*\{} $text match]} {
  lassign $match group_start open_end
  append result [string range $text $position [expr {$group_start - 1}]]
  set depth 1
  set index [expr {$open_end + 1}]
  set length [string length $text]
  while {$depth > 0 && $index < $length} {
    set char [string index $text $index]
    if {$char eq "\{"} { incr depth }
    if {$char eq "\}"} { incr depth -1 }
    incr index
  }
  if {$depth != 0} {
    puts stderr "make_sram_lib: internal_power group at offset $group_start never closes"
    exit 1
  }
  set position $index
  incr removed
}
append result [string range $text $position end]

# The copy must keep every timing group and the leakage, and lose every internal_power group
set problems {}
if {$power_before == 0} { lappend problems "no internal_power group found in the source" }
if {$removed != $power_before} { lappend problems "removed $removed of $power_before internal_power groups" }
if {[count_groups $result internal_power] != 0} { lappend problems "internal_power left in the copy" }
if {[count_groups $result timing] != $timing_before} { lappend problems "timing groups changed" }
if {[regexp -all {cell_leakage_power} $result] != $leakage_before} { lappend problems "leakage changed" }
if {[brace_depth $result] != 0} { lappend problems "unbalanced braces in the copy" }
if {[regsub -all {\s+} [regsub -all -- {\n[ \t]*internal_power\s*\(\s*\)\s*\{[^\{\}]*(\{[^\{\}]*\}[^\{\}]*)*\}} $text ""] ""] ne [regsub -all {\s+} $result ""]} {
  lappend problems "the copy differs from the source in more than its internal_power groups"
}
if {[llength $problems] > 0} {
  foreach problem $problems { puts stderr "make_sram_lib: $problem" }
  exit 1
}

file mkdir [file dirname $target_path]
set handle [open $target_path.part w]
puts -nonewline $handle $result
close $handle
file rename -force $target_path.part $target_path
puts "make_sram_lib: $target_path, $removed internal_power groups removed, $timing_before timing groups kept"
