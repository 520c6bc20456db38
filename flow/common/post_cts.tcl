# PORT BUDGETS
# Port budgets count from the mean clock arrival, which exists only once the tree is built,
# so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

# SRAM CLOCK TAPS
# Each SRAM clock pin detached in cts_pre.tcl gets a buffer of its own beside the pin, fed
# from the tree net that clocks the SRAM about 45 ps ahead of the registers' mean. The SRAM
# read path can spare that time, and the SRAM inputs, which need 50 ps of hold, then need few
# hold buffers. The SRAM pins are about 40 um above the logic, and a buffer beside the tap
# would drive that wire into 25 fF of pin, about 60 ps at the slow corner. The delay to the
# pin grows with the square of the distance, so it is modelled so and corrected from the
# arrival measured at each choice.
proc sram_clock_arrival {pin} {
  estimate_parasitics -placement
  return [get_property [get_pins $pin] arrival_max_rise]
}

# A level whose PRE_CTS_TCL is not cts_pre.tcl keeps its SRAMs on the builder's macro tree.
if {![info exists ::sram_clock_pins]} { set ::sram_clock_pins {} }
set block [ord::get_db_block]
set sram_lead 45
set mean [mean_clock_arrival clk slow]
set target [expr {$mean - $sram_lead}]
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Tree nets and the arrival at their drivers
  set taps {}
  set nets [list [$block findNet $net_name]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set driver [$load getInst]
      if {![regexp {^BUF} [[$driver getMaster] getName]]} continue
      set output NULL
      foreach term [$driver getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { set output $term }
      }
      if {$output eq "NULL"} continue
      lappend nets [$output getNet]
      lassign [$driver getLocation] x y
      set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
      set arrival [get_property [get_pins [$driver getName]/[[$output getMTerm] getName]] arrival_max_rise]
      lappend taps [list [$output getNet] $arrival $distance]
    }
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] sram_clock_buffer_$index]
  set leaf [odb::dbNet_create $block sram_clock_$index]
  $leaf setSigType CLOCK
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf
  set input [$buffer findITerm A]

  set side [expr {[[$block findInst $inst_name] getOrient] eq "MY" ? 1 : -1}]
  $buffer setLocation [expr {$pin_x + $side * 2700}] [expr {$pin_y - 2700}]
  $buffer setPlacementStatus PLACED

  set correction 0
  for {set round 0} {$round < 4} {incr round} {
    set best {}
    foreach tap $taps {
      lassign $tap net arrival distance
      set delay [expr {20 + 0.0016 * $distance * $distance + $correction}]
      set error [expr {abs($arrival + $delay - $target)}]
      if {![llength $best] || $error < [lindex $best 0]} { set best [list $error {*}$tap] }
    }
    lassign $best error net arrival distance
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $net
    set sram_arrival [sram_clock_arrival $inst_name/$pin_name]
    set correction [expr {$sram_arrival - $arrival - 20 - 0.0016 * $distance * $distance}]
    if {abs($sram_arrival - $target) < 8} break
  }
  utl::info FLW 941 [format "%s clocked %.1f ps ahead of the registers' mean of %.1f ps" \
    $inst_name [expr {$mean - $sram_arrival}] $mean]
  incr index
}

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
