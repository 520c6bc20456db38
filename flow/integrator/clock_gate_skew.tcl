# CLOCK GATE SKEW
# A clock gate sits above its own subtree, so it is clocked about 100 ps before its registers,
# and its enable has that much less time than a register's input. Where repair leaves an enable
# short, the gate's clock is delayed by a chain of buffers ahead of its clock pin, as far as the
# paths that start at the gate's registers allow, since those lose what the enable gains. Hold
# repair then covers the paths into the gate's registers, which gain hold time they must keep.
# This file is sourced inside the flow's hook procedure, so the names that its procedures share
# are global. An ECO on extracted parasitics sets ::gate_parasitics to an empty command, so that
# they are kept.

proc gate_update_parasitics {} {
  if {[info exists ::gate_parasitics]} {
    eval $::gate_parasitics
  } else {
    estimate_parasitics -placement
  }
}

proc gate_slack {pin} {
  return [get_property [get_pins $pin] slack_max]
}

# Worst setup slack of the paths that start at the registers below a clock gate.
proc gate_launch_slack {gate} {
  set worst 1e9
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets $output }
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set pin [$inst getName]/[[$output getMTerm] getName]
        set worst [expr {min($worst, [gate_slack $pin])}]
      }
    }
  }
  return $worst
}

set gate_margin 10.0
set gate_step 25.0
gate_update_parasitics
set gate_moves 0
foreach gate_inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$gate_inst getMaster] getName]]} continue
  set gate_name [$gate_inst getName]
  set gate_enable [gate_slack $gate_name/ENA]
  if {$gate_enable >= 0} continue
  set gate_room [expr {[gate_launch_slack $gate_inst] - $gate_margin}]
  set gate_wanted [expr {-$gate_enable + $gate_margin}]
  set gate_count [expr {int(ceil(min($gate_wanted, $gate_room) / $gate_step))}]
  if {$gate_count <= 0} {
    utl::warn FLW 61 [format "%s: enable short by %.1f ps, and its registers' paths leave no room" \
      $gate_name [expr {-$gate_enable}]]
    continue
  }
  set gate_clock [$gate_inst findITerm CLK]
  set gate_net [$gate_clock getNet]
  lassign [$gate_inst getLocation] gate_x gate_y
  for {set gate_index 0} {$gate_index < $gate_count} {incr gate_index} {
    set gate_buffer_name gateskew_${gate_name}_$gate_index
    regsub -all {[^A-Za-z0-9_]} $gate_buffer_name _ gate_buffer_name
    set gate_buffer [odb::dbInst_create [ord::get_db_block] \
      [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $gate_buffer_name]
    set gate_output [odb::dbNet_create [ord::get_db_block] ${gate_buffer_name}_out]
    $gate_output setSigType CLOCK
    [$gate_buffer findITerm A] connect $gate_net
    [$gate_buffer findITerm Y] connect $gate_output
    $gate_buffer setLocation [expr {int($gate_x - ($gate_index + 1) * 1080)}] [expr {int($gate_y)}]
    $gate_buffer setPlacementStatus PLACED
    set gate_net $gate_output
  }
  $gate_clock disconnect
  $gate_clock connect $gate_net
  gate_update_parasitics
  utl::info FLW 62 [format "%s: enable %.1f ps, %d buffers ahead of its clock, enable now %.1f ps, its registers' paths %.1f ps" \
    $gate_name $gate_enable $gate_count [gate_slack $gate_name/ENA] [gate_launch_slack $gate_inst]]
  incr gate_moves
}
utl::info FLW 63 "$gate_moves clock gates delayed for their enables"
