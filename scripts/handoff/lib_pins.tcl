# Ports of one macro as OpenSTA reads them from each of its Liberty files, one bit a line
#   CHECK_LIBS="a.lib b.lib" CHECK_MACRO=name CHECK_OUT=pins.tsv sta -no_init -exit scripts/handoff/lib_pins.tcl
set out [open $::env(CHECK_OUT).part w]
foreach file $::env(CHECK_LIBS) {
  set before [llength [get_libs -quiet *]]
  read_liberty $file
  if {[llength [get_libs -quiet *]] != $before + 1} { error "lib_pins: $file added no library" }
  set library [lindex [get_libs *] end]
  set cell [get_lib_cells -quiet [get_name $library]/$::env(CHECK_MACRO)]
  if {[llength $cell] != 1} { error "lib_pins: no cell $::env(CHECK_MACRO) in $file" }
  puts $out "library\t$file\t[get_name $library]"
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        puts $out "pin\t$file\t[get_name $member]\t[get_property $member direction]"
      }
      $members finish
    } else {
      puts $out "pin\t$file\t[get_name $port]\t[get_property $port direction]"
    }
  }
  $ports finish
}
close $out
file rename -force $::env(CHECK_OUT).part $::env(CHECK_OUT)
