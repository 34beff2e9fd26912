# Partition power grid

read_db $::env(IN_DB)

# Join every supply pin to the two rails
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails on M1 and M2, vertical M5 straps and horizontal M6 straps as the partition's pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.264 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.352 -pitch 5.76 -offset 1.44
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Tie the memories' M4 rails to the M5 straps that cross them. The grid keeps 1 um round
# each memory, where the rows end on the sides away from the pins: it reads the wide pin-side
# halo of an instance on the wrong side and would stop on the rows there.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_.*} -halo 1
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# Keep the supply pins on M6 alone
source $::env(FLOW_DIR)/supply_pins.tcl
keep_supply_pins M6

write_db $::env(OUT_DB)
