# markers of a router report: a list of {type nets layer xlo ylo xhi yhi}; a line that the parser does not
# know stops the stage
proc read_markers {file} {
  set markers {}
  set source [open $file]
  set lines [split [read $source] "\n"]
  close $source
  set current {}
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    if {[regexp {^violation type: (.*)$} $line - type]} {
      set current [list $type {}]
    } elseif {[regexp {^\s*srcs: (.*)$} $line - sources]} {
      set nets {}
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source - net]} {
          lappend nets $net
        }
      }
      lset current 1 $nets
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                $line - xlo ylo xhi yhi layer]} {
      lappend markers [concat $current [list $layer $xlo $ylo $xhi $yhi]]
    } elseif {[regexp {^\s*congestion information} $line]} {
      continue
    } else {
      error "repair: unparsed line in $file: $line"
    }
  }
  return $markers
}
