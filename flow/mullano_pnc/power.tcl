# Top power grid

read_db $::env(IN_DB)

# Join the cells' and the partitions' supply pins to the two rails
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails in the strips and channels, vertical M7 straps over everything, M8 across
# and M9 straps under the bumps, which stand 50 um apart for each rail. With the
# partitions' own power, sparse straps of 1.6 um dropped 3.2% on VSS at the east edge
# (full_mullano_pnc on eco-3), so M8 and M9 take straps of the widest 2 um, densely. The
# M9 pitch of 10 um puts a VSS strap under x = 12.5 um and a VDD strap under 37.5 um, and
# so under every bump. The east strip lies beyond the last column of ground bumps, and its
# edge stage and clock leaves drew up to 2.57% through the thin rails to M7 straps 10.8 um
# apart (signoff-top-9), so the M7 straps stand 5.4 um apart; signals use M7 little.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 11.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M7 M8}

# Space the cuts of the rails' via stacks up to M7 for the V6 rules, which the default
# pitch broke 18,706 times in the north channel (full_mullano_pnc on eco-1)
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}

# Space the M8 to M9 cuts wider than the default to keep the cut rules
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Drop onto the partitions' M6 pins from the M7 straps, with cuts spaced for the V6 rules.
# The grid takes a 1 um margin of its own round each partition: the placement halos reach
# 2.4 um into the gaps, and the grid builder reads them as overlapping the rows beside them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {pnc_lane pnc_est} -halo 1.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# Keep the supply pins on M9 alone, where the bumps land
source $::env(FLOW_DIR)/supply_pins.tcl
keep_supply_pins M9

write_db $::env(OUT_DB)
