# Deliberate bad input for the flow's constraint checks: the placed tile with the ring
# output delays left out of its SDC and a constraint on a port that does not exist. check_constraints
# must stop, and the make rule must find the unmatched port in the log.
#   TILE_BUILD=build/cayenne_tile openroad -no_init -exit tests/cases/check_constraints_bad.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/tile/settings.tcl
set out $::env(TILE_BUILD)

read_db $out/4_place.odb
foreach lib [kit_liberty SS {L R} $out/lib] { read_liberty $lib }
set source [open sdc/cayenne_tile.sdc]
set bad_sdc $out/tests/no_ring_output_delay.sdc
file mkdir [file dirname $bad_sdc]
set copy [open $bad_sdc w]
foreach line [split [read $source] \n] {
  if {![string match {set_output_delay*ring_outputs*} $line]} { puts $copy $line }
}
close $source
close $copy
read_sdc $bad_sdc
set_input_delay 100 -clock core_clk [get_ports no_such_port]

if {![catch {check_constraints} message]} {
  error "check_constraints passed a port without an output delay"
}
puts "check_constraints stopped as expected: $message"
