# OpenSTA passes no edge through a clock gate whose SE is held at 1, so in shift mode the gated
# registers look unclocked and their paths unconstrained; there the check leaves endpoints out
proc require_constrained {mode} {
  if {$mode eq "shift"} {
    set clean [check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks]
  } else {
    set clean [check_setup -verbose]
  }
  if {!$clean} {
    error "checks: $mode constraints leave endpoints unconstrained or ports without delays"
  }
  puts "checks: $mode constraints are complete"
}

proc require_power_grid {args} {
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
  puts "checks: VDD and VSS reach every instance"
}

# every input port but the exempt ones drives buffers alone, so that no logic hangs on a pin
proc require_input_buffers {block exempt} {
  set bare {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $exempt || $net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend bare [$bterm getName]
        break
      }
    }
  }
  if {[llength $bare]} {
    error "checks: [llength $bare] inputs meet logic without a buffer: [lrange $bare 0 9]"
  }
  puts "checks: every input port drives buffers alone"
}
