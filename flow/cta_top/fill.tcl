# after the detailed route: the chains' ends, fill, and the final database, DEF and netlist
source $::env(TOP_FLOW)/chains.tcl
check_chain_ends [ord::get_db_block] {20 21 22 23 24}

# fill every free site of the rows with fillers of each flavour, since a gap takes the implant of its
# neighbours (with the LVT fillers alone the placer stops: DPL-0050, no fillers for RVTN); decaps would
# meet the wires already drawn
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
connect_supplies
check_placement -verbose
elapsed "fill"

write_db $build/final.odb
write_def $build/final.def
# the fillers stay in the netlist, as in the partitions: they have no Liberty view to remove them by
write_verilog $build/final.v
