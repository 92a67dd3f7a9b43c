# The station's select of each bit into a slice's ct_data or ct_sb pin drives it through one buffer beside
# the select, at the bit's row in the column, and the wire from there to the pin carries no repeater.
# Repair had spaced repeaters along these wires, which legalisation pushed into the channels, so that the
# wires crowded the channels and the slices' north edges. Drivers placed on rows spread over each slice's
# own strip and channel did worse at global route (0-pass layer table 22,487 against 14,876), since the
# router counts only half of M6 over a strip, so the wires now leave the column at the bit rows.
proc station_pin {name} {
  return [regexp {^ct_(data|sb)\[\d+\]$} $name]
}

proc drive_stations {block master} {
  # repeaters between the selects and the pins go first
  set removed {}
  for {set n 0} {$n < 4} {incr n} {
    foreach iterm [[$block findInst u_slice$n] getITerms] {
      if {![station_pin [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      while {1} {
        set driver NULL
        foreach pin [$net getITerms] {
          if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
          }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || [$driver isDoNotTouch]} break
        lappend removed [$driver getName]
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }

  set driven 0
  for {set n 0} {$n < 4} {incr n} {
    foreach iterm [[$block findInst u_slice$n] getITerms] {
      if {![station_pin [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      set select NULL
      foreach pin [[$iterm getNet] getITerms] {
        if {[$pin isOutputSignal]} {
          set select [$pin getInst]
        }
      }
      if {$select eq "NULL"} continue
      lassign [$select getLocation] x y
      set name "station${n}_[regsub -all {[\[\]]} [[$iterm getMTerm] getName] _]drive"
      insert_buffer -buffer_cell $master -net [[$iterm getNet] getName] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name
      [$iterm getNet] setDoNotTouch 1
      incr driven
    }
  }
  puts "stations: $driven selects drive their pins through a buffer beside them, [llength $removed] repeaters removed"
}
