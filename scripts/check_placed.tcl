set level $::env(DESIGN_NAME)
set stage $::env(CHECK_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  incr failures
  if {$failures <= 20} { puts "CHECK FAIL $message" }
}

proc um {value} { return [ord::dbu_to_microns $value] }

# TARGETS
set core [$block getCoreArea]
set die [$block getDieArea]
switch $level {
  lane {
    set utilization 53.0
    set pin_sides {south {*}}
    set sram_orients {MY R0 MY R0 MY R0 MY R0}
  }
  frontend {
    set utilization 52.0
    set pin_sides {west {ing_*} south {clk rst_n scan_*} east {*}}
    set sram_orients {MY}
  }
  default { fail "no targets for level $level" }
}

# ROUTING LAYERS
if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M5"} {
  fail "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not M2 to M5"
}

# UTILIZATION
# Cells, taps and macros over the core, within three points of the sizing target.
set used 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} { lappend srams $inst }
}
set percent [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
puts "utilization [format %.1f $percent]% against $utilization%"
if {abs($percent - $utilization) > 3.0} { fail "utilization [format %.1f $percent]% is more than 3 points from $utilization%" }

# MACROS
# West to east, each in its orientation, flush with the core's top (lane) or west edge (front end).
set srams [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $srams]
if {[llength $srams] != [llength $sram_orients]} {
  fail "[llength $srams] SRAMs, expected [llength $sram_orients]"
}
foreach inst $srams orient $sram_orients {
  if {$inst eq ""} break
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orient} { fail "[$inst getName] is [$inst getOrient], expected $orient" }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {$level eq "lane" && [$box yMax] != [$core yMax]} { fail "[$inst getName] is not flush with the core top" }
  if {$level eq "frontend" && [$box xMin] != [$core xMin]} { fail "[$inst getName] is not flush with the west edge" }
}

# KEEP-OUTS
# Nothing but buffers and inverters in a soft blockage, and no cell within 0.5 um of a macro.
set keepouts {}
foreach inst $srams {
  set box [$inst getBBox]
  set halo [ord::microns_to_dbu 0.5]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set channels {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$level eq "lane" && [llength $channels] != 4} { fail "[llength $channels] channel blockages, expected 4" }
set intruders 0
set halo_intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  lassign [$inst getLocation] x y
  set x [expr {$x + [$master getWidth] / 2}]
  set y [expr {$y + [$master getHeight] / 2}]
  foreach box $channels {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 && ![regexp {^(BUF|INV|HB)} [$master getName]]} { incr intruders }
  }
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { incr halo_intruders }
  }
}
if {$intruders} { fail "$intruders logic cells in the SRAM pin channels" }
if {$halo_intruders} { fail "$halo_intruders cells within 0.5 um of an SRAM" }

# PIN SIDES
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach {edge patterns} $pin_sides {
    foreach pattern $patterns {
      if {$side eq "" && [string match $pattern $name]} { set side $edge }
    }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "$name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  switch $side {
    south { set ok [expr {[$box yMin] == [$die yMin]}] }
    north { set ok [expr {[$box yMax] == [$die yMax]}] }
    west { set ok [expr {[$box xMin] == [$die xMin]}] }
    east { set ok [expr {[$box xMax] == [$die xMax]}] }
  }
  if {!$ok} { fail "$name is not on the $side edge" }
  if {$layer ni {M3 M4 M5}} { fail "$name is on $layer" }
}

# SCAN CHAINS
# Every flop is a scan flop, except synchronizer stages, and two chains run from scan_in[k]
# through SI and QN to scan_out[k], each flop on exactly one chain.
proc driven_by_port {net port depth} {
  if {$net eq "NULL"} { return 0 }
  if {[lsearch -exact [lmap term [$net getBTerms] {$term getName}] $port] >= 0} { return 1 }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$depth < 64 && [$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [driven_by_port [[$inst findITerm A] getNet] $port [expr {$depth + 1}]]
    }
  }
  return 0
}

set scan_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    dict set scan_flops [$inst getName] 0
    if {![driven_by_port [[$inst findITerm SE] getNet] scan_en 0]} {
      fail "[$inst getName] SE is not driven by scan_en"
    }
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name] && ![regexp {\.(first|second)_stage\$} [$inst getName]]} {
    fail "[$inst getName] is a $name, not a scan flop"
  }
}
proc scan_loads {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} { lappend found $inst }
    if {$depth < 8 && $pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend found {*}[scan_loads $out [expr {$depth + 1}]] }
    }
  }
  return $found
}

proc reaches_port {net port depth} {
  if {[lsearch -exact [lmap term [$net getBTerms] {$term getName}] $port] >= 0} { return 1 }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$depth < 8 && [[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [reaches_port $out $port [expr {$depth + 1}]]} { return 1 }
    }
  }
  return 0
}

set visited 0
for {set chain 0} {$chain < 2} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while 1 {
    set loads [scan_loads $net 0]
    if {[llength $loads] > 1} {
      fail "chain $chain forks at [$net getName]"
      break
    }
    if {![llength $loads]} break
    set inst [lindex $loads 0]
    set name [$inst getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      fail "chain $chain reaches $name again or off the scan flops"
      break
    }
    dict set scan_flops $name 1
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {![reaches_port $net "scan_out\[$chain\]" 0]} {
    fail "chain $chain ends at [$net getName] after $length flops, not at scan_out\[$chain\]"
  }
  puts "chain $chain: $length flops"
  incr visited $length
}
if {$visited != [dict size $scan_flops]} {
  fail "the chains hold $visited of [dict size $scan_flops] scan flops"
}

if {$failures} {
  puts "CHECK FAIL $level $stage: $failures failures"
} else {
  puts "CHECK PASS $level $stage"
}
