source $::env(PROJECT_ROOT)/flow/common/setup.tcl
set mode [string range $::env(STAGE) 5 end]

# each mode's constraints alone, on the stitched layout: every name matches, every endpoint is timed
read_db $build/global_place.odb
load_corners {ss}
read_mode $mode
require_constrained $mode
