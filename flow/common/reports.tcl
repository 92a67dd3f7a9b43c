# timing at each corner and the cell mix, to reports/STAGE.*; the summary goes to the log
proc report_stage {stage} {
  global build
  set dir $build/reports
  file mkdir $dir
  report_checks -path_delay max -scenes ss -group_path_count 20 -format end > $dir/$stage.setup_ss.end
  report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout net} > $dir/$stage.setup_ss.paths
  report_checks -path_delay min -scenes ff -group_path_count 20 -format end > $dir/$stage.hold_ff.end
  report_checks -path_delay min -scenes ff -group_path_count 5 > $dir/$stage.hold_ff.paths
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/$stage.electrical
  report_cell_usage -verbose -file $dir/$stage.cells
  foreach name {ss ff} {
    set scene [sta::find_scene $name]
    puts [format "timing: %s %s setup wns %.1f tns %.1f hold wns %.1f ps" $stage $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  report_design_area
}
