# LEAF BALANCE
# The tree builder balances the top's tree by levels, not by delay. Its leaves near the root (the
# south band) then drive their registers 80 to 100 ps before the leaves at the far end of the east
# column, and that skew cuts setup paths that start late and end early (top run 9). Each leaf
# buffer or clock gate that drives only registers, and whose output arrives well before most
# leaves, gets a chain of delay buffers ahead of its input, sized from the measured step.
# This file is sourced inside the flow's hook procedure, so the names that its procedures share
# are global.
global leaf_registers

set leaf_registers {}
foreach pin [sta::all_registers -clock_pins] {
  dict set leaf_registers [[sta::sta_to_db_inst [$pin instance]] getName]/[sta::get_name [$pin port]] 1
}

proc leaf_output {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst findITerm GCLK] }
  return [$inst findITerm Y]
}

proc leaf_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst findITerm CLK] }
  return [$inst findITerm A]
}

# The builder's balancing loads (clkload*) are cells whose outputs drive nothing.
proc dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
  }
  return 1
}

# The clock port at the root of a clock net.
proc clock_port_of {net} {
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set net [[leaf_input $driver] getNet]
  }
  return ""
}

# Drivers of clk nets whose every load is a register's clock pin or a balancing load, with their register count.
proc clock_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set registers 0
    set other 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[dict exists $::leaf_registers [$inst getName]/[[$iterm getMTerm] getName]]} {
        incr registers
      } elseif {[dummy_load $inst]} {
        continue
      } else {
        incr other
      }
    }
    if {$driver eq "" || $registers == 0 || $other > 0} continue
    if {[[$driver getMaster] isBlock] || [string match clock_* [$driver getName]]} continue
    if {![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} continue
    if {[clock_port_of $net] ne "clk"} continue
    lappend leaves [list $driver $registers]
  }
  return $leaves
}

proc leaf_arrival {inst} {
  set output [leaf_output $inst]
  return [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] arrival_max_rise]
}

# Weighted quantile of the leaves' arrivals, each leaf counted once for each of its registers.
proc leaf_quantile {leaves fraction} {
  set weighted {}
  set total 0
  foreach leaf $leaves {
    lassign $leaf inst registers
    lappend weighted [list [leaf_arrival $inst] $registers]
    incr total $registers
  }
  set seen 0
  foreach entry [lsort -real -index 0 $weighted] {
    lassign $entry arrival registers
    incr seen $registers
    if {$seen >= $fraction * $total} { return $arrival }
  }
  return [lindex [lsort -real -index 0 $weighted] end 0]
}

proc pad_leaf {inst count} {
  set block [ord::get_db_block]
  set input [leaf_input $inst]
  set net [$input getNet]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name leafpad_[$inst getName]_$index
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {$x - ($index + 1) * 1080}] $y
    $buffer setPlacementStatus PLACED
    set net $output
  }
  $input disconnect
  $input connect $net
}

# Takes a leaf's chain out again and hangs the leaf back on the net ahead of the chain.
proc unpad_leaf {inst count} {
  set block [ord::get_db_block]
  set input [leaf_input $inst]
  set first_name leafpad_[$inst getName]_0
  regsub -all {[^A-Za-z0-9_]} $first_name _ first_name
  set net [[[$block findInst $first_name] findITerm A] getNet]
  for {set index 0} {$index < $count} {incr index} {
    set name leafpad_[$inst getName]_$index
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set buffer [$block findInst $name]
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  $input connect $net
}

set leaf_tolerance 12.0
set leaf_step 28.0
estimate_parasitics -placement
set leaf_list [clock_leaves]
set leaf_target [leaf_quantile $leaf_list 0.8]
set leaf_padded {}
foreach leaf_entry $leaf_list {
  lassign $leaf_entry leaf_inst leaf_count
  set leaf_before [leaf_arrival $leaf_inst]
  set leaf_short [expr {$leaf_target - $leaf_before}]
  if {$leaf_short <= $leaf_tolerance} continue
  set leaf_pad [expr {max(1, round($leaf_short / $leaf_step))}]
  pad_leaf $leaf_inst $leaf_pad
  lappend leaf_padded [list $leaf_inst $leaf_pad $leaf_before]
}
# A second pass sizes each chain again from the step that it measured.
estimate_parasitics -placement
set leaf_buffers 0
foreach leaf_entry $leaf_padded {
  lassign $leaf_entry leaf_inst leaf_pad leaf_before
  set leaf_step_here [expr {([leaf_arrival $leaf_inst] - $leaf_before) / $leaf_pad}]
  set leaf_again [expr {$leaf_pad}]
  if {$leaf_step_here > 1.0} {
    set leaf_again [expr {max(0, round(($leaf_target - $leaf_before) / $leaf_step_here))}]
  }
  if {$leaf_again != $leaf_pad} {
    unpad_leaf $leaf_inst $leaf_pad
    if {$leaf_again > 0} { pad_leaf $leaf_inst $leaf_again }
  }
  incr leaf_buffers $leaf_again
}
estimate_parasitics -placement
set leaf_arrivals {}
foreach leaf_entry $leaf_list { lappend leaf_arrivals [leaf_arrival [lindex $leaf_entry 0]] }
utl::info FLW 60 [format "%d of %d clock leaves padded with %d buffers to %.1f ps; leaves now %.1f to %.1f ps at the slow corner" \
  [llength $leaf_padded] [llength $leaf_list] $leaf_buffers $leaf_target [tcl::mathfunc::min {*}$leaf_arrivals] [tcl::mathfunc::max {*}$leaf_arrivals]]
