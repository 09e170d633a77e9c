# Synthesis of cayenne_tile, flat, mapped at the slow corner
yosys -import
source flow/common/platform.tcl

set top cayenne_tile
set out $::env(TILE_BUILD)
set reports $out/reports
file mkdir $reports
set period_ps 888.888

# Views
set libs [kit_liberty SS {L R} $out/lib]
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set lib_args {}
foreach lib $libs { lappend lib_args -liberty $lib }
set dont_use_args {}
foreach cell [concat $dont_use_cells $synthesis_dont_use] { lappend dont_use_args -dont_use $cell }

# Elaboration
read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$::env(TILE_RTL)
hierarchy -check -top $top
setattr -unset init

# Generic synthesis
# The stock adder map and ABC's own pass inside synth give slower carry chains at
# this clock, so adders stay generic until the timing-driven ABC run below.
synth -flatten -top $top -noabc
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
set stat_text [tee -s result.string -o $reports/synth_stat_full.txt stat {*}$lib_args]
regexp {Chip area for module '[^']*': ([0-9.]+)} $stat_text -> area
set counts {}
foreach {label pattern} {
    cells t:* buffers t:BUF* inverters t:INV* flops t:DFF* clock_gates t:ICG*
    lvt t:*_ASAP7_75t_L rvt t:*_ASAP7_75t_R slvt t:*_ASAP7_75t_SL} {
  regexp {^([0-9]+)} [tee -q -s result.string select -count $pattern] -> number
  dict set counts $label $number
}
set summary [open $reports/synth_stat.txt w]
puts $summary "design          $top"
dict for {label number} $counts { puts $summary [format "%-15s %d" $label $number] }
puts $summary [format "%-15s %d" cells_no_buf [expr {[dict get $counts cells] - [dict get $counts buffers]}]]
puts $summary [format "%-15s %.1f" area_um2 $area]
close $summary
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
