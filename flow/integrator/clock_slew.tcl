# CLOCK SLEW
# The tree builder balances by levels, and it and the leaf scripts leave some clock nets whose sinks
# spread far from their driver. In routed top run 14, wire7953 drove six registers spread over 100 um,
# and sign-off read 165 ps of clock slew there at the typical corner against a limit of 60 ps. Every
# clock net whose worst sink exceeds the aim at the slow corner is mended in rounds: sinks that lie
# close together far from the driver get one repeater halfway to them, and a spread group is cut in
# two along the longer side of its box, each half with a buffer halfway to its centre. A sink that
# a round did not improve by 3 ps is left alone: in top run 20p one leaf took a repeater in each of
# six rounds at the same 53.7 ps and arrived about 150 ps late. Nets into the partitions keep the
# branch that clock_partitions.tcl built for them.

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    if {[[[$iterm getInst] getMaster] isBlock]} { return {} }
    lappend sinks $iterm
  }
  return $sinks
}

proc worst_sink_slew {sinks} {
  set worst 0.0
  foreach iterm $sinks {
    set worst [expr {max($worst, [get_property [sta::find_pin [$iterm getName]] slew_max])}]
  }
  return $worst
}

proc worst_sink {sinks} {
  set worst 0.0
  set name ""
  foreach iterm $sinks {
    set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
    if {$slew > $worst} {
      set worst $slew
      set name [$iterm getName]
    }
  }
  return $name
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return [lrange [$iterm getAvgXY] 1 2] }
  }
  foreach bterm [$net getBTerms] {
    return [lrange [$bterm getFirstPinLocation] 1 2]
  }
  return {}
}

# The hook scripts are sourced inside a procedure, so the work is done in one of its own.
proc mend_clock_slew {slew_aim slew_buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  set mended_sinks {}
  for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set mended 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set sinks [clock_sinks $net]
      if {![llength $sinks]} continue
      set worst [worst_sink_slew $sinks]
      if {$worst <= $slew_aim} continue
      set sink [worst_sink $sinks]
      if {[dict exists $mended_sinks $sink] && $worst > [dict get $mended_sinks $sink] - 3.0} continue
      dict set mended_sinks $sink $worst
      set driver [driver_point $net]
      if {![llength $driver]} continue
      lassign $driver driver_x driver_y

      set points [lmap iterm $sinks {list {*}[lrange [$iterm getAvgXY] 1 2] $iterm}]
      set xs [lmap point $points {lindex $point 0}]
      set ys [lmap point $points {lindex $point 1}]
      set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set centre_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
      set centre_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
      set groups [list $points]
      if {[llength $points] > 1 && hypot($centre_x - $driver_x, $centre_y - $driver_y) < hypot($width, $height)} {
        set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
        set half [expr {[llength $points] / 2}]
        set groups [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]]
      }

      set net_name [$net getName]
      foreach group $groups {
        set group_x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group])}]
        set group_y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group])}]
        set location [list [expr {($group_x + $driver_x) / 2.0 / $dbu}] [expr {($group_y + $driver_y) / 2.0 / $dbu}]]
        set pins [lmap point $group {sta::find_pin [[lindex $point 2] getName]}]
        insert_buffer -buffer_cell $slew_buffer -net [sta::find_net $net_name] -load_pins $pins \
          -location $location -buffer_name clockslew_${round} -net_name clockslew_net_${round}
        incr inserted
      }
      incr mended
      utl::info FLW 70 [format "%s: worst sink slew %.1f ps on %d sinks, %d buffers" $net_name $worst \
        [llength $sinks] [llength $groups]]
    }
    foreach net [$block getNets] {
      if {[string match clockslew_* [$net getName]]} { $net setSigType CLOCK }
    }
    if {!$mended} break
  }

  estimate_parasitics -placement
  set over 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks [clock_sinks $net]
    if {[llength $sinks] && [worst_sink_slew $sinks] > $slew_aim} { incr over }
  }
  utl::info FLW 71 "$inserted clock slew buffers inserted, $over clock nets still over $slew_aim ps at the slow corner"
}

mend_clock_slew 45.0 BUFx4_ASAP7_75t_L
