# netlist of the placed slice, for the scan shift simulation
read_db build/flow/cta_slice/global_place.odb
write_verilog build/flow/cta_slice/global_place.v
