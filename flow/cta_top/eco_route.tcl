# The sizing stage's detailed route (eco_size.tcl) in a session of its own, so that a stop of the router's
# pin access (DRT-1231) leaves the placed database for another attempt; then fill, the chains' check and
# the final database
source $::env(TOP_FLOW)/load.tcl
read_db $::env(ECO_ROUTE_INPUT)
# the cells named by earlier attempts' stops lose the wires of their nets, the clock's nets excepted
set block [ord::get_db_block]
foreach name $::env(ECO_ROUTE_CLEAR) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco route: $name is no instance of the database"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set_routing_layers -signal M2-M7 -clock M6-M7
file delete $::env(ECO_ROUTE_DRC)
detailed_route -output_drc $::env(ECO_ROUTE_DRC) -droute_end_iter $::env(TOP_ECO_END_ITER) -verbose 1
elapsed "detailed route"
# fill as in fill.tcl, which writes the route's own database
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
connect_supplies
check_placement -verbose
source $::env(TOP_FLOW)/chains.tcl
check_chain_ends [ord::get_db_block] {20 21 22 23 24}
# the final database, DEF and netlist (the fillers stay in the netlist, as in the partitions), then the
# routed database that tells the sizing stage that the attempt ended
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_db $::env(ECO_ROUTE_OUTPUT).part
file rename -force $::env(ECO_ROUTE_OUTPUT).part $::env(ECO_ROUTE_OUTPUT)
