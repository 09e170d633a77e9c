# Abstract LEF of the placed cayenne_tile, read by the top as a macro
source flow/common/platform.tcl
source flow/tile/settings.tcl

read_lef $tech_lef
foreach tag [dict keys $cell_lefs] { read_lef [dict get $cell_lefs $tag] }
read_db $::env(VIEW_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL" || [llength [$supply getBTerms]] == 0} {
    error "abstract: $net has no block pin in $::env(VIEW_DB)"
  }
}

file mkdir $::env(VIEW_OUT)
set lef $::env(VIEW_OUT)/cayenne_tile.lef
write_abstract_lef -bloat_occupied_layers $lef

# M6 along the ring edges
# The bloated abstract makes each layer one obstruction over the whole tile. On M6 that is a
# wide shape, which asks 72 nm of the top's M6 (the kit's spacing table; 32 nm beside a
# narrow shape), and the ring pins' escapes at the wrap edges kept markers at 61 nm from the
# tiles' west and east edges to the end of the top's route (top run 9's record). The tile's
# only M6 is its supply straps, which the abstract gives as VDD and VSS pin shapes. So the M6
# obstruction starts ring_edge_band inside the west and east edges, and the straps alone
# stand in that band, as they are drawn. The script fails if anything else is on M6 there.
set band [expr {round($ring_edge_band * $dbu)}]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
if {[$die xMin] != 0 || [$die yMin] != 0} { error "abstract: die does not start at the origin" }

# Supply straps on M6: boxes across the whole width; vias onto M6 inside a strap's height
set straps {}
set strap_vias {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        if {[[$via getTopLayer] getName] eq "M6" || [[$via getBottomLayer] getName] eq "M6"} {
          lappend strap_vias [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      } elseif {[[$sbox getTechLayer] getName] eq "M6"} {
        if {[$sbox xMin] > 0 || [$sbox xMax] < $width} {
          if {[$sbox xMin] < $band || [$sbox xMax] > $width - $band} {
            error "abstract: $net M6 box [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] ends in an edge band"
          }
          continue
        }
        lappend straps [list [$sbox yMin] [$sbox yMax]]
      }
    }
  }
}
if {![llength $straps]} { error "abstract: no M6 supply strap across the tile" }
foreach box $strap_vias {
  lassign $box x0 y0 x1 y1
  if {$x0 >= $band && $x1 <= $width - $band} continue
  set inside 0
  foreach strap $straps {
    if {$y0 >= [lindex $strap 0] && $y1 <= [lindex $strap 1]} { set inside 1; break }
  }
  if {!$inside} { error "abstract: supply via at $box reaches M6 in an edge band outside the straps" }
}

# Signal wires: none on M6 (the tile routes signals on M2 to M5)
set m6_vias {}
foreach via [[ord::get_db_tech] getVias] {
  if {[[$via getTopLayer] getName] eq "M6" || [[$via getBottomLayer] getName] eq "M6"} { lappend m6_vias [$via getName] }
}
foreach via [$block getVias] {
  if {[[$via getTopLayer] getName] eq "M6" || [[$via getBottomLayer] getName] eq "M6"} { lappend m6_vias [$via getName] }
}
set def [file join $::env(VIEW_OUT) abstract_check.def]
write_def $def
set channel [open $def]
set in_nets 0
set signal_m6 0
set net_lines 0
while {[gets $channel line] >= 0} {
  if {[regexp {^NETS } $line]} { set in_nets 1; continue }
  if {[regexp {^END NETS} $line]} { set in_nets 0; continue }
  if {!$in_nets} continue
  incr net_lines
  if {[regexp {(^|[ (])M6( |$)} $line]} { incr signal_m6; continue }
  foreach name $m6_vias {
    if {[regexp "(^| )[string map {. \\.} $name]( |$)" $line]} { incr signal_m6; break }
  }
}
close $channel
file delete $def
if {!$net_lines} { error "abstract: no NETS section read from the tile's DEF" }
if {$signal_m6} { error "abstract: $signal_m6 lines of the tile's signal routing use M6" }

# The obstruction
set channel [open $lef]
set text [read $channel]
close $channel
proc um {value} { return [format %.4f [expr {double($value) / $::dbu}]] }
set obs [string first "  OBS" $text]
if {$obs < 0} { error "abstract: no OBS section in the LEF" }
set number {[0-9]+(?:\.[0-9]+)?}
if {[regexp -all -start $obs {LAYER M6 ;} $text] != 1} { error "abstract: not one M6 obstruction in the LEF" }
if {![regexp -indices -start $obs "LAYER M6 ;\\s*RECT\\s+($number) ($number) ($number) ($number) ;" $text match x0 y0 x1 y1]} {
  error "abstract: no M6 obstruction in the LEF"
}
set box {}
foreach index [list $x0 $y0 $x1 $y1] { lappend box [string range $text {*}$index] }
if {[um 0] != [um [expr {round([lindex $box 0] * $dbu)}]] || [um 0] != [um [expr {round([lindex $box 1] * $dbu)}]] ||
    [um $width] != [um [expr {round([lindex $box 2] * $dbu)}]] || [um $height] != [um [expr {round([lindex $box 3] * $dbu)}]]} {
  error "abstract: the M6 obstruction $box is not the whole tile"
}
set rect "[um $band] 0 [um [expr {$width - $band}]] [um $height]"
set text "[string range $text 0 [expr {[lindex $x0 0] - 1}]]$rect[string range $text [expr {[lindex $y1 1] + 1}] end]"
set channel [open $lef w]
puts -nonewline $channel $text
close $channel
puts "abstract: M6 obstruction from [um $band] to [um [expr {$width - $band}]] um, [llength $straps] M6 straps, $net_lines DEF net lines read"
