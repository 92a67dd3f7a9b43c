# The sizing stage's detailed route (eco_route.tcl) in up to four sessions of their own, after the sizing
# session (eco_size.tcl) has written the placed database and ended. A session that stops on a pin without
# access point (DRT-1231) names that pin's cell, whose nets then lose their wires in the next attempt, as
# the sign-off command's manual (its closing notes) advises; any other stop fails the stage.
set build $::env(TOP_BUILD)
set clear {}
for {set attempt 1} {$attempt <= 4} {incr attempt} {
  set log $build/logs/5_4_route_$attempt.log
  file delete $build/5_4_routed.odb
  set failed [catch {exec env ECO_ROUTE_INPUT=$build/5_4_placed.odb ECO_ROUTE_OUTPUT=$build/5_4_routed.odb \
    ECO_ROUTE_DRC=$build/reports/5_4_size_drc.rpt ECO_ROUTE_CLEAR=$clear \
    openroad -no_init -exit -threads $::env(TOP_THREADS) $::env(TOP_FLOW)/eco_route.tcl > $log 2>@1}]
  set source [open $log]
  set text [read $source]
  close $source
  if {!$failed && ![regexp {\[ERROR |\nError: } $text] && [file exists $build/5_4_routed.odb]} {
    puts "eco size: detailed route done in attempt $attempt ($log)"
    file delete $build/5_4_placed.odb $build/5_4_routed.odb
    exit 0
  }
  if {![regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text - pin]} {
    puts stderr "eco size: the detailed route stopped in attempt $attempt, see $log"
    exit 1
  }
  set name [string map {\\ {}} [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  lappend clear $name
  puts "eco size: attempt $attempt stopped, no access point on $pin; its cell's nets lose their wires next"
}
puts stderr "eco size: the detailed route stopped in all four attempts"
exit 1
