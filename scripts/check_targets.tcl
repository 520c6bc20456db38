set target_failed 0
proc target {ok text} {
  global target_failed mode corner
  if {$ok} {
    puts "TARGET PASS $mode $corner $text"
  } else {
    puts "TARGET FAIL $mode $corner $text"
    set target_failed 1
  }
}

# A partition seen from the top keeps its instance name, and the rest is the level itself.
proc level_of {name} {
  if {[regexp {^(u_frontend|u_lane_\d)/} $name -> instance]} {
    return $instance
  }
  return $::env(FLAT_TOP)
}

# A lead bound is one value for every corner, or a list of corners and values. A bound without a
# partition's suffix holds for every SRAM.
proc lead_bound {name level} {
  global corner
  set kind [expr {[string match *frontend* $level] ? "FRONTEND" : "LANE"}]
  set value $::env($name)
  if {$value eq ""} {
    set name ${name}_$kind
    set value $::env($name)
  }
  if {[llength $value] == 1} {
    return $value
  }
  if {![dict exists $value $corner]} {
    puts "TARGET FAIL $::mode $corner sram lead: $name gives no bound for $corner"
    set ::target_failed 1
    return ""
  }
  return [dict get $value $corner]
}

# SLVT SHARE
if {$mode eq "func" && $corner eq "slow"} {
  set cells 0
  set cells_by_level {}
  set slvt_by_level {}
  set slvt 0
  foreach instance [sta::network_leaf_instances] {
    set cell [[$instance cell] name]
    if {$cell eq "fakeram_256x64"} {
      continue
    }
    set level [level_of [get_full_name $instance]]
    dict incr cells_by_level $level
    incr cells
    if {[string match *_SL $cell]} {
      dict incr slvt_by_level $level
      incr slvt
    }
  }
  foreach level [lsort [dict keys $cells_by_level]] {
    set slvt_cells [expr {[dict exists $slvt_by_level $level] ? [dict get $slvt_by_level $level] : 0}]
    puts [format "slvt %-10s %6d of %6d cells, %.2f%%" $level $slvt_cells [dict get $cells_by_level $level] [expr {100.0 * $slvt_cells / [dict get $cells_by_level $level]}]]
  }
  set share [expr {100.0 * $slvt / $cells}]
  target [expr {$share <= $::env(SLVT_MAX_PCT)}] [format "slvt share %.2f%% of %d cells, at most %s%%" $share $cells $::env(SLVT_MAX_PCT)]
}

# SRAM CLOCK LEAD
# Arrivals are taken midway between early and late, as for the registers' mean of the port budgets.
# The range differs by corner, because the tree and the flops scale with the corner and the SRAM
# view does not.
if {$mode eq "func"} {
  set srams {}
  set arrivals_by_level {}
  foreach pin [all_registers -clock_pins] {
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    set name [get_full_name $pin]
    set level [level_of $name]
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64"} {
      lappend srams [list $level $name $arrival]
    } else {
      dict lappend arrivals_by_level $level $arrival
    }
  }
  if {![llength $srams]} {
    puts "TARGET NONE $mode $corner sram lead: no SRAM at this level"
  }
  foreach level [lsort -unique [lmap sram $srams { lindex $sram 0 }]] {
    set lead_min [lead_bound SRAM_LEAD_MIN_PS $level]
    set lead_max [lead_bound SRAM_LEAD_MAX_PS $level]
    if {$lead_min eq "" || $lead_max eq ""} {
      continue
    }
    set times [dict get $arrivals_by_level $level]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set leads {}
    set outside {}
    foreach sram $srams {
      lassign $sram owner name arrival
      if {$owner ne $level} {
        continue
      }
      set lead [expr {$mean - $arrival}]
      lappend leads $lead
      puts [format "sram %-40s clock at %7.2f ps, %6.2f ps ahead" $name $arrival $lead]
      if {$lead < $lead_min || $lead > $lead_max} {
        lappend outside [format "%s %.1f" $name $lead]
      }
    }
    target [expr {![llength $outside]}] [format "sram lead %s: %d SRAMs %.1f to %.1f ps ahead of the registers' mean of %.1f ps, within %s to %s ps%s" \
      $level [llength $leads] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $mean \
      $lead_min $lead_max [expr {[llength $outside] ? "; outside: $outside" : ""}]]
  }
}

# CLOCK PATH SLEW
# Every pin that carries a clock counts: tree buffers and inverters, clock gates and register clock pins.
if {$::env(CLOCK_SLEW_PS) ne ""} {
  set limit $::env(CLOCK_SLEW_PS)
  set worst 0
  set pins 0
  set over {}
  foreach pin [get_pins -hierarchical *] {
    if {[$pin is_hierarchical] || ![sta::is_clock $pin]} {
      continue
    }
    incr pins
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      lappend over [get_full_name $pin]
    }
  }
  if {!$pins} {
    target 0 "clock slew: no clock pin found"
  } else {
    target [expr {![llength $over]}] [format "clock slew worst %.1f ps at %s over %d clock pins, %d above %s ps%s" \
      $worst $worst_pin $pins [llength $over] $limit [expr {[llength $over] ? ": [lrange $over 0 3]" : ""}]]
  }
}

puts "TARGETS DONE $mode $corner [expr {$target_failed ? "FAIL" : "PASS"}]"
