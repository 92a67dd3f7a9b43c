# one mode and one corner of the flat top, with every partition read from its own netlist

set root $::env(FLAT_ROOT)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set partitions {u_slice0 cta_slice u_slice1 cta_slice u_elig cta_elig u_slice2 cta_slice u_slice3 cta_slice}
file mkdir $out
set result [open $out/result.txt w]

proc record {args} {
  puts $::result [join $args \t]
  flush $::result
}

proc captured {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  return [sta::redirect_string_end]
}

# cells of the corner; the register files have one typical view and are read last, so ps and fF stay the units
set tag [dict get {ss SS ff FF} $corner]
foreach vt {L R SL} {
  foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$version
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6 || abs([sta::capacitance_sta_ui 1e-15] - 1.0) > 1e-6} {
  error "flat: the session's units are not ps and fF"
}

# netlists
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design cta_top

# Fill, taps and decaps have no timing view and stay black boxes. Any other cell without a Liberty
# view is unlinked, and so is a partition that was not read as a netlist.
set leaves 0
set physical 0
set unlinked {}
set partition_cells {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} continue
  incr leaves
  set name [get_full_name $inst]
  set top_name [lindex [split $name /] 0]
  if {[dict exists $partitions $top_name] && $top_name ne $name} {
    dict incr partition_cells $top_name
  }
  if {[get_property $inst liberty_cell] ni {"" NULL}} continue
  set master [get_property $inst ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr physical
  } else {
    dict incr unlinked $master
  }
}
record LEAVES $leaves $physical
dict for {master count} $unlinked {
  record UNLINKED $master $count
}
dict for {name master} $partitions {
  set inst [get_cells -quiet $name]
  if {![llength $inst]} {
    record PARTITION $name missing 0
  } elseif {![get_property $inst is_hierarchical]} {
    set view [expr {[get_property $inst liberty_cell] in {"" NULL} ? "a black box" : "a Liberty cell"}]
    record PARTITION $name $view 0
  } elseif {[get_property $inst ref_name] ne $master} {
    record PARTITION $name "a [get_property $inst ref_name] netlist" 0
  } else {
    record PARTITION $name $master [expr {[dict exists $partition_cells $name] ? [dict get $partition_cells $name] : 0}]
  }
}

# parasitics, the top's first and then each partition at its instance
proc read_parasitics {} {
  foreach {path file} $::env(FLAT_SPEFS) {
    if {$path eq "top"} {
      read_spef $file
    } else {
      read_spef -path $path $file
    }
  }
}
regexp {Found (\d+) unannotated drivers} [captured report_parasitic_annotation] -> drivers
record DRIVERS $drivers
read_parasitics
set annotation [captured report_parasitic_annotation]
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
record UNANNOTATED $unannotated $partial
set listing [open $out/unannotated.txt w]
puts $listing [captured {report_parasitic_annotation -report_unannotated}]
close $listing

# The port budgets are taken at the mean clock arrival, which needs the parasitics, and a load set
# after them is timed wrongly until they are read again.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
if {[llength $::env(FLAT_SPEFS)]} {
  read_parasitics
}

# slack and the worst paths
sta::set_report_path_format full_clock_expanded
foreach {check delay} {setup max hold min} {
  record [string toupper $check] [worst_slack -$delay] [total_negative_slack -$delay]
  set ends [lrange [find_timing_paths -path_delay $delay -group_path_count 10 -sort_by_slack] 0 9]
  set rank 0
  foreach end $ends {
    incr rank
    record PATH $check $rank [sta::time_sta_ui [$end slack]] [get_full_name [[$end vertex] pin]]
  }
  sta::redirect_file_begin $out/$check.rpt
  sta::report_path_ends $ends
  sta::redirect_file_end
}

if {$::env(FLAT_CLOCKS)} {
  source $root/scripts/clock_arrivals.tcl
  report_clock_arrivals $out/clock.txt $corner
}
record END
close $result
