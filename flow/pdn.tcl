add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails on M1 and M2, straps on M5 to M7 that carry them up to the mesh
# on M8 and M9, whose top layer gives the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 4.32 -offset 1.50
# this offset puts a pair of M6 straps along the top and the bottom row
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.80 -offset 0.50
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch 21.60 -offset 3.00
# 2 um is the widest M8 and M9 that the deck allows (M8.W.5, M9.W.5), and
# straps this long must stand 1 um apart (M8.S.8, M9.S.8)
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.000 -pitch 6.00 -offset 1.00
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 1.000 -pitch 6.00 -offset 1.00
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default arrays here break the via spacing rules of the deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Each macro gets M6 and M7 straps of its own up to the mesh, because a
# register file draws about 13 mA on 8.4 um of width, and the core's M7
# straps, 21.6 um apart, can miss it altogether.
define_pdn_grid -name macros -macro -cells $macro_masters -halo $macro_grid_halo -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 1.00
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.00
add_pdn_stripe -grid macros -layer M7 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.00
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid macros -layers {M7 M8}

pdngen
