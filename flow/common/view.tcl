source $::env(PROJECT_ROOT)/flow/common/setup.tcl
set corner [string range $::env(STAGE) 5 end]

# one corner a session: with two loaded, the fast view would get the slow clock-to-output
read_db $build/place.odb
load_corners [list $corner]

# the top's own drivers stand at the pins, so the view leaves set_driving_cell out; otherwise
# the driver's delay would count in every arc
set source [open $root/constraints/$level.func.sdc]
set lines [split [read $source] "\n"]
close $source
set view_sdc $build/abstract/$level.view.sdc
set sink [open $view_sdc w]
foreach line $lines {
  if {![string match "set_driving_cell *" [string trimleft $line]]} {
    puts $sink $line
  }
}
close $sink
read_sdc $view_sdc

source $platform/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $build/abstract/${level}_$corner.lib
