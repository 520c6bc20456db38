# The SRAM pin channels carry soft blockages, which the global placer would fill with logic.
# They are hard while the placer runs and soft again for the resizer's buffers.
proc set_channel_blockages {soft} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft] != $soft} {
      set box [$blockage getBBox]
      set block [ord::get_db_block]
      set copy [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$soft} { $copy setSoft }
      odb::dbBlockage_destroy $blockage
    }
  }
}

# Logic that repair put in a channel goes just below the channel mouth, and detailed
# placement finds it a site there. Buffers and inverters stay.
proc evict_channel_logic {} {
  set block [ord::get_db_block]
  set moved 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst isFixed] || [regexp {^(BUF|INV|HB)} [$master getName]]} continue
      lassign [$inst getLocation] x y
      set x [expr {$x + [$master getWidth] / 2}]
      set y [expr {$y + [$master getHeight] / 2}]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {[$box yMin] - 3 * [$master getHeight]}]
        incr moved
      }
    }
  }
  utl::info FLW 930 "channels: $moved logic cells moved out"
}

# Buffers and inverters in the channels, which may stay, are held in place while the
# channels are hard, so that legalization leaves them there.
proc hold_channel_buffers {status} {
  set block [ord::get_db_block]
  set held 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || ![regexp {^(BUF|INV|HB)} [$master getName]]} continue
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $inst setPlacementStatus $status
        incr held
      }
    }
  }
  return $held
}
