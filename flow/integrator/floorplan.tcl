set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Snap down to a pitch, in microns.
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# PARTITIONS
set frontend [$block findInst u_frontend]
if {$frontend eq "NULL" || [[$frontend getMaster] getName] ne "frontend"} {
  utl::error FLW 1 "u_frontend is missing or is not the hardened frontend"
}
set lanes {}
foreach index {0 1 2 3} {
  set lane [$block findInst u_lane_$index]
  if {$lane eq "NULL" || [[$lane getMaster] getName] ne "lane"} {
    utl::error FLW 2 "u_lane_$index is missing or is not the hardened lane"
  }
  lappend lanes $lane
}

set lane_width [um [[[lindex $lanes 0] getMaster] getWidth]]
set lane_height [um [[[lindex $lanes 0] getMaster] getHeight]]
set frontend_width [um [[$frontend getMaster] getWidth]]
set frontend_height [um [[$frontend getMaster] getHeight]]

# OUTLINE
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]

# The south band is exactly one tenth of the die, and the stack must fit above it.
set band_top [expr {[um [$die yMin]] + $die_height / 10.0}]
set spine 12.0
set channel 12.0
set stack_height [expr {2 * $lane_height + $spine}]
set north_room [expr {$core_top - $band_top - $stack_height}]
if {$north_room < 2.0} {
  utl::error FLW 3 "lane stack of [format %.2f $stack_height] um leaves [format %.2f $north_room] um above the south band"
}

# Vertical (M3, M5, M7) pins of the partitions stay on track when every x is a multiple of 0.144 um.
set column_pitch 0.144
set row_pitch 0.27
set stack_bottom [expr {ceil(($band_top + $north_room / 2.0) / $row_pitch) * $row_pitch}]
set south_row $stack_bottom
set north_row [expr {$stack_bottom + $lane_height + $spine}]

# The ingress ports on the west edge face the front end's pins, and each port needs a buffer.
# With the front end against the core's edge the buffers stood east of it, and every ingress net
# crossed the front end twice (top run 10: 197 ps from ing_data[1] to its pin at the slow corner).
# A column of rows is left between the core's edge and the front end for them, taken from the
# channel between the front end and the lanes, so that the lanes and the east column keep
# their places.
set port_column 4.032
set frontend_left [expr {ceil($core_left / $column_pitch) * $column_pitch}]
set frontend_x [expr {$frontend_left + $port_column}]
set west_x [snap [expr {$frontend_left + $frontend_width + $channel}] $column_pitch]
set east_x [snap [expr {$west_x + $lane_width + $channel}] $column_pitch]
set east_column [expr {$core_right - $east_x - $lane_width}]
# After the late change the east column alone holds the top's cells, which needs 46.0 um.
if {$east_column < 46.0} {
  utl::error FLW 4 "east column of [format %.3f $east_column] um is narrower than 46.0 um"
}
utl::info FLW 11 [format "die %.3f x %.3f um, south band %.3f um, east column %.3f um" \
  $die_width $die_height [expr {$band_top - [um [$die yMin]]}] $east_column]
set frontend_y [snap [expr {$stack_bottom + ($stack_height - $frontend_height) / 2.0}] 0.048]

# Lanes 0 and 1 form the west column and 2 and 3 the east. The southern lanes are mirrored so that every lane's pins face the spine.
place_macro -macro_name u_frontend -location [list $frontend_x $frontend_y] -orientation R0
place_macro -macro_name u_lane_0 -location [list $west_x $north_row] -orientation R0
place_macro -macro_name u_lane_1 -location [list $west_x $south_row] -orientation MX
place_macro -macro_name u_lane_2 -location [list $east_x $north_row] -orientation R0
place_macro -macro_name u_lane_3 -location [list $east_x $south_row] -orientation MX

foreach inst [concat [list $frontend] $lanes] {
  set box [$inst getBBox]
  utl::info FLW 10 [format "%s %s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# KEEP-OUTS
proc soft_blockage {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {$x1 - $x0 < 0.5 || $y1 - $y0 < 0.5} {
    return
  }
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

# The spine, the channels and the strips at the north and west edges hold repeaters only.
set stack_top [expr {$north_row + $lane_height}]
set lanes_right [expr {$east_x + $lane_width}]
soft_blockage [expr {$west_x - 1.0}] [expr {$south_row + $lane_height}] [expr {$lanes_right + 1.0}] $north_row
soft_blockage [expr {$frontend_x + $frontend_width}] $stack_bottom $west_x $stack_top
soft_blockage [expr {$west_x + $lane_width}] $stack_bottom $east_x $stack_top
soft_blockage $core_left $stack_top $lanes_right $core_top
soft_blockage $core_left $stack_bottom $frontend_x $stack_top

# The south band holds only the buffers of the APB, interrupt and scan pins, and repeaters. Its
# logic (register file, layer control, crossing and reset synchronizers) is placed in the east
# column, as it must be on the revised outline, so that both outlines keep one scan order.
soft_blockage $core_left [um [$core yMin]] $lanes_right $stack_bottom

# The top routes only M6 and M7 over a partition. Its edges stay open for pin access.
set inset 1.0
foreach inst [concat [list $frontend] $lanes] {
  set box [$inst getBBox]
  foreach name {M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $name] \
      [expr {[$box xMin] + round($inset * $dbu)}] [expr {[$box yMin] + round($inset * $dbu)}] \
      [expr {[$box xMax] - round($inset * $dbu)}] [expr {[$box yMax] - round($inset * $dbu)}]
  }
}

# INGRESS PINS
# Each ingress pin sits on the west edge level with the front end pin of the same name.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match ing_* $name]} {
    continue
  }
  set iterm [$frontend findITerm $name]
  if {$iterm eq "NULL"} {
    utl::error FLW 5 "front end has no pin $name"
  }
  set box [$iterm getBBox]
  set layer [[[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] getTechLayer]
  set y [expr {[um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  place_pin -pin_name $name -layer [$layer getName] -location [list 0 $y] -pin_size {0.3 0.024} -force_to_die_boundary
}

# AXI PINS
# AXI pins run down the east edge by channel, inside the northern nine tenths.
set axi_order {axi_aw* axi_w* axi_b* axi_ar* axi_r*}
set axi_pins {}
foreach pattern $axi_order {
  foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    if {[string match $pattern $bterm] && $bterm ni $axi_pins} {
      lappend axi_pins $bterm
    }
  }
}
set axi_pitch 0.288
set axi_top [snap [expr {$core_top - 2.0}] 0.048]
set axi_bottom [expr {$axi_top - $axi_pitch * ([llength $axi_pins] - 1)}]
if {$axi_bottom < $band_top + 1.0} {
  utl::error FLW 6 "[llength $axi_pins] AXI pins do not fit above the south band"
}
set y [expr {$axi_top + 0.012}]
foreach name $axi_pins {
  place_pin -pin_name $name -layer M4 -location [list $die_width $y] -pin_size {0.3 0.024} -force_to_die_boundary
  set y [expr {$y - $axi_pitch}]
}

# SOUTH PINS
# South pins keep this order on whichever outline is built.
set south_order {
  scan_en scan_in* scan_out* clk rst_n irq
  apb_psel apb_penable apb_pwrite apb_paddr* apb_pstrb* apb_pwdata* apb_prdata* apb_pready apb_pslverr
  apb_clk apb_rst_n
}
set south_pins {}
foreach pattern $south_order {
  foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    if {[string match $pattern $bterm] && $bterm ni $south_pins} {
      lappend south_pins $bterm
    }
  }
}
set south_pitch 1.92
set south_edge [um [$die yMin]]
set x [expr {[snap [expr {($die_width - $south_pitch * ([llength $south_pins] - 1)) / 2.0}] 0.048] + 0.012}]
foreach name $south_pins {
  place_pin -pin_name $name -layer M5 -location [list $x $south_edge] -pin_size {0.024 0.3} -force_to_die_boundary
  set x [expr {$x + $south_pitch}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 7 "pins without a side: [lrange $unplaced 0 9]"
}
