source $::env(TOP_FLOW)/load.tcl
read_db $build/2_floorplan.odb
read_timing
read_sdc $::env(TOP_SDC)
set_top_rc
elapsed "loaded"
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# synthesis buffers go, repair places its own
remove_buffers

# The egress buses and u_slice0's buffer buses meet their ports edge to edge, with no row between,
# so their nets get no port buffer.
set abutted {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match eg* [$bterm getName]] && ![string match bf0_* [$bterm getName]]} continue
  set net [$bterm getNet]
  set partition_only [expr {[llength [$net getITerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set partition_only 0
    }
  }
  if {$partition_only} {
    lappend abutted [get_nets [$net getName]]
  }
}
set_dont_touch $abutted

# global placement
global_placement -density 0.55 -timing_driven -routability_driven -pad_left 1 -pad_right 1
elapsed "global placement"

write_db $build/3_1_global_place.odb
