# Routing markers left by a detailed route, routed again net by net
# The nets named in the route's DRC report lose their wires and are routed again with every
# other wire kept, which changes the router's order of search around them. The report is
# written again at the same path (the one before is kept as PATH.before<attempt>), so that
# later stages count the markers that are left. Used by the route, clock correction and
# ECO stages before any fallback that routes every net.

# Signal nets named in a DRC report ("srcs: net:NAME inst:NAME ..."), as the report writes
# them: with the database's escapes, so that findNet takes them as they are
proc marked_nets {report} {
  set names {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    foreach source [split [string trim $sources] " "] {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      if {$name ni $names} { lappend names $name }
    }
  }
  close $channel
  return $names
}

proc reroute_marked {report attempts} {
  for {set attempt 1} {$attempt <= $attempts && [detailed_route_num_drvs] > 0} {incr attempt} {
    set names [marked_nets $report]
    set cleared {}
    foreach name $names {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      lappend cleared $name
    }
    if {![llength $cleared]} {
      puts "reroute: no routed signal net named in $report"
      return
    }
    puts "reroute: attempt $attempt on [detailed_route_num_drvs] violations, nets cleared: $cleared"
    file copy -force $report $report.before$attempt
    detailed_route -output_drc $report -drc_report_iter_step 10 -verbose 1
    puts "reroute: attempt $attempt left [detailed_route_num_drvs] violations"
  }
}
