# Timing views of the top's stages: the kit's cells, the SRAM and the tile, at each corner
# that a stage names. With one corner the views are read without corner names; with several
# each corner is defined and read on its own, as signoff reads them.
# The SRAM has a typical view only, which every corner reads with the SDC's derate.
proc read_views {corners} {
  global out
  if {[llength $corners] == 1} {
    set corner [lindex $corners 0]
    foreach lib [kit_liberty $corner {L R} $out/lib] { read_liberty $lib }
    read_liberty $::env(SRAM_LIB)
    read_liberty $::env(TILE_LIB_$corner)
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [kit_liberty $corner {L R} $out/lib] { read_liberty -corner $corner $lib }
    read_liberty -corner $corner $::env(SRAM_LIB)
    read_liberty -corner $corner $::env(TILE_LIB_$corner)
  }
}
