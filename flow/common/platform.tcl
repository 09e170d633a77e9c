# ASAP7 views for every stage of both levels (plain Tcl, read by yosys and openroad)

set kit_dir /opt/orfs/flow/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM

set site_name asap7sc7p5t
set row_height 0.270
set manufacturing_grid 0.001

# Physical views
set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [dict create \
  L  $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  R  $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  SL $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set cell_gds [dict create \
  L  $kit_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  R  $kit_dir/gds/asap7sc7p5t_28_R_220121a.gds \
  SL $kit_dir/gds/asap7sc7p5t_28_SL_220121a.gds]

# Corners: slow for setup, fast for hold, typical for power
set corner_names [dict create SS slow TT typical FF fast]
set corner_conditions [dict create SS {0.63 100} TT {0.70 25} FF {0.77 0}]
set vt_names [dict create L LVT R RVT SL SLVT]

# The kit ships most Liberty gzipped, and ABC reads only plain files.
proc kit_liberty {corner vt_tags {unpack_dir ""}} {
  set files {}
  foreach tag $vt_tags {
    set vt [dict get $::vt_names $tag]
    foreach pattern [list \
        asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] {
      set path $::kit_lib_dir/$pattern
      if {![file exists $path]} { error "kit_liberty: $path is missing" }
      if {$unpack_dir ne "" && [file extension $path] eq ".gz"} {
        file mkdir $unpack_dir
        set plain [file join $unpack_dir [file rootname [file tail $path]]]
        if {![file exists $plain] || [file mtime $plain] < [file mtime $path]} {
          exec gzip -dc $path > $plain.part
          file rename -force $plain.part $plain
        }
        set path $plain
      }
      lappend files $path
    }
  }
  return $files
}

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin, and the xp sizes crowd the pins on M1/M2. ICG and DLL
# cells are placed on purpose, by the RTL or the scan script only.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* ICG*
}

# Scan flops come in only by the twin swap, after which repair may size them.
set synthesis_dont_use {SDF*}

# Named cells
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set lockup_latch DLLx1_ASAP7_75t_L
set filler_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}

# Scan twins: a QN flop and its muxed twin have the same function with SE low
set scan_twins [dict create \
  DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3]

# Kit scripts sourced as they are
set kit_tracks_script $kit_dir/openRoad/make_tracks.tcl
set kit_rc_script $kit_dir/setRC.tcl
