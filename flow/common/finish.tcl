source $::env(PROJECT_ROOT)/flow/common/setup.tcl

read_db $build/eco.odb
set block [ord::get_db_block]

# database, DEF and netlist first: extraction drops the router's patches
write_stage final
write_def $build/final.def
write_verilog $build/final.v

# one rule set serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef.part
file rename -force $build/final.spef.part $build/final.spef
