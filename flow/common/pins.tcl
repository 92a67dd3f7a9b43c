# bus bits and scalar ports in name order, each bus from bit 0 up
proc ports_of {block patterns} {
  set found {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] || [string match $pattern [regsub {\[\d+\]$} $name ""]]} {
        lappend bits $name
      }
    }
    foreach name [lsort -dictionary $bits] {
      if {$name ni $found} {
        lappend found $name
      }
    }
  }
  return $found
}

# the bits of a bus that fall in the given quarters (one quarter a slice or a pipeline)
proc quarter_bits {block bus quarters} {
  set bits [ports_of $block [list $bus]]
  set width [llength $bits]
  set found {}
  foreach name $bits {
    regexp {\[(\d+)\]$} $name -> bit
    if {[expr {$bit * 4 / $width}] in $quarters} {
      lappend found $name
    }
  }
  return $found
}

# track centres of a pin layer along one edge, between lo and hi in um
proc edge_tracks {block layer side lo hi} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set coords [expr {$side in {west east} ? [$grid getGridY] : [$grid getGridX]}]
  set found {}
  foreach coord $coords {
    set value [to_um $block $coord]
    if {$value >= $lo && $value <= $hi} {
      lappend found $value
    }
  }
  return $found
}

proc pin_location {block side along} {
  set die [$block getDieArea]
  switch $side {
    west { return [list [to_um $block [$die xMin]] $along] }
    east { return [list [to_um $block [$die xMax]] $along] }
    south { return [list $along [to_um $block [$die yMin]]] }
    north { return [list $along [to_um $block [$die yMax]]] }
  }
}

proc place_one_pin {block name side layer along} {
  set size [expr {$side in {west east} ? {0.24 0.024} : {0.024 0.24}}]
  place_pin -pin_name $name -layer $layer -location [pin_location $block $side $along] \
    -pin_size $size -force_to_die_boundary
}

# ports in list order, spread evenly over the free tracks between lo and hi
proc spread_pins {block ports side layer lo hi {keep_out {}}} {
  set tracks {}
  foreach track [edge_tracks $block $layer $side $lo $hi] {
    set free 1
    foreach window $keep_out {
      if {$track >= [lindex $window 0] && $track <= [lindex $window 1]} {
        set free 0
      }
    }
    if {$free} {
      lappend tracks $track
    }
  }
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  if {$count > [llength $tracks]} {
    error "pins: $count ports on $side need more than the [llength $tracks] tracks of $layer between $lo and $hi"
  }
  set step [expr {double([llength $tracks]) / $count}]
  set index 0
  foreach name $ports {
    set track [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    place_one_pin $block $name $side $layer $track
    incr index
  }
}
