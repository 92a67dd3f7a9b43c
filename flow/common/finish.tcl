source $::env(PROJECT_ROOT)/flow/common/setup.tcl

read_db $build/repair.odb
set block [ord::get_db_block]

# The hard blockages kept cells out of the SRAMs' corners while placing and routing. Their rows get fill
# now: with them empty, 80 n-wells above the SRAMs' corners reached no tap (sign-off run 4 of the slice).
# The soft ones mark the pin channels, which the floorplan check reads.
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
set fillers {}
foreach vt $vts {
  foreach name {FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# database, DEF and netlist first: extraction drops the router's patches
write_stage final
write_def $build/final.def
write_verilog $build/final.v

# one rule set serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef.part
file rename -force $build/final.spef.part $build/final.spef
