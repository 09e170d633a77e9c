# Synthesis of cayenne_top, flat, mapped at the slow corner, tiles and SRAMs as black boxes
yosys -import
source flow/common/platform.tcl

set top cayenne_top
set out $::env(TOP_BUILD)
set reports $out/reports
file mkdir $reports
set period_ps 888.888

# Views
set libs [kit_liberty SS {L R} $out/lib]
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_liberty -lib $::env(SRAM_LIB)
set lib_args {}
foreach lib $libs { lappend lib_args -liberty $lib }

# Reset synchronizers and the TDO register need an asynchronous clear and a falling edge,
# so the top keeps DFFASRHQNx1 and DFFLQNx1 open to dfflibmap. Plain flops still map to DFFHQN.
set top_dont_use [lsearch -all -inline -not -regexp $dont_use_cells {^(DFFLQN\*|DFFASRHQN\*)$}]
lappend top_dont_use DFFLQNx2_* DFFLQNx3_*
set dont_use_args {}
foreach cell $top_dont_use { lappend dont_use_args -dont_use $cell }

# Elaboration
# The tile is hardened once and read back as a macro, so only its ports are taken here.
read_slang -D SYNTHESIS --ignore-assertions --top $top --blackboxed-module cayenne_tile {*}$::env(TOP_RTL)
hierarchy -check -top $top
setattr -unset init

# The tile's macro takes no parameters, and every copy is built with its defaults.
setparam -unset INJ_DEPTH t:cayenne_tile

# The collars and the reset pipeline repeat the same registers for each stop on purpose,
# so that each drives only its own SRAM group or tile. Flattening would merge them into one
# register that spans the die (one select flop drove all 40 SRAMs' muxes, 335 ps short),
# so every register is kept as the RTL writes it.
yosys proc
tee -o $reports/synth_kept.txt select -count {t:$*dff*}
setattr -set keep 1 {t:$*dff*}

# Generic synthesis
# techmap drops the keep attribute, so it is set again on the mapped registers before the
# fine stage's own merge.
synth -flatten -top $top -noabc -run :fine
opt -fast -full
memory_map
opt -full
techmap
setattr -set keep 1 {t:$_*DFF*}
opt -fast
synth -top $top -noabc -run check:
opt -purge

# Stable register names
splitnets
yosys rename -wire {t:$_*DFF*}
tee -o $reports/synth_flops.txt select -count {t:$_*DFF*}

# Flops
dfflibmap -liberty [lindex [lsearch -all -inline $libs *SEQ_LVT*] 0] {*}$dont_use_args
opt

# Logic, timing-driven at the core clock
setundef -zero
abc -D $period_ps {*}$lib_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Reports and netlist
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# Own cells against the plan: everything but the eight tiles and the 40 SRAMs
select -assert-count 8 t:cayenne_tile
select -assert-count 40 t:fakeregfile_64x64
tee -q -o $reports/synth_own.txt select -count {t:*} t:cayenne_tile %d t:fakeregfile_64x64 %d
set handle [open $reports/synth_own.txt r]
set counted [read $handle]
close $handle
if {![regexp {(\d+) objects} $counted -> own]} { error "cayenne_top: no cell count in $reports/synth_own.txt" }
set handle [open $reports/synth_cells.txt w]
puts $handle "own_cells $own"
puts $handle "planned 16000"
puts $handle "limit 32000"
close $handle
puts "cayenne_top: $own cells of its own (16,000 planned, 32,000 limit)"
