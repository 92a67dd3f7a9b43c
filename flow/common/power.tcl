# rails on M1 and M2, straps and supply pins on M5, SRAM stripes joined from M5
proc build_power_grid {} {
  global sram_master strap_pitch

  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  define_pdn_grid -name core -voltage_domains CORE -pins M5
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}

  define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo {0 0 0 0}
  add_pdn_connect -grid sram -layers {M4 M5}

  pdngen
}
