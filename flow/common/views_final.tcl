source $::env(PROJECT_ROOT)/flow/common/setup.tcl
set view [string range $::env(STAGE) 11 end]

read_db $build/final.odb
file mkdir $build/abstract
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/${level}_final.lef
  exit
}

# one corner a session: with two loaded, the fast view would get the slow clock-to-output
load_corners [list $view]

# the top's own drivers stand at the pins, so the view's constraints leave set_driving_cell out;
# otherwise the driver's delay would count in every arc
set source [open $root/constraints/$level.func.sdc]
set lines [split [read $source] "\n"]
close $source
set view_sdc $build/abstract/${level}_final.view.sdc
set sink [open $view_sdc w]
foreach line $lines {
  if {![string match "set_driving_cell *" [string trimleft $line]]} {
    puts $sink $line
  }
}
close $sink
set ::clock_tree_built 1
read_sdc $view_sdc
read_spef -corner $view $build/final.spef
write_timing_model -library_name ${level}_final_$view -cell_name $level $build/abstract/${level}_final_$view.lib
