#!/usr/bin/env bash
# usage: tests/test_markers.sh
# The repair stage's reader of router reports (flow/common/markers.tcl): a sound report gives its markers
# and nets, and a report with a line that the reader does not know stops it.
set -u
cd "$(dirname "$0")/.."
missed=0
# tclsh fails on an error only when it runs a script file, not one read from its input
script=$(mktemp "${TMPDIR:-/tmp}/markers.XXXXXX.tcl")
trap 'rm -f "$script"' EXIT
cat > "$script" <<'TCL'
source flow/common/markers.tcl
set m [read_markers [lindex $argv 0]]
puts "[llength $m] [lindex $m 0] | [lindex $m 1 1]"
TCL
read_report() {
  tclsh "$script" "$1" 2>&1
}
output=$(read_report tests/markers/good.drc)
if [[ $? -ne 0 || $output != "3 Short {_02395_ _02482_} M2 6.7270 9.3240 6.7370 9.3420 | net2354 VSS" ]]; then
  echo "MISS sound report: $output"
  missed=1
else
  echo "ok   sound report: $output"
fi
output=$(read_report tests/markers/bad.drc)
if [[ $? -eq 0 || $output != *"unparsed line"* ]]; then
  echo "MISS bad report was read: $output"
  missed=1
else
  echo "ok   bad report refused: $(head -n 1 <<<"$output")"
fi
exit $missed
