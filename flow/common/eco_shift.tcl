source $::env(PROJECT_ROOT)/flow/common/setup.tcl

# hold endpoints of the shift mode at FF under the margin, for the ECO's delay cells; nets that the ECO
# added have no parasitics yet and count as bare pins
read_db $::env(ECO_SHIFT_INPUT)
load_corners {ff}
set ::clock_tree_built 1
read_mode shift
read_spef $::env(ECO_SHIFT_PARASITICS)

sta::redirect_string_begin
report_checks -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $::env(ECO_SHIFT_MARGIN) \
  -format end
set text [sta::redirect_string_end]
set output [open $::env(ECO_SHIFT_OUTPUT) w]
foreach line [split $text "\n"] {
  if {[regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line - name slack]} {
    puts $output "ENDPOINT $name $slack"
  }
}
puts $output END
close $output
