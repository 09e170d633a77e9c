# Flow checks shared by both levels

# Stop on an unconstrained endpoint, a port without a delay, or a clock problem,
# as check_setup reports them. A constraint that matches nothing is a warning in
# OpenSTA, so the make rule looks for those in the stage's log.
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose
  set text [sta::redirect_string_end]
  if {[string trim $text] ne ""} {
    puts $text
    error "check_constraints: check_setup is not clean"
  }
  puts "constraints: check_setup clean"
}
