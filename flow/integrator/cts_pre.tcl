# CLOCK WIRE
# The platform estimates clock wires at 51 ohm/um, far above the M5 to M7 that the tree is routed on.
set_wire_rc -clock -layer M5

# PARTITION CLOCK PINS
# The builder would put the partitions on a macro tree of their own and balance them against the
# top's registers as if their clock pins were registers. They are taken off the clock net here and
# given branches of their own after the tree is built (post_cts.tcl).
set ::partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    lappend ::partition_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 50 "[llength $::partition_clock_pins] partition clock pins detached before the tree"
