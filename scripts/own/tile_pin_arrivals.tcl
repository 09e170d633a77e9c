# Earliest data arrival at the tile input pins in the flat top, against the tile's hold budgets, one mode and corner a session
#   OWN_MODE=func OWN_CORNER=FF sta -no_init -exit scripts/own/tile_pin_arrivals.tcl
#
# Each budget is the -min input delay that the tile's SDC puts on a port: the earliest arrival
# at the port that the tile is timed for, counted from the mean clock arrival at the tile's
# registers (Tile port budgets). The flat top is loaded as flat_timing.tcl loads it. For each
# input pin of each of the eight tiles it reads the earliest arrival of a path launched by the
# tile's clock at the pin's first cell inputs inside the tile, counted from the rising edge of
# that clock at its source, and subtracts the tile's mean register clock arrival in the same
# session: the mean over the tile's registers of the time midway between the early and the late
# clock arrival, as at_mean_arrival defines it. The budgets count from the rising edge, so an
# arrival launched at a falling edge is counted from the rising edge before it as well. A group's
# earliest such arrival later than its budget means that the top delivers no data as early as
# the budget assumes.
#
# Interfaces come from the port names: an input named PREFIX_valid makes every input that starts
# with PREFIX_ one interface (PREFIX_*); every other input bus or bit is an interface of its own.
# A pin counts as timed, constant (every load held at 0 or 1 by a tie cell or case analysis),
# unloaded (no cell input behind it inside the tile, so no path to time) or untimed (loads but no
# arrival of the tile's clock); an untimed pin, a port without a -min budget or no pin at all
# fails the session.

namespace eval ::tile_budget {
  variable delays {}
  variable clock_ports {}
  variable clock_name ""

  # Port sets are kept as their patterns, since the tile's ports are not in this session.
  proc get_ports {args} {
    set patterns {}
    foreach arg $args {
      if {[string match -* $arg]} { error "tile SDC: get_ports $arg is not read here" }
      lappend patterns {*}$arg
    }
    return [list PORTS $patterns]
  }
  proc all_inputs {} { return [list PORTS *] }
  proc get_clocks {args} { return [list CLOCKS {*}$args] }
  proc at_mean_arrival {clock} { return [list -clock $clock -reference_pin MEAN] }
  proc create_clock {args} {
    variable clock_ports
    variable clock_name
    set index [lsearch -exact $args -name]
    if {$index < 0} { error "tile SDC: create_clock without -name" }
    set clock_name [lindex $args [expr {$index + 1}]]
    set ports [lindex $args end]
    if {[lindex $ports 0] ne "PORTS"} { error "tile SDC: clock $clock_name is not on a port" }
    lappend clock_ports {*}[lindex $ports 1]
  }
  proc ignore {args} {}
  proc source {path} {
    if {$path ne "/opt/signoff/sdc.tcl"} { error "tile SDC: source $path is not read here" }
  }

  # {min|max|both delay clock reference add patterns} for each set_input_delay
  proc set_input_delay {args} {
    variable delays
    set side both
    set clock ""
    set reference ""
    set add 0
    set words {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set arg [lindex $args $i]
      switch -- $arg {
        -min { set side min }
        -max { set side max }
        -add_delay { set add 1 }
        -clock { set clock [lindex $args [incr i]] }
        -reference_pin { set reference [lindex $args [incr i]] }
        -clock_fall - -rise - -fall - -network_latency_included - -source_latency_included {
          error "tile SDC: set_input_delay $arg is not read here"
        }
        default { lappend words $arg }
      }
    }
    if {[llength $words] != 2} { error "tile SDC: set_input_delay $args" }
    lassign $words delay ports
    if {[lindex $ports 0] ne "PORTS"} { error "tile SDC: set_input_delay on $ports, not on ports" }
    lappend delays [list $side $delay $clock $reference $add [lindex $ports 1]]
  }

  # The tile SDC, evaluated in a safe interpreter in the session's mode with the commands above
  proc read {path mode} {
    variable delays {}
    variable clock_ports {}
    variable clock_name ""
    set channel [open $path]
    set text [::read $channel]
    close $channel
    set child [interp create -safe]
    foreach command {get_ports all_inputs get_clocks at_mean_arrival create_clock source set_input_delay} {
      $child alias $command ::tile_budget::$command
    }
    foreach command {set_output_delay set_clock_uncertainty set_timing_derate set_case_analysis
                     set_driving_cell set_load set_max_fanout set_max_transition set_false_path
                     set_multicycle_path set_max_delay set_min_delay current_design} {
      $child alias $command ::tile_budget::ignore
    }
    $child eval [list set ::env(SIGNOFF_MODE) $mode]
    if {[catch {$child eval $text} message]} {
      interp delete $child
      error "tile SDC $path: $message"
    }
    interp delete $child
    if {$clock_name eq ""} { error "tile SDC $path: no clock" }
  }

  # The hold budget of one port bit in ps, or "" for none; the last delay that names the port
  # replaces the earlier ones, and -add_delay keeps the earliest.
  proc hold_budget {bit} {
    variable delays
    variable clock_name
    set base [regsub {\[\d+\]$} $bit {}]
    set budget ""
    foreach delay $delays {
      lassign $delay side value clock reference add patterns
      if {$side eq "max"} continue
      set named 0
      foreach pattern $patterns {
        if {[string match $pattern $bit] || [string match $pattern $base]} { set named 1 }
      }
      if {!$named} continue
      if {$clock ne $clock_name} { error "the budget of $bit counts from clock '$clock', not $clock_name" }
      if {$reference ne "MEAN"} { error "the budget of $bit does not count from the mean register clock arrival" }
      set budget [expr {$add && $budget ne "" ? min($budget, $value) : $value}]
    }
    return $budget
  }

  proc is_clock_port {base} {
    variable clock_ports
    foreach pattern $clock_ports { if {[string match $pattern $base]} { return 1 } }
    return 0
  }
}

# Interface of each input port base name, by the rule in the header
proc interface_groups {bases} {
  set prefixes {}
  foreach base $bases {
    if {[regexp {^(.+)_valid$} $base -> prefix]} { lappend prefixes $prefix }
  }
  set prefixes [lsort -command {apply {{a b} { expr {[string length $b] - [string length $a]} }}} $prefixes]
  set groups [dict create]
  foreach base $bases {
    set group $base
    foreach prefix $prefixes {
      if {[string match ${prefix}_* $base]} { set group ${prefix}_*; break }
    }
    dict set groups $base $group
  }
  return $groups
}

# Earliest arrival of the clock at one load pin, in ps from the clock's rising edge at its source,
# with the launching edge: {ps rise|fall}, or {} for none
proc earliest_arrival {pin clock_name} {
  set rise_time [[sta::find_clock $clock_name] time rise]
  set found {}
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge min]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[string match "*(clock *" $tag]} continue
        # Tag: index, scene, edge and side, clock, clock edge, ...
        if {![regexp {^\S+ \S+ [v^]min (\S+) ([v^]) } $tag -> clock mark]} continue
        if {$clock ne $clock_name} continue
        set time [sta::time_sta_ui [expr {[$path arrival] - $rise_time}]]
        if {abs($time) > 1e6} continue
        if {![llength $found] || $time < [lindex $found 0]} {
          set found [list $time [expr {$mark eq "^" ? "rise" : "fall"}]]
        }
      }
      $paths finish
    }
  }
  return $found
}

proc row_text {values widths} {
  set cells {}
  foreach value $values width $widths { lappend cells [format "%-*s" $width $value] }
  return [string trimright [join $cells "  "]]
}

if {[catch {
  source scripts/own/flat_design.tcl
  set name ${own_mode}_$own_corner
  set started [clock seconds]

  ::tile_budget::read [own_readable [own_sdc cayenne_tile]] $own_mode
  set clock_name $::tile_budget::clock_name

  own_link cayenne_top
  own_parasitics cayenne_top
  own_constraints cayenne_top
  set tiles [own_tiles]
  sta::worst_slack_cmd min
  if {[info commands ::clock_arrival::latencies] eq ""} { error "the top SDC did not load the clock arrival procedures" }

  # Mean register clock arrival of each tile, midway between early and late at each register
  set latencies [::clock_arrival::latencies]
  if {![dict exists $latencies $clock_name]} { error "$clock_name reaches no register" }
  set sums [dict create]
  dict for {pin corners} [dict get $latencies $clock_name] {
    set full [sta::get_full_name $pin]
    foreach tile $tiles {
      if {[string match $tile/* $full]} {
        if {[dict size $corners] != 1} { error "$full has clock arrivals at [dict size $corners] corners" }
        dict lappend sums $tile [sta::time_sta_ui [lindex [dict values $corners] 0]]
      }
    }
  }
  set means [dict create]
  foreach tile $tiles {
    if {![dict exists $sums $tile]} { error "$clock_name reaches no register in $tile" }
    set times [dict get $sums $tile]
    dict set means $tile [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set registers $tile [llength $times]
  }

  # Input pins of every tile, by interface
  set bases {}
  set pins_of [dict create]
  foreach tile $tiles {
    foreach pin [get_pins -of_objects [get_cells $tile]] {
      if {[get_property $pin direction] ne "input"} continue
      set bit [string range [get_full_name $pin] [string length $tile/] end]
      set base [regsub {\[\d+\]$} $bit {}]
      if {[::tile_budget::is_clock_port $base]} continue
      if {$base ni $bases} { lappend bases $base }
      dict lappend pins_of $base [list $tile $bit]
    }
  }
  if {![llength $bases]} { error "no input pin found on the tiles" }
  set groups [interface_groups $bases]

  # Budgets and earliest arrivals by interface
  set rows [dict create]
  set untimed {}
  set unbudgeted {}
  foreach base $bases {
    set group [dict get $groups $base]
    foreach entry [dict get $pins_of $base] {
      lassign $entry tile bit
      set budget [::tile_budget::hold_budget $bit]
      if {$budget eq ""} {
        if {[llength $unbudgeted] < 5} { lappend unbudgeted $bit }
        set budget none
      }
      if {![dict exists $rows $group]} {
        dict set rows $group [dict create pins 0 timed 0 constant 0 unloaded 0 budgets {} best {}]
      }
      dict with rows $group {
        incr pins
        if {$budget ni $budgets} { lappend budgets $budget }
      }
      set nets [get_nets -quiet $tile/$bit]
      if {[llength $nets] != 1 || [get_full_name $nets] ne "$tile/$bit"} {
        error "no single net $tile/$bit inside the tile"
      }
      set loads {}
      foreach load [get_pins -of_objects $nets] {
        if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} { lappend loads $load }
      }
      if {![llength $loads]} {
        dict with rows $group { incr unloaded }
        continue
      }
      set earliest {}
      set held 1
      foreach load $loads {
        if {[sta::pin_sim_logic_value $load] ni {0 1}} { set held 0 }
        set arrival [earliest_arrival $load $clock_name]
        if {[llength $arrival] && (![llength $earliest] || [lindex $arrival 0] < [lindex $earliest 0])} {
          set earliest [concat $arrival [list [get_full_name $load]]]
        }
      }
      if {$held} {
        dict with rows $group { incr constant }
        continue
      }
      if {![llength $earliest]} {
        lappend untimed "$tile/$bit"
        continue
      }
      lassign $earliest time edge load_name
      set relative [expr {$time - [dict get $means $tile]}]
      dict with rows $group {
        incr timed
        if {![llength $best] || $relative < [lindex $best 0]} {
          set best [list $relative $time $edge $load_name]
        }
      }
    }
  }
  if {[llength $unbudgeted]} { error "input pins without a -min input delay in the tile SDC: $unbudgeted" }

  # Table
  set headers {interface pins timed constant unloaded "min arrival (ps)" "budget (ps)" "margin (ps)" "" "from edge (ps)" "launch" "at"}
  set lines {}
  set tighter {}
  foreach group [lsort [dict keys $rows]] {
    dict with rows $group {}
    if {[llength $budgets] != 1} { error "interface $group has several budgets: $budgets" }
    if {[llength $best]} {
      lassign $best relative time edge load_name
      set margin [expr {$relative - $budgets}]
      set mark [expr {$margin > 0 ? "tighter" : ($margin < 0 ? "earlier" : "")}]
      if {$margin > 0} { lappend tighter $group }
      lappend lines [list $group $pins $timed $constant $unloaded [format %.1f $relative] [format %.1f $budgets] \
        [format %+.1f $margin] $mark [format %.1f $time] $edge $load_name]
    } else {
      lappend lines [list $group $pins $timed $constant $unloaded - [format %.1f $budgets] - "" - - -]
    }
  }
  set widths [lmap header $headers { string length $header }]
  foreach line $lines {
    set widths [lmap width $widths value $line { expr {max($width, [string length $value])} }]
  }
  set report {}
  lappend report "Earliest arrival at the tile input pins against the tile hold budgets, $own_mode $own_corner, [own_stage_note]"
  lappend report "min arrival: earliest arrival of $clock_name at the pin's first cell inputs in the tile, less the tile's mean register clock arrival"
  lappend report "margin: min arrival less budget; tighter: the budget is earlier than any arrival read, earlier: an arrival precedes the budget"
  lappend report [row_text $headers $widths]
  foreach line $lines { lappend report [row_text $line $widths] }
  foreach tile $tiles {
    lappend report [format "%s: mean register clock arrival %.1f ps over %d registers" $tile [dict get $means $tile] [dict get $registers $tile]]
  }
  lappend report "untimed pins [llength $untimed][expr {[llength $untimed] ? ", first: [join [lrange $untimed 0 4] {, }]" : ""}]"
  lappend report [format "session %d s" [expr {[clock seconds] - $started}]]
  file mkdir $own_out/tile_pin_arrivals
  set channel [open $own_out/tile_pin_arrivals/$name.rpt w]
  puts $channel [join $report \n]
  close $channel
  puts [join $report \n]

  set total [tcl::mathop::+ {*}[lmap group [dict keys $rows] { dict get $rows $group pins }]]
  set verdict [expr {[llength $untimed] ? "FAIL" : "PASS"}]
  own_result tile_pin_arrivals $name $verdict [format \
    "%d input pins of %d tiles in %d interfaces, %d untimed; budget tighter than every arrival: %s; %s" \
    $total [llength $tiles] [dict size $rows] [llength $untimed] \
    [expr {[llength $tighter] ? [join $tighter {, }] : "none"}] [own_stage_note]]
} message]} {
  puts "RESULT FAIL tile_pin_arrivals: $message"
  exit 1
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
