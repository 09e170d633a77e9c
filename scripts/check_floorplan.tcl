# Floorplan and scan targets of cayenne_tile, checked on a placed or later database
#   CHECK_DB=build/cayenne_tile/4_place.odb openroad -no_init -exit scripts/check_floorplan.tcl
# Exit status 1 on any failed item, on an error, or when the database can't be read.

set failures 0
set notes {}

proc result {verdict name detail} {
  puts [format "%-5s %-22s %s" $verdict $name $detail]
  if {$verdict eq "FAIL"} { incr ::failures }
}

proc check {condition name detail} {
  result [expr {[uplevel 1 [list expr $condition]] ? "PASS" : "FAIL"}] $name $detail
}

proc um {value} { return [expr {double($value) / $::dbu}] }

proc run_checks {} {
  source flow/tile/settings.tcl
  if {![info exists ::env(CHECK_DB)]} { error "CHECK_DB is not set" }
  if {![file readable $::env(CHECK_DB)]} { error "cannot read $::env(CHECK_DB)" }
  read_db $::env(CHECK_DB)
  set block [ord::get_db_block]
  if {$block eq "NULL"} { error "$::env(CHECK_DB) holds no block" }
  set ::dbu [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]

  # Flow settings
  check {$tap_distance <= 30} settings/tap_distance "$tap_distance um (kit limit 30)"
  check {$max_signal_layer eq "M5" && [lindex [split $signal_layers -] end] eq "M5"} settings/signal_layers \
    "routing $signal_layers, top $max_signal_layer"
  check {$supply_layer eq "M6"} settings/supply_layer $supply_layer
  check {$scan_chains == 14 && $scan_chain_limit <= 600 && $scan_balance <= 0.05} settings/scan \
    "$scan_chains chains, at most $scan_chain_limit, balance $scan_balance"

  # Outline
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set width [um [$die dx]]
  set height [um [$die dy]]
  set aspect [expr {$width / $height}]
  check {$aspect >= 1.8 && $aspect <= 2.2} outline/aspect [format "%.2f x %.2f um, %.2f:1 east-west" $width $height $aspect]

  # Utilization
  # The band is 58% plus or minus 3 points on a routed tile. The outline leaves the
  # growth that the tree, repair and hold buffers brought in a routed run, so a placed
  # tile is held to 58% less that growth, with the same band.
  check {$target_utilization == 0.58} settings/utilization [format "target %.0f%%, growth %.2f" [expr {$target_utilization * 100}] $tree_repair_growth]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
  }
  set target [expr {$routed ? $target_utilization : $target_utilization / $tree_repair_growth}]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {$cell_area / $core_area}]
  check {abs($utilization - $target) <= 0.03} utilization \
    [format "%.1f%% (%s, band %.1f%% to %.1f%%, cells and taps over the core)" [expr {$utilization * 100}] \
      [expr {$routed ? "routed" : "placed"}] [expr {($target - 0.03) * 100}] [expr {($target + 0.03) * 100}]]

  # Threshold voltage mix
  set logic_cells 0
  set slvt_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr logic_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt_cells }
  }
  set slvt_share [expr {$logic_cells ? double($slvt_cells) / $logic_cells : 1.0}]
  check {$logic_cells && $slvt_share <= 0.25} vt/slvt_share \
    [format "%d of %d cells SLVT (%.1f%%, at most 25%%)" $slvt_cells $logic_cells [expr {$slvt_share * 100}]]

  # Taps: every cell near a tap along both of its wells, that is in its own row or
  # in the row that shares the well
  set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  set core_bottom [um [$core yMin]]
  set taps {}
  set cells {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set row [expr {int(round(([um [$box yMin]] - $core_bottom) / $row_height))}]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      dict lappend taps $row $x
    } elseif {[[$inst getMaster] getType] ni {CORE_SPACER}} {
      lappend cells [list [$inst getName] $row $x]
    }
  }
  dict for {row xs} $taps { dict set taps $row [lsort -real $xs] }
  set worst 0.0
  set worst_cell ""
  foreach cell $cells {
    lassign $cell name row x
    foreach pair [list [list $row [expr {$row - 1}]] [list $row [expr {$row + 1}]]] {
      set nearest 1e9
      foreach neighbour $pair {
        if {![dict exists $taps $neighbour]} continue
        set xs [dict get $taps $neighbour]
        set index [lsearch -real -sorted -bisect $xs $x]
        foreach candidate [list $index [expr {$index + 1}]] {
          if {$candidate >= 0 && $candidate < [llength $xs]} {
            set nearest [expr {min($nearest, abs([lindex $xs $candidate] - $x))}]
          }
        }
      }
      if {$nearest > $worst} { set worst $nearest; set worst_cell $name }
    }
  }
  check {$worst <= 30.0 && [llength $cells]} taps [format "farthest cell %.1f um from a tap (%s), limit 30" $worst $worst_cell]

  # Pins: side, layer and order
  set xmax [$die xMax]
  set ymax [$die yMax]
  set sides {}
  set centres {}
  set layers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
    if {![llength $boxes]} { dict set sides $name none; continue }
    set box [lindex $boxes 0]
    dict set layers $name [[$box getTechLayer] getName]
    if {[$box xMin] == [$die xMin]} {
      dict set sides $name west
    } elseif {[$box xMax] == $xmax} {
      dict set sides $name east
    } elseif {[$box yMin] == [$die yMin]} {
      dict set sides $name south
    } elseif {[$box yMax] == $ymax} {
      dict set sides $name north
    } else {
      dict set sides $name inside
    }
    dict set centres $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set north_groups {inj_req_* inj_rsp_* {rb_wen rb_waddr* rb_wdata*} {rb_ren rb_raddr* rb_rdata*} ej_req_* ej_rsp_*}
  set south_groups {clk rst_n stop_id* {cfg_valid cfg_write cfg_stop* cfg_pool* cfg_wdata* cfg_rdata*} scan_en scan_in* scan_out*}
  set wrong {}
  dict for {name side} $sides {
    if {[string match ring_in_* $name]} {
      set expected west
    } elseif {[string match ring_out_* $name]} {
      set expected east
    } elseif {[regexp {^(inj|ej|rb)_} $name]} {
      set expected north
    } else {
      set expected south
    }
    if {$side ne $expected} { lappend wrong "$name on $side, not $expected" }
  }
  check {![llength $wrong]} pins/sides [expr {[llength $wrong] ? [lrange $wrong 0 4] : "[dict size $sides] signal pins"}]

  set unequal {}
  dict for {name side} $sides {
    if {![string match ring_in_* $name]} continue
    set partner [string map {ring_in_ ring_out_} $name]
    if {![dict exists $centres $name] || ![dict exists $centres $partner] ||
        [lindex [dict get $centres $name] 1] != [lindex [dict get $centres $partner] 1]} {
      lappend unequal $name
    }
  }
  check {![llength $unequal]} pins/ring_heights [expr {[llength $unequal] ? [lrange $unequal 0 4] : "every ring_in at its ring_out height"}]

  foreach {edge groups} [list north $north_groups south $south_groups] {
    set spans {}
    foreach group $groups {
      set xs {}
      dict for {name centre} $centres {
        foreach pattern $group {
          if {[string match $pattern [regsub {\[.*} $name ""]] || [string match $pattern $name]} { lappend xs [lindex $centre 0] }
        }
      }
      lappend spans [list $group [expr {[llength $xs] ? [tcl::mathfunc::min {*}$xs] : -1}] [expr {[llength $xs] ? [tcl::mathfunc::max {*}$xs] : -1}]]
    }
    set ordered 1
    for {set index 1} {$index < [llength $spans]} {incr index} {
      set before [lindex $spans [expr {$index - 1}]]
      set after [lindex $spans $index]
      if {[lindex $before 1] < 0 || [lindex $after 1] < 0 || [lindex $before 2] >= [lindex $after 1]} { set ordered 0 }
    }
    check $ordered pins/${edge}_order "groups west to east: [lmap span $spans {lindex $span 0}]"
  }

  set top_level [[$tech findLayer M5] getRoutingLevel]
  set high {}
  dict for {name layer} $layers {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level || [[$tech findLayer $layer] getRoutingLevel] < 1} { lappend high "$name on $layer" }
  }
  check {![llength $high]} pins/layers [expr {[llength $high] ? [lrange $high 0 4] : "signal pins on [lsort -unique [dict values $layers]]"}]

  # Signal wires on M1 to M5 only
  set high_wires 0
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {[$decoder getLayer] ne "NULL" && [[$decoder getLayer] getRoutingLevel] > $top_level} { incr high_wires; break }
    }
  }
  check {!$high_wires} wires/layers "$routed routed signal nets, $high_wires with wire above M5"

  # Power on M6: supply pins there and no strap above it
  set supply_pins {}
  set top_strap 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend supply_pins [[$box getTechLayer] getName] }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set top_strap [expr {max($top_strap, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  set supply_layers [lsort -unique $supply_pins]
  check {$supply_layers eq "M6" && $top_strap == [[$tech findLayer M6] getRoutingLevel]} power \
    "supply pins on $supply_layers ([llength $supply_pins] shapes), top strap layer M$top_strap"

  # Scan: every flop a scan flop
  set plain {}
  set scan_flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} { lappend plain [$inst getName] }
    if {[string match SDF* $master]} { lappend scan_flops $inst }
  }
  check {![llength $plain] && [llength $scan_flops]} scan/flops \
    "[llength $scan_flops] scan flops, [llength $plain] plain[expr {[llength $plain] ? ": [lrange $plain 0 2]" : ""}]"

  # Scan chains, traced from each scan_in through buffers to the lockup latch and scan_out
  set stitched 0
  set chained {}
  set lengths {}
  set broken {}
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ending ""
    while {1} {
      set next [scan_successor $net]
      if {[llength $next] != 1} { set ending "[llength $next] successors after $length cells"; break }
      set iterm [lindex $next 0]
      set inst [$iterm getInst]
      if {[string match DLL* [[$inst getMaster] getName]]} {
        set out [scan_successor [[$inst findITerm Q] getNet]]
        if {$out eq [list "scan_out\[$chain\]"]} { set ending lockup } else { set ending "lockup drives $out" }
        break
      }
      if {[dict exists $chained [$inst getName]]} { set ending "loop at [$inst getName]"; break }
      dict set chained [$inst getName] $chain
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    if {$length} { incr stitched }
    lappend lengths $length
    if {$ending ne "lockup"} { lappend broken "chain $chain: $ending" }
  }
  if {!$stitched} {
    result NOTE scan/chains "not stitched yet"
    return
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  check {[llength $lengths] == $scan_chains && ![llength $broken]} scan/chains \
    "[llength $lengths] chains[expr {[llength $broken] ? ", [lrange $broken 0 2]" : ", each ending in a lockup latch at its scan_out"}]"
  check {$longest <= $scan_chain_limit && ($longest - $shortest) <= $scan_balance * $longest} scan/lengths \
    "lengths $shortest to $longest (at most $scan_chain_limit, within [expr {int($scan_balance * 100)}]%)"
  check {[dict size $chained] == [llength $scan_flops]} scan/coverage \
    "[dict size $chained] of [llength $scan_flops] scan flops on a chain"
}

# The scan loads of a net: SI pins, lockup latch inputs and scan_out ports, found
# through buffers and inverters that repair may have put on the way.
proc scan_successor {net {depth 0}} {
  set found {}
  if {$net eq "NULL" || $depth > 8} { return $found }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    set cell [$master getName]
    if {[string match SDF* $cell] && $pin eq "SI"} {
      lappend found $iterm
    } elseif {[string match DLL* $cell] && $pin eq "D"} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|HB|INV)} $cell]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal]} { lappend found {*}[scan_successor [$out getNet] [expr {$depth + 1}]] }
      }
    }
  }
  return $found
}

if {[catch run_checks message]} {
  puts "FAIL  check_floorplan: $message"
  exit 1
}
if {$failures} {
  puts "check_floorplan: FAIL ($failures items)"
  exit 1
}
puts "check_floorplan: PASS"
exit 0
