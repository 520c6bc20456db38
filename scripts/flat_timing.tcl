set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set_cmd_units -time ps -capacitance fF
suppress_msg 1212

# LIBRARIES
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}

# NETLISTS
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# PARASITICS
# The SDC asks for the mean clock arrival, so the wires must be known before it is read. Its
# set_load then reaches only nets whose parasitics are read again after it.
proc read_parasitics {} {
  foreach {instance spef} $::env(FLAT_SPEF) {
    if {$instance eq "-"} {
      read_spef $spef
    } else {
      read_spef -path $instance $spef
    }
  }
}
read_parasitics

# BUDGET REFERENCE
# The port budgets count from the mean clock arrival over the top's own registers (the
# integration notes), which is the mean that sign-off finds with the partitions as views. In
# this flat session the SDC's at_mean_arrival would also average the partitions' registers and
# so move every budget. Once the SDC has sourced the mean-arrival helper, its register list is
# narrowed to the registers outside the partition instances; the mean over all registers is
# printed beside it.
set ::flat_partitions {}
foreach {instance spef} $::env(FLAT_SPEF) {
  if {$instance ne "-"} { lappend ::flat_partitions $instance }
}
set ::flat_narrowed 0
proc flat_in_partition {pin} {
  set name [sta::get_full_name $pin]
  foreach instance $::flat_partitions {
    if {[string match "$instance/*" $name]} { return 1 }
  }
  return 0
}
proc flat_narrow {command code result op} {
  if {![string match "*/opt/signoff/sdc.tcl*" $command] || ![llength $::flat_partitions]} return
  if {[info commands ::clock_arrival::latencies] eq ""} {
    puts "FLAT ERROR $::env(FLAT_MODE) $::env(FLAT_CORNER): the SDC's helper has no ::clock_arrival::latencies"
    exit 1
  }
  if {[info commands ::clock_arrival::all_latencies] ne ""} {
    rename ::clock_arrival::all_latencies {}
  }
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    set removed 0
    dict for {clock pins} [all_latencies $skip] {
      dict for {pin corners} $pins {
        if {[::flat_in_partition $pin]} {
          incr removed
        } else {
          dict set found $clock $pin $corners
        }
      }
    }
    if {!$removed} {
      puts "FLAT ERROR $::env(FLAT_MODE) $::env(FLAT_CORNER): no register inside $::flat_partitions"
      exit 1
    }
    return $found
  }
  incr ::flat_narrowed
}

# CONSTRAINTS
set ::clock_tree_built 1
cd $::env(FLAT_ROOT)
trace add execution source leave flat_narrow
source $::env(FLAT_SDC)
trace remove execution source leave flat_narrow
if {[llength $::flat_partitions] && !$::flat_narrowed} {
  puts "FLAT ERROR $mode $corner: the SDC never sourced the mean-arrival helper"
  exit 1
}
proc flat_mean {latencies clock} {
  set sum 0.0
  set count 0
  if {![dict exists $latencies $clock]} { return [list 0 0.0] }
  dict for {pin corners} [dict get $latencies $clock] {
    dict for {key time} $corners { set sum [expr {$sum + $time}] }
    incr count
  }
  return [list $count [expr {$count ? $sum / $count : 0.0}]]
}
if {[llength $::flat_partitions]} {
  set skip [::clock_arrival::macros]
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    set name [get_name $clock]
    lassign [flat_mean [::clock_arrival::latencies $skip] $name] top_count top_mean
    lassign [flat_mean [::clock_arrival::all_latencies $skip] $name] all_count all_mean
    puts [format "FLAT %-6s %-8s budget reference %s: mean over the top's %d registers %.1f ps, over all %d registers %.1f ps" \
            $mode $corner $name $top_count [sta::time_sta_ui $top_mean] $all_count [sta::time_sta_ui $all_mean]]
  }
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "FLAT $mode $corner budget reference pin [lindex [split $key ,] 0]: [join [lrange [split $key ,] 1 end] ,]"
  }
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# The top's SDC has no SRAM of its own, so the partitions' SRAMs get their typical-view derate here.
set srams [get_lib_cells -quiet */fakeram_256x64]
if {[llength $srams]} {
  set_timing_derate -cell_delay -early 0.90 $srams
  set_timing_derate -cell_delay -late 1.10 $srams
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics

# ANNOTATION
# A block's SPEF read under the wrong path leaves its nets bare and its paths optimistic. Drivers
# without a load (unread inputs, the tree's dummy loads) have no wire and are left out.
proc loads {name} {
  if {[catch {sta::get_port_pins_error pins $name} pins]} {
    return 1
  }
  set count 0
  foreach pin $pins {
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
          incr count
        }
      }
      $edges finish
    }
  }
  return $count
}
set text [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  puts "FLAT ERROR $mode $corner: report_parasitic_annotation not understood"
  exit 1
}
set bare {}
set listed 0
foreach line [lrange [split $text \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  incr listed
  if {[loads $name] > 0} {
    lappend bare $name
  }
}

# SLACK
set failed 0
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set count [sta::endpoint_violation_count $side]
  if {$worst > 1e20} {
    puts "FLAT ERROR $mode $corner: no $check path"
    exit 1
  }
  puts [format "FLAT %-6s %-8s %-5s worst %9.2f ps  total %10.2f ps  failing %d" \
          $mode $corner $check [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $count]
  if {$worst < 0} {
    set failed 1
  }
}
puts [format "FLAT %-6s %-8s wires unannotated drivers %d with loads, %d without" \
        $mode $corner [llength $bare] [expr {$listed - [llength $bare]}]]
if {[llength $bare]} {
  puts "FLAT ERROR $mode $corner: no parasitics on [lrange $bare 0 4]"
  exit 1
}

# PARTITION PATHS
# The worst path that starts and ends inside each partition, since a partition's own hold can
# read a few picoseconds worse here than through its view.
set clock_pins_by_part {}
set data_pins_by_part {}
foreach pin [all_registers -clock_pins] {
  if {[regexp {^(u_frontend|u_lane_\d)/} [get_full_name $pin] -> part]} { dict lappend clock_pins_by_part $part $pin }
}
foreach pin [all_registers -data_pins] {
  if {[regexp {^(u_frontend|u_lane_\d)/} [get_full_name $pin] -> part]} { dict lappend data_pins_by_part $part $pin }
}
foreach part [lsort [dict keys $clock_pins_by_part]] {
  if {![dict exists $data_pins_by_part $part]} continue
  foreach {side check} {max setup min hold} {
    set paths [find_timing_paths -path_delay $side -from [dict get $clock_pins_by_part $part] \
      -to [dict get $data_pins_by_part $part] -group_path_count 1]
    if {![llength $paths]} {
      puts "FLAT ERROR $mode $corner: no $check path inside $part"
      exit 1
    }
    set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
    puts [format "FLAT %-6s %-8s %-5s inside %-10s worst %9.2f ps" $mode $corner $check $part $slack]
  }
}

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap} -digits 2 > $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap} -digits 2 >> $report

# EXTRA CHECKS
if {$::env(FLAT_EXTRA) ne ""} {
  source $::env(FLAT_EXTRA)
}

if {$failed} {
  puts "FLAT FAIL $mode $corner"
} else {
  puts "FLAT PASS $mode $corner"
}
exit 0
