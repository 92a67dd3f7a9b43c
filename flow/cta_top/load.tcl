set build $::env(TOP_BUILD)
set platform $::env(PLATFORM_DIR)

set lefs [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  {*}$::env(TOP_PARTITION_LEFS)]

proc read_physical {} {
  foreach lef $::lefs {
    read_lef $lef
  }
}

# slow corner views, the partitions' own where they exist
# Synthesis maps to RVT, and timing repair may swap to LVT.
proc read_timing {} {
  global platform
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib* $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
  foreach lib $::env(TOP_PARTITION_LIBS) {
    read_liberty $lib
  }
}

proc set_top_rc {} {
  global platform
  source $platform/setRC.tcl
}

proc elapsed {step} {
  global stage_start
  if {![info exists stage_start]} {
    set stage_start [clock seconds]
  }
  puts [format "elapsed %4d s: %s" [expr {[clock seconds] - $stage_start}] $step]
}
