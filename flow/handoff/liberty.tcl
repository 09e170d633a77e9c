# Liberty timing model of cayenne_top at one corner, one corner a session
source flow/common/platform.tcl

set corner $::env(HANDOFF_CORNER)
if {![dict exists $corner_names $corner]} { error "liberty: unknown corner $corner" }

foreach lib [kit_liberty $corner [dict keys $cell_lefs] $::env(HANDOFF_WORK)/kit_$corner] { read_liberty $lib }
foreach lib $::env(HANDOFF_MACRO_LIBS) { read_liberty $lib }
read_db $::env(HANDOFF_DB)

read_sdc flow/handoff/cayenne_top_views.sdc
set_propagated_clock [all_clocks]

# The delivered SPEF, so that the view and the parasitics agree
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name cayenne_top_$corner -cell_name cayenne_top $::env(HANDOFF_OUT)
