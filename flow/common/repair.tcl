source $::env(PROJECT_ROOT)/flow/common/setup.tcl

# The router's last markers, repaired on the routed database: the nets named in them lose their wires and
# are routed again, in up to three rounds, each a session of its own (repair_round.tcl, then eco_route.tcl
# for the detailed route). The first round takes the markers' own nets; later rounds add the nets of every
# cell within 1.5 and then 3 um of a marker, which gives the router room where a marker sits against a
# fixed shape (a supply strap or a macro's obstruction). A round's result stands only if it leaves fewer
# markers than the best before it; otherwise the database stays as the ECO wrote it.
set input $build/eco.odb
set report $build/reports/eco_final.drc
if {![file exists $report]} {
  error "repair: no router report for $input ($report); the ECO stage writes it"
}

source $root/flow/common/markers.tcl

set markers [read_markers $report]
puts "repair: [llength $markers] router markers in $report"
file delete $build/reports/repair_final.drc
if {[llength $markers] == 0} {
  file copy $report $build/reports/repair_final.drc
  read_db $input
  write_stage repair
  exit
}

# REPAIR_ROUNDS (backend.mk, a level's own) bounds the rounds; with none the ECO's database stands
set rounds [expr {[info exists ::env(REPAIR_ROUNDS)] ? $::env(REPAIR_ROUNDS) : 3}]
if {![string is integer -strict $rounds] || $rounds < 0 || $rounds > 3} {
  error "repair: REPAIR_ROUNDS is $rounds, not 0 to 3"
}
if {$rounds == 0} {
  puts "repair: no round for this level (REPAIR_ROUNDS = 0); [llength $markers] markers stand"
  file copy $report $build/reports/repair_final.drc
  read_db $input
  write_stage repair
  exit
}

set best [llength $markers]
set best_db $input
set best_report $report
set current_db $input
set current_report $report
foreach {round reach} [lrange {1 0.0 2 1.5 3 3.0} 0 [expr {2 * $rounds - 1}]] {
  set placed $build/repair_placed.odb
  set routed $build/repair_routed_$round.odb
  set round_report $build/reports/repair_$round.drc
  file delete $placed $routed $round_report
  set log $build/logs/repair_round_$round.log
  if {[catch {exec env REPAIR_INPUT=$current_db REPAIR_REPORT=$current_report REPAIR_REACH=$reach \
                REPAIR_OUTPUT=$placed openroad -no_init -exit -threads $::env(PARTITION_THREADS) \
                $root/flow/common/repair_round.tcl > $log 2>@1} message]} {
    error "repair: round $round's preparation failed ($message), see $log"
  }
  set route_log $build/logs/repair_route_$round.log
  set failed [catch {exec env ECO_ROUTE_INPUT=$placed ECO_ROUTE_OUTPUT=$routed ECO_ROUTE_DRC=$round_report \
    openroad -no_init -exit -threads $::env(PARTITION_THREADS) $root/flow/common/eco_route.tcl > $route_log 2>@1}]
  set source [open $route_log]
  set text [read $source]
  close $source
  file delete $placed
  if {$failed || [regexp {\[ERROR |\nError: } $text] || ![file exists $routed]} {
    puts "repair: round $round's detailed route stopped, see $route_log; the best database so far stands"
    file delete $routed
    break
  }
  if {[file exists $round_report]} {
    set count [llength [read_markers $round_report]]
  } else {
    # the router writes no report when it leaves no marker
    set count 0
    close [open $round_report w]
  }
  puts "repair: round $round (reach $reach um) left $count router markers, against $best before"
  if {$count < $best} {
    if {$best_db ne $input} {
      file delete $best_db
    }
    set best $count
    set best_db $routed
    set best_report $round_report
    set current_db $routed
    set current_report $round_report
  } else {
    file delete $routed
  }
  if {$best == 0} {
    break
  }
}

puts "repair: $best router markers stand ([file tail $best_db])"
file copy $best_report $build/reports/repair_final.drc
read_db $best_db
if {$best_db ne $input} {
  file delete $best_db
}
write_stage repair
