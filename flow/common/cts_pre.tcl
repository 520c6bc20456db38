# CLOCK WIRE
# The platform estimates clock wires at 51 ohm/um, which is nearer M2 than the M5 that the
# tree is routed on, and the builder then inserts far more levels than the routed tree needs.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, balanced apart from the registers, and
# the SRAM inputs then need thousands of hold buffers. The SRAM clock pins are taken off the
# clock net here and hung on the register tree after it is built (post_cts.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 940 "[llength $::sram_clock_pins] macro clock pins detached before the tree"
