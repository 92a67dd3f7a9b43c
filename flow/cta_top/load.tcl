set build $::env(TOP_BUILD)
set platform $::env(PLATFORM_DIR)

set lefs [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  {*}$::env(TOP_PARTITION_LEFS)]

proc read_physical {} {
  foreach lef $::lefs {
    read_lef $lef
  }
}

# the flavours of synthesis, LVT first as it gives the flops and clock buffers
set vts {L R SL}

proc cell_libs {corner} {
  global platform vts
  set tag [dict get {ss SS ff FF tt TT} $corner]
  set files {}
  foreach vt $vts {
    foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$version
    }
  }
  return $files
}

# the partitions' views, named by corner (ss, ff) or by role (slow, typical, fast)
proc partition_libs {corner} {
  set role [dict get {ss slow ff fast tt typical} $corner]
  set files {}
  foreach lib $::env(TOP_PARTITION_LIBS) {
    set view [regsub {_ss\.lib$} [regsub {_slow\.lib$} $lib _$role.lib] _$corner.lib]
    if {![file exists $view]} {
      error "no $corner view of a partition: $view"
    }
    lappend files $view
  }
  return $files
}

# The timing engine infers clock-gating checks on plain gates with a clock on one input. The top's clock
# gates are integrated cells, whose enable checks come from their Liberty, and its tree has buffers only,
# so inference finds nothing here; with the station's output register it took the tree step's first slack
# report over 80 minutes on one thread inside that search (run cta_top_16, GatedClk::isGatedClkEnable
# in a debugger's stack samples). The sign-off command's own timing keeps its checks.
set ::sta_gated_clock_checks_enabled 0

# one corner or several; with several, the first is the default for reports
proc read_timing {{corners ss}} {
  global platform
  source $platform/liberty_suppressions.tcl
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [concat [cell_libs $corner] [partition_libs $corner]] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib [concat [cell_libs $corners] [partition_libs $corners]] {
      read_liberty $lib
    }
  }
}

proc set_top_rc {} {
  global platform
  source $platform/setRC.tcl
}

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* AO221x*_ASAP7* AO222x*_ASAP7* AO32x*_ASAP7* AO322x*_ASAP7*
  AO33*_ASAP7* OA221x*_ASAP7* OA222x*_ASAP7* OA33*_ASAP7* AOI221x*_ASAP7* AND5x*_ASAP7* OR5x*_ASAP7*}

proc elapsed {step} {
  global stage_start
  if {![info exists stage_start]} {
    set stage_start [clock seconds]
  }
  puts [format "elapsed %4d s: %s" [expr {[clock seconds] - $stage_start}] $step]
}

# worst slack of each corner, and totals over both
proc report_summary {file {corners {ss ff}}} {
  file delete $file
  foreach corner $corners {
    foreach delay {max min} {
      exec echo "$corner $delay" >> $file
      report_checks -path_delay $delay -scenes $corner -format slack_only -digits 1 >> $file
    }
  }
  report_tns -max -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  puts [exec cat $file]
}

# The flow reads the functional constraints with scan_en free, so that the tree of the enable is built
# and the shift paths get hold repair. The enable is static in both modes, and shift mode times it against
# its 10 ns clock, so here it starts no path.
proc read_flow_constraints {} {
  read_sdc $::env(TOP_SDC)
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# Supplies of the cells added since the floorplan. The H-tree's buffers are held against repair, which also
# keeps global_connect off them, so they are freed for it.
proc connect_supplies {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend held $inst
      $inst setDoNotTouch 0
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}

# neighbouring bits take rows far apart, so that the jogs to the rows spread over each stretch of the
# strip's width
proc interleave_stride {count} {
  set stride [expr {max(1, $count / 16)}]
  while {[common_divisor $stride $count] != 1} {
    incr stride
  }
  return $stride
}

proc common_divisor {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
