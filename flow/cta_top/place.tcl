source $::env(TOP_FLOW)/load.tcl
read_db $build/3_1_global_place.odb
read_timing
read_sdc $::env(TOP_SDC)
set_top_rc
elapsed "loaded"
set_dont_use [get_lib_cells $dont_use]
set block [ord::get_db_block]

# scan chains by location
source $::env(TOP_FLOW)/scan.tcl
stitch_top_chains $block

# port buffers and electrical repair
# Buffers for pins over the strips, and repeaters over them, move to the nearest channel, margin or column row.
estimate_parasitics -placement
buffer_ports -inputs -outputs

# buffer_ports leaves scan_en alone under case analysis. The enable is then freed for the rest of the
# flow, so that its tree is built and the shift paths get hold repair.
set scan_enable_box [[$block findBTerm scan_en] getBBox]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en -buffer_name scan_enable_port \
  -location [list [ord::dbu_to_microns [$scan_enable_box xMin]] 1.0]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_design
detailed_placement -max_displacement {200 80}
improve_placement
check_placement -verbose
elapsed "port buffers and electrical repair"

# timing repair
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 10 -max_iterations 300
detailed_placement -max_displacement {200 80}
check_placement -verbose
elapsed "timing repair"

write_db $build/3_place.odb
write_def $build/3_place.def

# reports
estimate_parasitics -placement
file mkdir $build/reports
report_wns -digits 1 > $build/reports/3_place_timing.rpt
report_tns -digits 1 >> $build/reports/3_place_timing.rpt
report_worst_slack -min -digits 1 >> $build/reports/3_place_timing.rpt
report_tns -min -digits 1 >> $build/reports/3_place_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $build/reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/reports/3_place_hold.rpt
report_design_area > $build/reports/3_place_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/3_place_electrical.rpt
