add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0 -extend_to_boundary

# V6 cuts at the default pitch break the spacing rule, and V8 arrays the
# stream-out check, so both stacks get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# sram grids
# the sequence tables are narrower than the M7 pitch of the core, so their
# grid carries M7 straps of its own down from M8.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo 1.0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078

# the neighbor tables are 6 um tall, under one pair of M8 straps: M6 at half
# the pitch gives them two straps of each net, and M7 straps of their own
# join those to M8 right above.
define_pdn_grid -name sram_short -voltage_domains CORE -macro -cells {fakeram7_64x28} -halo 1.0
add_pdn_stripe -grid sram_short -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid sram_short -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid sram_short -layer M7 -width 0.544 -spacing 0.32 -pitch 4.0 -offset 1.5
add_pdn_connect -grid sram_short -layers {M4 M5}
add_pdn_connect -grid sram_short -layers {M5 M6}
add_pdn_connect -grid sram_short -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram_short -layers {M7 M8}

define_pdn_grid -name sram_narrow -voltage_domains CORE -macro -cells {fakeram7_256x32} -halo 1.0
add_pdn_stripe -grid sram_narrow -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid sram_narrow -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid sram_narrow -layer M7 -width 0.544 -spacing 0.32 -pitch 4.0 -offset 1.5
add_pdn_connect -grid sram_narrow -layers {M4 M5}
add_pdn_connect -grid sram_narrow -layers {M5 M6}
add_pdn_connect -grid sram_narrow -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram_narrow -layers {M7 M8}

pdngen
