# Extraction of the routed top in a session of its own, which writes no database, as the partitions' ECO
# does (extraction drops the router's patches). The cuts take the platform's via resistances
# (setRC.tcl), as the sign-off's extraction does.
source $::env(TOP_FLOW)/load.tcl
read_db $::env(EXTRACT_INPUT)
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_OUTPUT).part
file rename -force $::env(EXTRACT_OUTPUT).part $::env(EXTRACT_OUTPUT)
