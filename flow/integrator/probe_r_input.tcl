# R INPUT PATH PROBE
# The AXI read-data inputs into the R input FIFO in the flow's own view: the capture registers'
# clock arrival against the top registers' mean at both corners, the hold buffers on each input,
# and the worst setup path at the slow and the worst hold path at the fast corner. Run through
#   flow/run.sh integrator run FLOW_VARIANT=NAME RUN_SCRIPT=$PWD/flow/integrator/probe_r_input.tcl \
#     PROBE_STAGE=4_cts|5_1_grt
# It writes no stage result of the flow.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(PROBE_STAGE)
load_design $stage.odb $stage.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string match 4_* $stage]} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
source /opt/signoff/sdc.tcl

# CLOCK ARRIVALS
set block [ord::get_db_block]
set means {}
foreach corner {slow fast} {
  lappend means [mean_clock_arrival clk $corner]
}
puts [format "PROBE mean clock arrival of the top's registers: slow %.1f ps, fast %.1f ps" {*}$means]
set offsets {slow {} fast {}}
foreach inst [$block getInsts] {
  if {![string match {u_r_input.slot_*} [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  set vertex [lindex [[get_pins [$inst getName]/CLK] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  foreach corner {slow fast} mean $means {
    dict lappend offsets $corner [expr {[sta::time_sta_ui [dict get $times clk $corner]] - $mean}]
  }
}
foreach corner {slow fast} {
  set values [lsort -real [dict get $offsets $corner]]
  set count [llength $values]
  if {$count == 0} {
    utl::error FLW 140 "no u_r_input slot register found"
  }
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  puts [format "PROBE R input registers, %s: %d, clock %+.1f to %+.1f ps from the mean, average %+.1f ps" \
    $corner $count [lindex $values 0] [lindex $values end] [expr {$sum / $count}]]
}

# HOLD BUFFERS ON EACH INPUT
# Counted along the single-fanout buffer chain from the port.
set histogram {}
set longest {0 ""}
foreach port [get_ports axi_rdata*] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set count 0
  while {$net ne "NULL"} {
    set next "NULL"
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    if {[string match hold* [$inst getName]]} { incr count }
    set next [[$inst findITerm Y] getNet]
    set net $next
  }
  dict incr histogram $count
  if {$count > [lindex $longest 0]} { set longest [list $count [get_full_name $port]] }
}
foreach count [lsort -integer [dict keys $histogram]] {
  puts [format "PROBE inputs with %d hold buffers in their chain: %d" $count [dict get $histogram $count]]
}
puts "PROBE longest chain: [lindex $longest 0] hold buffers on [lindex $longest 1]"

# WORST PATHS
puts "PROBE worst setup endpoints from axi_rdata at the slow corner"
report_checks -from [get_ports axi_rdata*] -path_delay max -corner slow -group_path_count 8 -endpoint_path_count 1 \
  -format end
report_checks -from [get_ports axi_rdata*] -path_delay max -corner slow -format full_clock_expanded -digits 1
puts "PROBE worst hold endpoints from axi_rdata at the fast corner"
report_checks -from [get_ports axi_rdata*] -path_delay min -corner fast -group_path_count 8 -endpoint_path_count 1 \
  -format end
report_checks -from [get_ports axi_rdata*] -path_delay min -corner fast -format full_clock_expanded -digits 1

# CLOCK TRUNK
# The buffers from the clk port up to the first net with more than one load, with their place
# and arrival at both corners.
set port [$block findBTerm clk]
set box [$port getBBox]
puts [format "PROBE clk port at (%.1f, %.1f) um" [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
set net [$port getNet]
while {$net ne "NULL"} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} {
    puts "PROBE trunk ends on [$net getName] with [llength $loads] loads"
    break
  }
  set inst [[lindex $loads 0] getInst]
  lassign [$inst getLocation] x y
  set vertex [lindex [[get_pins [$inst getName]/Y] vertices] 0]
  if {$vertex eq ""} break
  set times [::clock_arrival::at_vertex $vertex rise]
  puts [format "PROBE trunk %s %s at (%.1f, %.1f) um: %.1f ps slow, %.1f ps fast" [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
    [sta::time_sta_ui [dict get $times clk slow]] [sta::time_sta_ui [dict get $times clk fast]]]
  set output [$inst findITerm Y]
  if {$output eq "NULL"} break
  set net [$output getNet]
}
