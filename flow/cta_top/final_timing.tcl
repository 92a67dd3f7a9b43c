source $::env(TOP_FLOW)/load.tcl
read_db $build/final.odb
set mode $::env(TOP_MODE)
set corner $::env(TOP_CORNER)
# one corner, named, so that the summary can ask for it
source $platform/liberty_suppressions.tcl
define_corners $corner
foreach lib [concat [cell_libs $corner] [partition_libs $corner]] {
  read_liberty -corner $corner $lib
}
# parasitics from the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final_$corner.spef
# The extraction is read back as the sign-off's timing reads it. Left as extracted in this session, the
# timer saw little of the wires: run cta_top_19's clock_center took 22.2 ps here and 71.5 ps in the
# sign-off run on the same parasitics, and the flow's setup slack stood 300 ps above the sign-off's.
read_spef $build/final_$corner.spef
# The constraints come after the parasitics, since the port budgets' reference pin (at_mean_arrival) is
# chosen from the clock arrivals that the timer sees when the SDC is read: read before them, it gave
# run cta_top_21 a hold miss of -8.4 ps at FF on the ingress inputs that the sign-off run did not find.
# The parasitics are read again after the SDC's loads, as in the sign-off's own timing.
set ::clock_tree_built 1
read_sdc constraints/cta_top.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $build/final_$corner.spef
elapsed "extracted"

set report $build/reports/6_final_${mode}_$corner.rpt
report_summary $report $corner
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# failing endpoints, one line each
report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 -format end \
  > $build/reports/6_final_${mode}_${corner}_setup_endpoints.rpt
report_checks -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 -format end \
  > $build/reports/6_final_${mode}_${corner}_hold_endpoints.rpt
