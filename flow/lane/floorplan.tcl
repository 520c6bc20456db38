set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]

# SRAM PAIRS
# Each pair stands pin edge to pin edge, MY on the west and R0 on the east, around a channel
# that takes a quarter of the width left by the eight SRAMs. Line-buffer pairs fill the west
# half and tile pairs the east half, flush with the top of the core. The core top is a
# multiple of 2.16 um, so the SRAM pins sit on M4 tracks.
set master [[ord::get_db] findMaster fakeram_256x64]
set sram_width [ord::dbu_to_microns [$master getWidth]]
set sram_height [ord::dbu_to_microns [$master getHeight]]
set channel [expr {($die_width - 8 * $sram_width) / 4}]
if {$channel < 12.0} { utl::error FLW 903 "SRAM channel of $channel um is below 12 um" }
set pair_width [expr {2 * $sram_width + $channel}]
set sram_y [expr {$core_top - $sram_height}]

set line_buffer {}
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  if {[string match *u_line_buffer* [$inst getName]]} {
    lappend line_buffer [$inst getName]
  } elseif {[string match *u_tiles* [$inst getName]]} {
    lappend tiles [$inst getName]
  } else {
    utl::error FLW 901 "SRAM [$inst getName] belongs to neither the line buffer nor the tiles"
  }
}
if {[llength $line_buffer] != 4 || [llength $tiles] != 4} {
  utl::error FLW 902 "expected 4 line-buffer and 4 tile SRAMs, found [llength $line_buffer] and [llength $tiles]"
}
set line_buffer [lsort -dictionary $line_buffer]
set tiles [lsort -dictionary $tiles]

set srams [concat $line_buffer $tiles]
set channels {}
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$pair * $pair_width}]
  set west [lindex $srams [expr {2 * $pair}]]
  set east [lindex $srams [expr {2 * $pair + 1}]]
  place_macro -macro_name $west -location [list $x $sram_y] -orientation MY
  place_macro -macro_name $east -location [list [expr {$x + $sram_width + $channel}] $sram_y] -orientation R0
  lappend channels [list [expr {$x + $sram_width}] $sram_y [expr {$x + $sram_width + $channel}] $core_top]
}

# CHANNEL BLOCKAGES
# Soft blockages keep logic out of the pin channels but let the resizer put its buffers there.
foreach box $channels {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  $blockage setSoft
}

# PINS
# Every pin is on the south edge, which faces the spine. Bus pins for the front end sit at the
# west end, those for the tile mover at the east end, clock, reset and scan in the middle.
source [file join $::env(COMMON_DIR) pin_groups.tcl]
set middle [expr {floor($die_width / 2 / 0.036) * 0.036 + 0.009}]
place_pin_group south {pix_* anc_* lb_* cfg_* lane_id* evt_*} 2.025 start
place_pin_group south {fill_* drain_* band_*} [expr {$die_width - 2.007}] end
place_pin_group south {clk rst_n scan_*} $middle middle
