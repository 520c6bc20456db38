# This file is sourced inside the flow's hook procedure, so the names that its procedures share
# are global.
global block dbu groups leaves block_boxes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set block_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# PARTITION LATENCY
# A partition's Liberty gives the shortest and longest path from its clock pin to its registers
# at one corner. Their midpoint stands for the mean arrival inside the partition.
proc partition_latency {master {corner slow}} {
  set files [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
  foreach lib $files {
    if {[file tail $lib] ne "${master}_${corner}.lib"} continue
    set file [open $lib]
    set text [read $file]
    close $file
    set times {}
    foreach type {min max} {
      set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $type]
      if {![regexp $pattern $text -> value]} {
        utl::error FLW 51 "$lib gives no ${type}_clock_tree_path"
      }
      lappend times $value
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
  }
  utl::error FLW 52 "no $corner Liberty of $master among the corners' files"
}

proc add_buffer {name master_name input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Removes the buffers name_0, name_1, ... and their output nets.
proc remove_chain {name} {
  set block [ord::get_db_block]
  for {set index 0} {[set inst [$block findInst ${name}_$index]] ne "NULL"} {incr index} {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Chain of count buffers between a net and one load, placed from (x, y) eastwards. A chain of
# the same name is removed first, so that the count can be set again after each measurement.
proc delay_chain {name driver_net load count x y} {
  remove_chain $name
  set net $driver_net
  for {set index 0} {$index < $count} {incr index} {
    set net [add_buffer ${name}_$index BUFx4_ASAP7_75t_L $net [expr {$x + $index * 1080}] $y]
  }
  if {[$load getNet] ne "NULL"} { $load disconnect }
  $load connect $net
}

# Repeater places on an L from (x0, y0) to (x1, y1), one at the start and one every step along
# the way, turning at (x1, y0) or at (x0, y1). The first one keeps whatever drives the trunk off
# its long wire.
proc trunk_points {x0 y0 x1 y1 step turn_at_x1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int($length / $step)}]
  if {$turn_at_x1} {
    set legs [list [list $x0 $y0 $x1 $y0] [list $x1 $y0 $x1 $y1]]
  } else {
    set legs [list [list $x0 $y0 $x0 $y1] [list $x0 $y1 $x1 $y1]]
  }
  set points {}
  for {set index 0} {$index <= $count} {incr index} {
    set walked [expr {$index * $step}]
    foreach leg $legs {
      lassign $leg ax ay bx by
      set leg_length [expr {abs($bx - $ax) + abs($by - $ay)}]
      if {$walked <= $leg_length} {
        set fraction [expr {$leg_length > 0 ? double($walked) / $leg_length : 0.0}]
        lappend points [list [expr {$ax + ($bx - $ax) * $fraction}] [expr {$ay + ($by - $ay) * $fraction}]]
        break
      }
      set walked [expr {$walked - $leg_length}]
    }
  }
  return $points
}

# Number of points that fall on a partition, where no buffer can stand.
proc blocked_points {points} {
  set count 0
  foreach point $points {
    lassign $point x y
    foreach box $::block_boxes {
      lassign $box x_min y_min x_max y_max
      if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
        incr count
        break
      }
    }
  }
  return $count
}

# Repeated wire from (x0, y0) to one load at (x1, y1), with a buffer every step_um, along the L
# whose repeaters stay off the partitions.
proc trunk {name driver_net load x0 y0 x1 y1 step_um} {
  remove_chain $name
  set step [expr {$step_um * $::dbu}]
  set first [trunk_points $x0 $y0 $x1 $y1 $step 1]
  set second [trunk_points $x0 $y0 $x1 $y1 $step 0]
  set points [expr {[blocked_points $second] < [blocked_points $first] ? $second : $first}]
  set net $driver_net
  set index 0
  foreach point $points {
    lassign $point x y
    set net [add_buffer ${name}_$index BUFx12f_ASAP7_75t_L $net $x $y]
    incr index
  }
  if {[$load getNet] ne "NULL"} { $load disconnect }
  $load connect $net
  return $index
}

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Arrival on a net, read at its first load.
proc net_arrival {net} {
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      return [arrival [[$load getInst] getName]/[[$load getMTerm] getName]]
    }
  }
  utl::error FLW 57 "[$net getName] has no load"
}

# PARTITION LEAVES
# A leaf buffer stands just outside each partition's clock pin. The lanes share a spine buffer
# at the middle of their leaves, so that the four lanes see nearly the same arrival. Each group
# (the lanes, and each other partition) has a root buffer on a tap of the register tree and a
# repeated trunk from there to its spine or leaf.
set clock_net [[$block findBTerm clk] getNet]
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

set leaves {}
foreach entry $::partition_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set box [$inst getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set gap [expr {2 * $dbu}]
  set sides [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
  lassign [lindex [lsort -real -index 0 $sides] 0] distance leaf_x leaf_y
  dict set leaves $inst_name [list [[$inst getMaster] getName] $pin_name $leaf_x $leaf_y]
}

# groups: name -> {members input_iterm x y}, where input is the pin that the trunk drives.
set groups {}
set lane_x 0
set lane_y 0
set lanes {}
dict for {inst_name leaf} $leaves {
  lassign $leaf master pin_name x y
  if {$master ne "lane"} continue
  set lane_x [expr {$lane_x + $x}]
  set lane_y [expr {$lane_y + $y}]
  lappend lanes $inst_name
}
if {[llength $lanes]} {
  set spine_x [expr {$lane_x / [llength $lanes]}]
  set spine_y [expr {$lane_y / [llength $lanes]}]
  set spine [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clock_lane_spine]
  set spine_net [odb::dbNet_create $block clock_lane_spine_out]
  $spine_net setSigType CLOCK
  [$spine findITerm Y] connect $spine_net
  $spine setLocation [expr {round($spine_x)}] [expr {round($spine_y)}]
  $spine setPlacementStatus PLACED
  dict set groups lanes [list $lanes [$spine findITerm A] $spine_x $spine_y]
}
# The spine feeds one branch buffer for each column of lane leaves, on the spine's row, through
# a repeated trunk, and each branch feeds its column's leaves over a few microns. Global routing
# gave the spine's four unrepeated 100 um wires (74 fF) 150 ps where placement estimated 60.
set branches {}
dict for {inst_name leaf} $leaves {
  lassign $leaf master pin_name x y
  if {$master ne "lane"} continue
  set found ""
  dict for {branch members} $branches {
    if {abs([lindex $branch 0] - $x) <= 10 * $dbu} { set found $branch }
  }
  if {$found eq ""} { set found [list $x $spine_y] }
  dict lappend branches $found $inst_name
}
set branch_index 0
set branch_nets {}
dict for {branch members} $branches {
  lassign $branch branch_x branch_y
  set branch_net [add_buffer clock_lane_branch_$branch_index BUFx12f_ASAP7_75t_L $spine_net $branch_x $branch_y]
  set branch_input [[$block findInst clock_lane_branch_$branch_index] findITerm A]
  trunk clock_trunk_branch_$branch_index $spine_net $branch_input $spine_x $spine_y $branch_x $branch_y 50
  foreach member $members { dict set branch_nets $member $branch_net }
  incr branch_index
}
dict for {inst_name leaf} $leaves {
  lassign $leaf master pin_name x y
  if {$master eq "lane"} {
    set leaf_net [add_buffer clock_leaf_$inst_name BUFx12f_ASAP7_75t_L [dict get $branch_nets $inst_name] $x $y]
  } else {
    set leaf_net [add_buffer clock_leaf_$inst_name BUFx12f_ASAP7_75t_L $clock_net $x $y]
    set leaf_input [[$block findInst clock_leaf_$inst_name] findITerm A]
    $leaf_input disconnect
    dict set groups $inst_name [list [list $inst_name] $leaf_input $x $y]
  }
  [[$block findInst $inst_name] findITerm $pin_name] connect $leaf_net
}

# TREE TAPS
# Buffer outputs of the register tree ahead of its clock gates, with their arrival and place,
# and the port net itself at the port.
estimate_parasitics -placement
set taps [list [list $clock_net [net_arrival $clock_net] $port_x 0]]
set nets [list $clock_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || [string match clock_* [$inst getName]]} continue
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend taps [list $output [arrival [$inst getName]/Y] $x $y]
    lappend nets $output
  }
}
set taps [lsort -real -decreasing -index 1 $taps]

# Places a group's root on a tap and builds its trunk to the group's input.
proc hang_group {group tap} {
  lassign [dict get $::groups $group] members input x y
  lassign $tap tap_net tap_arrival tap_x tap_y
  set root_name clock_root_$group
  set root [$::block findInst $root_name]
  if {$root eq "NULL"} {
    set root_net [add_buffer $root_name BUFx16f_ASAP7_75t_L $tap_net $tap_x [expr {max($tap_y, 4 * $::dbu)}]]
  } else {
    set root_net [[$root findITerm Y] getNet]
    [$root findITerm A] disconnect
    [$root findITerm A] connect $tap_net
    $root setLocation $tap_x [expr {max($tap_y, 4 * $::dbu)}]
  }
  remove_chain clock_delay_$group
  return [trunk clock_trunk_$group $root_net $input $tap_x [expr {max($tap_y, 4 * $::dbu)}] $x $y 60]
}

# Clock arrival at a pin at the slow and the fast corner in ps, midway between early and late,
# as the constraints' mean arrival counts it.
proc corner_arrivals {pin} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  set found {}
  foreach corner {slow fast} {
    lappend found [sta::time_sta_ui [dict get $times clk $corner]]
  }
  return $found
}

# Arrival of a group's registers against the top registers' mean at both corners (positive is
# late): the latest, the earliest, and the larger of the two in size.
proc group_error {group} {
  lassign [dict get $::groups $group] members
  estimate_parasitics -placement
  set means [list [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]
  set errors {}
  foreach inst_name $members {
    lassign [dict get $::leaves $inst_name] master pin_name
    foreach corner {slow fast} time [corner_arrivals $inst_name/$pin_name] mean $means {
      lappend errors [expr {$time + [partition_latency $master $corner] - $mean}]
    }
  }
  set late [tcl::mathfunc::max {*}$errors]
  set early [tcl::mathfunc::min {*}$errors]
  return [list $late $early [expr {max(abs($late), abs($early))}]]
}

# BALANCE
# A partition's registers see its pin arrival plus its latency, and must see the mean arrival
# of the top's registers. The partitions' latency shrinks less from the slow to the fast corner
# than the top's tree does, so a group is balanced for the smallest miss at either corner: late
# at the fast corner by about as much as it is early at the slow one. Each group starts on the
# latest tap and moves to an earlier one while it is late. A group that is then early gets a
# chain of delay buffers between its root and its trunk, sized from the step measured after
# each try, and the last buffer's size is then chosen for the smallest miss.
set tolerance 5.0
set trim_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
dict for {group entry} $groups {
  set index 0
  set count [hang_group $group [lindex $taps $index]]
  for {set round 0} {$round < 12} {incr round} {
    lassign [group_error $group] late early
    utl::info FLW 58 [format "%s: tap %s (%.1f ps), registers %+.1f to %+.1f ps from the top's mean" \
      $group [[lindex $taps $index 0] getName] [lindex $taps $index 1] $early $late]
    if {$late <= $tolerance} break
    set wanted [expr {[lindex $taps $index 1] - $late}]
    set next $index
    while {$next < [llength $taps] - 1 && [lindex $taps $next 1] > $wanted} { incr next }
    if {$next == $index} { incr next }
    if {$next >= [llength $taps]} {
      utl::warn FLW 55 [format "%s: no tap is early enough, %.1f ps late on the port net" $group $late]
      break
    }
    set index $next
    set count [hang_group $group [lindex $taps $index]]
  }
  lassign [lindex $taps $index] tap_net tap_arrival
  utl::info FLW 56 [format "%s: root on %s (%.1f ps), trunk of %d repeaters" \
    $group [$tap_net getName] $tap_arrival $count]

  # Padding aims the middle of the miss at zero.
  set root_net [[[$block findInst clock_root_$group] findITerm Y] getNet]
  set trunk_start [lindex [dict get $groups $group] 1]
  if {[set first [$block findInst clock_trunk_${group}_0]] ne "NULL"} {
    set trunk_start [$first findITerm A]
  }
  lassign [[$block findInst clock_root_$group] getLocation] root_x root_y
  set chain_y [expr {$root_y + 2 * $dbu}]
  lassign [group_error $group] late early cost
  set middle [expr {($late + $early) / 2.0}]
  set step 23.0
  set padded 0
  set best [list $cost 0 BUFx4_ASAP7_75t_L]
  for {set round 0} {$round < 3 && -$middle > $tolerance / 2.0} {incr round} {
    set try [expr {max(1, $padded + round(-$middle / $step))}]
    if {$try == $padded} break
    set before $middle
    delay_chain clock_delay_$group $root_net $trunk_start $try $root_x $chain_y
    lassign [group_error $group] late early cost
    set middle [expr {($late + $early) / 2.0}]
    if {$middle != $before} { set step [expr {max(5.0, abs(($middle - $before) / ($try - $padded)))}] }
    set padded $try
    utl::info FLW 59 [format "%s: %d delay buffers, registers %+.1f to %+.1f ps from the top's mean" \
      $group $padded $early $late]
    if {$cost < [lindex $best 0]} { set best [list $cost $padded BUFx4_ASAP7_75t_L] }
  }
  delay_chain clock_delay_$group $root_net $trunk_start [lindex $best 1] $root_x $chain_y
  if {[lindex $best 1] > 0} {
    set last [$block findInst clock_delay_${group}_[expr {[lindex $best 1] - 1}]]
    foreach master $trim_masters {
      if {$master eq "BUFx4_ASAP7_75t_L"} continue
      $last swapMaster [[ord::get_db] findMaster $master]
      lassign [group_error $group] late early cost
      if {$cost < [lindex $best 0]} { set best [list $cost [lindex $best 1] $master] }
    }
    $last swapMaster [[ord::get_db] findMaster [lindex $best 2]]
  }
  lassign [group_error $group] late early cost
  utl::info FLW 59 [format "%s: %d delay buffers, last %s, registers %+.1f to %+.1f ps from the top's mean" \
    $group [lindex $best 1] [lindex $best 2] $early $late]
}

# REPORT
estimate_parasitics -placement
set means [list [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]
utl::info FLW 53 [format "top registers' mean clock arrival %.1f ps at the slow and %.1f ps at the fast corner" {*}$means]
dict for {inst_name leaf} $leaves {
  lassign $leaf master pin_name
  set report {}
  foreach corner {slow fast} time [corner_arrivals $inst_name/$pin_name] mean $means {
    set latency [partition_latency $master $corner]
    lappend report [format "%s: pin %.1f ps, latency %.1f ps, registers %+.1f ps" \
      $corner $time $latency [expr {$time + $latency - $mean}]]
  }
  utl::info FLW 54 "$inst_name/$pin_name [join $report {; }] from the top's mean"
}
