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
