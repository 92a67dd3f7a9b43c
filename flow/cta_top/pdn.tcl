# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# own rows: M1 and M2 rails, M5 straps in the column and the channels
# M6 and M7 straps run over the partitions too, and feed the partitions' M5 pins. At a pitch of 10.8 um the
# drop from the source points to the slices' pins was 3.6% (scripts/partition_ir.py, each slice's 75.7 mW
# along its pins); at 5.4 um it is 0.94%, within the top's share of 1%, and 88% of both layers stay free for
# the clock tree, the buffer returns and the egress.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen packs V6 cuts 34 nm apart and the rule deck wants 45 nm
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

# partitions: their M5 supply pins meet the top's M6 straps. The halo keeps the top's own straps and rails
# 0.3 um off each partition: at 0.5 um the first VSS rail above u_slice3, 0.54 um from its edge, got no via
# stack, and sign-off run 2 (run cta_top_19) read 30.6% of drop at its east end; rails.tcl now stops the
# floorplan on such a rail
define_pdn_grid -name partitions -macro -cells {cta_slice cta_elig} -voltage_domains CORE -halo {0.3 0.3 0.3 0.3}
add_pdn_connect -grid partitions -layers {M5 M6}

pdngen

# Every M2 rail of the top's rows must reach the straps (rails.tcl)
source $::env(TOP_FLOW)/rails.tcl
set lost [rails_without_vias [ord::get_db_block]]
if {[llength $lost]} {
  error "pdn: [llength $lost] M2 rails go over 11 um without a via to the straps: [join [lrange $lost 0 9] {, }]"
}
puts "pdn: every M2 rail reaches the straps at least every 11 um"
