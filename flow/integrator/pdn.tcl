# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# M9 carries the supply pins under the bumps. M8 and M9 straps of each net repeat every 5.4 um,
# so that a 16 um bump covers two or three straps of its own net. The 1.1 um between the nets is
# the deck's spacing for wide parallel wires (1.0 um) with some margin.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 offset puts a strap pair at the west edge of the east column. With 0.3 the pair there
# fell on the lanes' edge and was cut, so the rails' west ends hung 9.5 um from M5 and read the
# top's worst cell drop.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.62
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.35

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default cut arrays between M6 and M7 and between M8 and M9 break the deck's via spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRIDS
# The partitions expose their M5 straps as supply pins, every 2.976 um for each net. M6 crosses
# them every 5.4 um for each net, so that a strap's ends lie within 5.4 um of a crossing. M7
# stays at the top's 10.8 um over the lanes, since the top routes its signals over the
# partitions on M6 and M7. The front end is 41.5 um wide, so its M7 at 5.4 um costs few tracks
# and doubles the M6 to M7 cuts under its narrow column.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells lane -halo {0 0 0 0}

add_pdn_stripe -grid lanes -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.7

add_pdn_connect -grid lanes -layers {M5 M6}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid lanes -layers {M7 M8}

define_pdn_grid -name frontend -voltage_domains CORE -macro -cells frontend -halo {0 0 0 0}

add_pdn_stripe -grid frontend -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid frontend -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.7

add_pdn_connect -grid frontend -layers {M5 M6}
add_pdn_connect -grid frontend -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid frontend -layers {M7 M8}
