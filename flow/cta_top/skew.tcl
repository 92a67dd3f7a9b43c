# Useful skew at the broadcast stations' landing registers.
#
# A station's choice reaches the bit selects of its 545 landing registers through a buffer tree that
# climbs the column, so the bands far from the grant logic miss setup (run cta_top_25: 24 of 29 endpoints
# after the route's ECO), while every landing register's path out to its slice keeps 262 to 409 ps. The
# clock of such a band is taken through one more buffer after its gate, where the band's hold and its
# outgoing paths leave room for the buffer's delay. The delay is measured on the placement estimate at the
# first band that gets a buffer, and the other bands, each of about 64 registers, are judged by it.

# worst setup and hold into a band's registers, worst setup out of them, and its clock pins
proc band_slacks {net gate} {
  set setup 1e9
  set hold 1e9
  set out 1e9
  set sinks {}
  set registers {}
  # the band's own tree of buffers lies between the gate and its registers
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $gate || ![$iterm isInputSignal]} continue
      if {[[$inst getMaster] isSequential]} {
        lappend registers $inst
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  foreach inst $registers {
    set data [get_pins -quiet [$inst getName]/D]
    if {[llength $data]} {
      set setup [expr {min($setup, [get_property $data slack_max])}]
      set hold [expr {min($hold, [get_property $data slack_min])}]
    }
    foreach output {QN Q} {
      set pin [get_pins -quiet [$inst getName]/$output]
      if {[llength $pin]} {
        set out [expr {min($out, [get_property $pin slack_max])}]
      }
    }
  }
  return [list $setup $hold $out $sinks]
}

# estimate is the parasitics in use, placement or global_routing
proc skew_landing_bands {block setup_below estimate} {
  set master BUFx6f_ASAP7_75t_L
  set hold_margin 4.0
  set out_margin 40.0
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match {u_broadcast[0-3].u_cell_gate.u_icg*} [$inst getName]]} {
      lappend gates $inst
    }
  }
  if {[llength $gates] < 4} {
    error "skew: [llength $gates] landing register gates found"
  }

  set delay_ss ""
  set delay_ff ""
  set skewed 0
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    lassign [band_slacks $net $gate] setup hold out sinks
    if {$setup >= $setup_below || ![llength $sinks]} continue
    if {$delay_ss ne ""} {
      if {$hold - $delay_ff < $hold_margin || $out - $delay_ss < $out_margin} {
        puts [format "skew: %s keeps its clock, setup %.1f hold %.1f out %.1f ps" [$gate getName] $setup $hold \
          $out]
        continue
      }
    } elseif {$hold < $hold_margin + 10.0 || $out < $out_margin + 30.0} {
      continue
    }
    set sink [lindex $sinks 0]
    if {$delay_ss eq ""} {
      estimate_parasitics -placement
      set before_ss [pin_arrival $sink ss]
      set before_ff [pin_arrival $sink ff]
    }
    lassign [$gate getLocation] x y
    set inserted [insert_buffer -buffer_cell $master -net [$net getName] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name skew_$skewed \
      -net_name skew_net_$skewed]
    # the tool makes the name unique with a suffix of its own
    set buffer [$block findInst [get_full_name $inserted]]
    if {$buffer eq "NULL"} {
      error "skew: buffer skew_$skewed not inserted on [$net getName]"
    }
    [[$buffer findITerm A] getNet] setSigType CLOCK
    incr skewed
    if {$delay_ss eq ""} {
      estimate_parasitics -placement
      set delay_ss [expr {[pin_arrival $sink ss] - $before_ss}]
      set delay_ff [expr {[pin_arrival $sink ff] - $before_ff}]
      puts [format "skew: one buffer delays a band by %.1f ps at SS and %.1f ps at FF" $delay_ss $delay_ff]
      estimate_parasitics -$estimate
    }
    puts [format "skew: %s later, setup %.1f hold %.1f out %.1f ps before" [$gate getName] $setup $hold $out]
  }
  puts "skew: $skewed of [llength $gates] landing register bands a buffer later"
  return $skewed
}
