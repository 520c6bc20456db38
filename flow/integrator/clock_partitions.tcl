set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARTITION LATENCY
# A partition's Liberty gives the shortest and longest path from its clock pin to its registers
# at the slow corner. Their midpoint stands for the mean arrival inside the partition.
proc partition_latency {master} {
  foreach lib $::env(SLOW_LIB_FILES) {
    if {[file tail $lib] ne "${master}_slow.lib"} continue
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
  utl::error FLW 52 "no slow Liberty of $master in SLOW_LIB_FILES"
}

proc add_buffer {name master_name input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Chain of count buffers between a net and some of its loads. A chain of the same name is
# removed first, so that the count can be set again after each measurement.
proc delay_chain {name driver_net loads count x y} {
  set block [ord::get_db_block]
  for {set index 0} {[set inst [$block findInst ${name}_$index]] ne "NULL"} {incr index} {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set net $driver_net
  for {set index 0} {$index < $count} {incr index} {
    set net [add_buffer ${name}_$index BUFx4_ASAP7_75t_L $net [expr {$x + $index * 1080}] $y]
  }
  foreach load $loads {
    if {[$load getNet] ne "NULL"} { $load disconnect }
    $load connect $net
  }
}

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# PARTITION BRANCHES
# One root buffer feeds a leaf buffer just outside each partition's clock pin, and the lane
# leaves through one buffer between the lanes, so that the four lanes see nearly the same
# arrival. The root is first hung on the port net to measure each branch's own delay.
set clock_net [[$block findBTerm clk] getNet]
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_net [add_buffer clock_partition_root BUFx16f_ASAP7_75t_L $clock_net $port_x [expr {4 * $dbu}]]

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

set lane_x 0
set lane_y 0
set lane_count 0
dict for {inst_name leaf} $leaves {
  lassign $leaf master pin_name x y
  if {$master ne "lane"} continue
  set lane_x [expr {$lane_x + $x}]
  set lane_y [expr {$lane_y + $y}]
  incr lane_count
}
if {$lane_count > 0} {
  set spine_net [add_buffer clock_lane_spine BUFx16f_ASAP7_75t_L $root_net \
    [expr {$lane_x / $lane_count}] [expr {$lane_y / $lane_count}]]
}

dict for {inst_name leaf} $leaves {
  lassign $leaf master pin_name x y
  set driver [expr {$master eq "lane" ? $spine_net : $root_net}]
  set leaf_net [add_buffer clock_leaf_$inst_name BUFx12f_ASAP7_75t_L $driver $x $y]
  [[$block findInst $inst_name] findITerm $pin_name] connect $leaf_net
}

# TREE TAPS
# Buffer outputs of the register tree ahead of its clock gates, with their arrival and place.
estimate_parasitics -placement
set taps [list [list $clock_net [arrival clock_partition_root/A] $port_x 0]]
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

# BALANCE
# A partition's registers see its pin arrival plus its latency, and must see the mean arrival
# of the top's registers. The root is moved to the latest tap that leaves no partition late,
# and each partition that is then early gets a chain of buffers ahead of its leaf.
set tolerance 5.0
set root [$block findInst clock_partition_root]
set root_input [$root findITerm A]
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  set start [arrival clock_partition_root/A]
  set latest {}
  dict for {inst_name leaf} $leaves {
    lassign $leaf master pin_name
    set branch [expr {[arrival $inst_name/$pin_name] - $start}]
    lappend latest [expr {$mean - [partition_latency $master] - $branch}]
  }
  set wanted [tcl::mathfunc::min {*}$latest]
  if {$wanted < [lindex $taps 0 1] - $tolerance} {
    utl::warn FLW 55 [format "partitions need the clock %.1f ps before the port's arrival" \
      [expr {[lindex $taps 0 1] - $wanted}]]
  }
  set best [lindex $taps 0]
  foreach tap $taps {
    if {[lindex $tap 1] <= $wanted && [lindex $tap 1] > [lindex $best 1]} { set best $tap }
  }
  lassign $best tap_net tap_arrival tap_x tap_y
  if {[$root_input getNet] eq $tap_net} break
  $root_input disconnect
  $root_input connect $tap_net
  $root setLocation $tap_x [expr {max($tap_y, 4 * $dbu)}]
}

set step 10.0
dict for {inst_name leaf} $leaves {
  lassign $leaf master pin_name x y
  set leaf_input [[$block findInst clock_leaf_$inst_name] findITerm A]
  set driver_net [$leaf_input getNet]
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  set base [arrival $inst_name/$pin_name]
  set needed [expr {$mean - $base - [partition_latency $master]}]
  set count 0
  for {set round 0} {$round < 4 && $needed > $tolerance} {incr round} {
    set count [expr {max(0, round($needed / $step))}]
    delay_chain clock_delay_$inst_name $driver_net [list $leaf_input] $count $x $y
    estimate_parasitics -placement
    set added [expr {[arrival $inst_name/$pin_name] - $base}]
    if {$count > 0 && $added > 0} { set step [expr {$added / $count}] }
    set error [expr {$mean - $base - $added - [partition_latency $master]}]
    if {abs($error) <= $tolerance} break
  }
}

# REPORT
estimate_parasitics -placement
set mean [mean_clock_arrival clk slow]
utl::info FLW 53 [format "top registers' mean clock arrival %.1f ps at the slow corner, partition root on %s" \
  $mean [[$root_input getNet] getName]]
dict for {inst_name leaf} $leaves {
  lassign $leaf master pin_name
  set pin_arrival [arrival $inst_name/$pin_name]
  set latency [partition_latency $master]
  utl::info FLW 54 [format "%s/%s at %.1f ps, latency %.1f ps, registers %+.1f ps from the top's mean" \
    $inst_name $pin_name $pin_arrival $latency [expr {$pin_arrival + $latency - $mean}]]
}
