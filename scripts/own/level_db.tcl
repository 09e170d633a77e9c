# The database of each level: the final layout, or with OWN_STAGE=placed the placed one

proc own_level_db {level} {
  set stage [expr {[info exists ::env(OWN_STAGE)] && $::env(OWN_STAGE) ne "" ? $::env(OWN_STAGE) : "final"}]
  set variable [string toupper [string map {cayenne_ OWN_} $level]]_DB
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set path $::env($variable)
  } elseif {$stage eq "final"} {
    set path build/$level/final.odb
  } elseif {$stage eq "placed"} {
    set path build/$level/4_place.odb
  } else {
    error "OWN_STAGE is $stage, not final or placed"
  }
  if {![file readable $path]} { error "cannot read $path" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [[$chip getBlock] getName] ne $level} { error "$path holds no block $level" }
  return [list [$chip getBlock] $path $stage]
}

# Fill, decap and taps are not cells here, and neither are macros.
proc own_is_logic_cell {master} {
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} { return 0 }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { return 0 }
  return 1
}

proc own_write_summary {check line} {
  set out [expr {[info exists ::env(OWN_OUT)] ? $::env(OWN_OUT) : "build/own"}]
  file mkdir $out
  set file [open $out/$check.txt w]
  puts $file "$check: $line"
  close $file
  puts "$check: $line"
}
