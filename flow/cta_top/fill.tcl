# after the detailed route: the chains' ends and fill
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

# the ECO (eco.tcl) writes the final database, DEF and netlist from this one
write_db $build/5_3_fill.odb
