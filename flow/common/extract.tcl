# Extraction of routed wires with the kit's rules, and the via resistances of its setRC.tcl in ohms
set kit_rcx_rules $kit_dir/rcx_patterns.rules
set kit_via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

proc extract_routed {} {
  foreach {layer ohms} $::kit_via_ohms { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::kit_rcx_rules
}
