read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set name [$block getName]
set work $::env(HANDOFF_WORK)

# NETLIST
# Fillers, decaps and taps have no signal pin and are left out, as in the flow's own netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $work/$name.v

# PIN TABLE
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
set die [$block getDieArea]
set tolerance 0.0005
set offset $::env(HANDOFF_OFFSET)
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set lows_x {}
  set lows_y {}
  set highs_x {}
  set highs_y {}
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend lows_x [$shape xMin]
      lappend lows_y [$shape yMin]
      lappend highs_x [$shape xMax]
      lappend highs_y [$shape yMax]
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $layers} { lappend layers $layer }
    }
  }
  if {![llength $layers]} { error "[$bterm getName] has no pin shape" }
  set x0 [expr {[tcl::mathfunc::min {*}$lows_x] * $scale}]
  set y0 [expr {[tcl::mathfunc::min {*}$lows_y] * $scale}]
  set x1 [expr {[tcl::mathfunc::max {*}$highs_x] * $scale}]
  set y1 [expr {[tcl::mathfunc::max {*}$highs_y] * $scale}]

  set edges {}
  if {$x0 <= [$die xMin] * $scale + $tolerance} { lappend edges west }
  if {$x1 >= [$die xMax] * $scale - $tolerance} { lappend edges east }
  if {$y0 <= [$die yMin] * $scale + $tolerance} { lappend edges south }
  if {$y1 >= [$die yMax] * $scale - $tolerance} { lappend edges north }
  set edge [expr {[llength $edges] ? [join $edges +] : "inside"}]

  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set along [expr {$edge in {west east} ? $y : $x}]
  set rank [lsearch {west north east south} $edge]
  if {$rank < 0} { set rank 4 }
  lappend rows [list $rank $along [$bterm getName] [string tolower [$bterm getIoType]] [join [lsort $layers] /] $edge $x $y]
}

# West, north, east and south, each along its edge
set rows [lsort -integer -index 0 [lsort -real -index 1 $rows]]

set table [open $work/${name}_pins.csv w]
puts $table "name,direction,layer,edge,x_um,y_um,chip_y_um"
foreach row $rows {
  lassign $row rank along pin direction layer edge x y
  puts $table [format "%s,%s,%s,%s,%.3f,%.3f,%.3f" $pin $direction $layer $edge $x $y [expr {$y + $offset}]]
}
close $table
puts "pins [llength $rows]"

# PARASITICS
# The kit's technology LEF gives the cuts no resistance, so each via layer takes the value of the
# kit's setRC.tcl, which is in kOhm.
set tech [ord::get_db_tech]
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
    [$tech findLayer $via] setResistance [expr {$kohm * 1000.0}]
  }
}
close $rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $work/$name.spef
