set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
source [file join $::env(COMMON_DIR) pin_groups.tcl]

# PINS
# Ingress comes in at mid-height on the west edge, which is the die's edge. The lane buses
# leave from the middle of the east edge, which faces the spine. Clock, reset and scan come
# up from the south band.
set middle_y [expr {round($die_height / 2 / 0.048) * 0.048 + 0.012}]
set ingress_pins [place_pin_group west {ing_valid ing_sof ing_eol ing_data* ing_ready} $middle_y middle]
place_pin_group east {cfg_* pix_* anc_* lb_* evt_*} $middle_y middle
place_pin_group south {clk rst_n scan_*} [expr {floor($die_width / 2 / 0.036) * 0.036 + 0.009}] middle

# OFFSET SRAM
# The offset table is read beside the ingress and correction stages, so its SRAM stands flush
# with the west edge just north of the ingress pins, mirrored so that its pins face east into
# the logic. Its bottom edge is on a multiple of 2.16 um, on both the row and the M4 grid.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} { lappend srams [$inst getName] }
}
if {[llength $srams] != 1 || ![string match *u_offset* [lindex $srams 0]]} {
  utl::error FLW 904 "expected the offset SRAM alone, found: $srams"
}
set ingress_top [expr {$middle_y + 0.144 * $ingress_pins / 2}]
set sram_y [expr {ceil(($ingress_top + 2.0) / 2.16) * 2.16}]
place_macro -macro_name [lindex $srams 0] -location [list 0 $sram_y] -orientation MY
