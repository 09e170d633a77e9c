# Scan insertion on an odb block: twin swap after the floorplan, stitching after placement

proc scan_twin_of {master_name} {
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_.*)$} $master_name -> base suffix]} { return "" }
  if {![dict exists $::scan_twins $base]} { return "" }
  return [dict get $::scan_twins $base]$suffix
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "scan: no master $name in the loaded LEFs" }
  return $master
}

# The twin has more terminals, so swapMaster refuses it: each flop is rebuilt under
# its own name with the same nets. Until the chains are stitched, each SI reads its
# own QN, which keeps the input driven without adding wire or load to any other net.
proc scan_swap {block enable_net} {
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin_of [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [find_master $twin] $name]
    dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
    [$flop findITerm SE] connect $enable_net
    if {![dict exists $nets QN]} {
      dict set nets QN [odb::dbNet_create $block "${name}_scan_qn"]
      [$flop findITerm QN] connect [dict get $nets QN]
    }
    [$flop findITerm SI] connect [dict get $nets QN]
    incr count
  }
  return $count
}

proc scan_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend cells $inst }
  }
  return $cells
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Stitch the scan cells into chains in placement order. The cells are cut into
# vertical strips of equal count, one chain a strip, and each chain runs up the
# west half of its strip and back down the east half, so that both of its ends
# lie near the south edge where the scan pins are. The lockup latch at each chain's
# end sits at its scan_out pin and is clocked from the root clock net, so neither
# a long wire nor a clock gate eats the half cycle that scan_out has to leave.
proc scan_stitch {block chain_count latch_master clock_net report_file} {
  set cells {}
  foreach inst [scan_cells $block] {
    lassign [cell_centre $inst] x y
    lappend cells [list $inst $x $y]
  }
  set cells [lsort -integer -index 1 $cells]
  set total [llength $cells]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set strip [lrange $cells [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order [concat \
      [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]
    lappend chains [lmap cell $order {lindex $cell 0}]
  }

  set latch [find_master $latch_master]
  set report [open $report_file w]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set previous $scan_in
    foreach inst [lindex $chains $chain] {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # Lockup latch at the chain end
    set lockup [odb::dbInst_create $block $latch "scan_lockup_$chain"]
    set pin_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    $lockup setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
    $lockup setPlacementStatus PLACED
    [$lockup findITerm D] connect $previous
    [$lockup findITerm CLK] connect $clock_net
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        set drives 0
        foreach term [$driver getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { incr drives }
        }
        if {!$drives} { odb::dbInst_destroy $driver }
      }
    }
    [$lockup findITerm Q] connect $out_net

    puts $report "chain $chain length [llength [lindex $chains $chain]] scan_in\[$chain\] scan_out\[$chain\] lockup scan_lockup_$chain"
    foreach inst [lindex $chains $chain] { puts $report "  [$inst getName]" }
  }
  close $report
  return [lmap chain $chains {llength $chain}]
}
