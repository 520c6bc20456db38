# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and upright M5 straps over the whole block, SRAMs included. The straps
# are the block pins that the top joins from M6.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM GRID
# The SRAM rails are horizontal M4 across the macro, joined to the straps above them.
# The halo keeps the core grid's M2-M5 vias off the macro. Below and above it stays under the
# rows' own halo (MACRO_ROWS_HALO_Y, 0.54 um), so that the rails of the rows next to an SRAM
# keep their vias to the M5 straps; at 1 um they had none and were fed only from their ends.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1.0 0.4}
add_pdn_connect -grid sram -layers {M4 M5}
