source flow/libraries.tcl
read_db $::env(LMX_INPUT)

# supplies, partitions and SRAMs included
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6 between the partitions, M7 across everything
# pdngen's default via arrays between M6 and M7 break the V6 spacing rule, so those cuts take an
# explicit pitch, in the macro grid too
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# partitions: their M6 supply straps joined from M7
set partitions [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] getName] eq "lmx_rxpart" ? [$inst getName] : [continue]}
}]
define_pdn_grid -macro -name partitions -instances $partitions -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAMs: the core grid's M5 straps cross their M4 supply pins
define_pdn_grid -macro -name srams -cells fakeregfile_64x64 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

write_db $::env(LMX_OUTPUT)
