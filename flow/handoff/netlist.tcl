# Final netlists and routed parasitics of one level, from its final database
source flow/common/platform.tcl
source flow/common/extract.tcl

set name $::env(HANDOFF_NAME)
set out $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
if {[$block getName] ne $name} { error "netlist: $::env(HANDOFF_DB) holds [$block getName], not $name" }

# Physical-only cells: masters with no signal pin (fill, decap, taps)
set physical {}
set physical_count 0
set used [dict create]
foreach inst [$block getInsts] { dict incr used [$inst getMaster] }
dict for {master count} $used {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {!$signals} {
    lappend physical [$master getName]
    incr physical_count $count
  }
}
if {![llength $physical]} { error "netlist: no fill, decap or tap cell in $::env(HANDOFF_DB)" }
puts "netlist: $physical_count physical-only instances of [llength $physical] masters ([lsort $physical])"

file mkdir $out
write_verilog -remove_cells $physical $out/$name.v
write_verilog -include_pwr_gnd $out/$name.lvs.v

# One extraction serves every corner, since the kit has one RC rule set.
extract_routed
write_spef $out/$name.spef
