# Pins of one macro as OpenROAD reads them from its LEF, one shape a line
#   CHECK_LEF=x.lef CHECK_MACRO=name CHECK_OUT=pins.tsv openroad -no_init -exit scripts/handoff/lef_pins.tcl
source flow/common/platform.tcl

read_lef $tech_lef
read_lef $::env(CHECK_LEF)

set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $::env(CHECK_MACRO)]
  if {$found ne "NULL"} { set master $found }
}
if {$master eq ""} { error "lef_pins: no macro $::env(CHECK_MACRO) in $::env(CHECK_LEF)" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set out [open $::env(CHECK_OUT).part w]
puts $out [format "size\t%.4f\t%.4f" [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
foreach mterm [$master getMTerms] {
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      puts $out [format "pin\t%s\t%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f" [$mterm getName] [$mterm getSigType] [$mterm getIoType] \
        [$layer getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      incr shapes
    }
  }
  if {!$shapes} { puts $out [format "pin\t%s\t%s\t%s\t-" [$mterm getName] [$mterm getSigType] [$mterm getIoType]] }
}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} { puts $out "obstruction\t[$layer getName]" }
}
close $out
file rename -force $::env(CHECK_OUT).part $::env(CHECK_OUT)
puts "lef_pins: [llength [$master getMTerms]] pins of $::env(CHECK_MACRO)"
