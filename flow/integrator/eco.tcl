# ECO ON THE ROUTED TOP
# scripts/eco.sh copies the routed database and its SDC in as eco_source.odb and eco_source.sdc.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_source.odb eco_source.sdc
set ::clock_tree_built 1
# The flow's stages bar their cells themselves, and load_design does not. Without this the
# ECO rounds on run 14 put in HB4xp67 hold buffers and an SDFHx4 that the flow bars.
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# Extraction rewrites every routed wire in the database: it orders the segments into trees and
# drops the router's patch shapes. Rounds eco2 to eco7 extracted ahead of repair, so their
# router met some 86,000 violations on nets that the round had not touched. The wires are
# therefore extracted in a session of their own (ECO_SPEF_ONLY, run first by scripts/eco.sh),
# which writes eco_source.spef and exits, and the round itself reads that file.
if {[info exists ::env(ECO_SPEF_ONLY)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco_source.spef
  exit
}

proc eco_report {label} {
  utl::info FLW 70 [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

proc eco_paths {label} {
  puts "ECO PATHS $label"
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
  report_check_types -max_slew -violators
}

# The port budgets are measured against the mean clock arrival, so the constraints are read
# again once the parasitics are in.
read_spef $::env(RESULTS_DIR)/eco_source.spef
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
# Nets that repair changes are estimated from their Steiner trees, and the others keep their
# extracted parasitics.
est::set_parasitics_src placement
eco_report "routed"
eco_paths "routed"

# FOOTPRINT-KEEPING ROUND
# With ECO_MODE=swap the round changes masters only, each driver over the slew limit (less
# ECO_SWAP_MARGIN ps, default 10) for the same cell at a faster threshold voltage (R, then L,
# then SL) whose LEF has the same size, pins and obstructions. No cell moves and no wire changes,
# so the routed database is written as it stands and nothing is routed again. A swap that would
# lower the worst hold slack by more than 0.5 ps is taken back. Where the cell's fastest variant
# is not enough, the drivers of its inputs get their fastest variants as well. A pin that no swap
# brings under the limit is listed, and the round still writes its database.
proc eco_footprint {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$mterm getName] [lsort $shapes]]
  }
  # The kit's threshold variants differ only in their implant obstructions (LVTN against
  # SLVTN), which the router does not see, so only routing and cut layers are compared.
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} continue
    lappend obstructions [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [list [$master getWidth] [$master getHeight] [lsort -index 0 $pins] [lsort $obstructions]]
}
proc eco_faster_masters {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem vt]} { return {} }
  set order {R L SL}
  set faster {}
  foreach next [lrange $order [expr {[lsearch $order $vt] + 1}] end] {
    set candidate [[ord::get_db] findMaster $stem$next]
    if {$candidate eq "NULL"} continue
    if {[eco_footprint $candidate] ne [eco_footprint $master]} {
      utl::warn FLW 110 "[$candidate getName] differs from [$master getName] in its LEF and is not used"
      continue
    }
    lappend faster $candidate
  }
  return $faster
}
if {[env_var_equals ECO_MODE swap]} {
  set limit 320.0
  set margin [expr {[info exists ::env(ECO_SWAP_MARGIN)] ? $::env(ECO_SWAP_MARGIN) : 10.0}]
  set hold_start [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_floor [expr {$hold_start - 0.5}]

  # NAMED SWAPS
  # With ECO_SWAP_CELLS naming instances, each gets the fastest variant of its footprint first.
  # On top run 24 these are the lanes' clock delay buffers clock_delay_lanes_0 to _2, which sit
  # between the clock root and the lanes' trunk alone: flow/integrator/probe_lane_clock.tcl read
  # the flat miss out of the lanes at SS going from -13.37 to -1.10 ps with all three in SLVT, and
  # hold at FF at +19.70 ps into and +36.63 ps out of the lanes (runs/integrator/closure.rst). A
  # name that is no cell, a cell without a faster variant, or swaps that lower the worst hold
  # slack by more than 0.5 ps stop the round.
  if {[info exists ::env(ECO_SWAP_CELLS)]} {
    foreach name $::env(ECO_SWAP_CELLS) {
      set cell [get_cells -quiet $name]
      if {[llength $cell] != 1} { utl::error FLW 127 "ECO_SWAP_CELLS names $name, which is not one cell" }
      set inst [sta::sta_to_db_inst $cell]
      set original [[$inst getMaster] getName]
      set faster [eco_faster_masters [$inst getMaster]]
      if {[llength $faster] == 0} { utl::error FLW 128 "$name ($original) has no faster variant of its footprint" }
      replace_cell $cell [[lindex $faster end] getName]
      utl::info FLW 129 "$name: $original -> [[lindex $faster end] getName]"
    }
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$hold < $hold_floor} {
      utl::error FLW 130 [format "the named swaps lower the worst hold slack from %.1f to %.1f ps" $hold_start $hold]
    }
    eco_report "after the named swaps"
    eco_paths "after the named swaps"
  }
  set swapped 0
  set unfixed {}
  set candidates {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slew [get_property $pin slew_max]
      if {$slew > $limit - $margin} { lappend candidates [list $slew $inst $pin $cell] }
    }
  }
  utl::info FLW 111 "[llength $candidates] output pins over [expr {$limit - $margin}] ps"
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slew inst pin cell
    set original [$inst getMaster]
    set fixed 0
    set refused 0
    foreach master [eco_faster_masters $original] {
      replace_cell $cell [$master getName]
      set now [get_property $pin slew_max]
      set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
      if {$hold < $hold_floor} {
        utl::info FLW 112 [format "%s: %s gives hold %.1f ps, taken back" [get_full_name $pin] [$master getName] $hold]
        replace_cell $cell [$original getName]
        set refused 1
        break
      }
      if {$now <= $limit - $margin} {
        utl::info FLW 113 [format "%s: %s -> %s, slew %.1f -> %.1f ps" [get_full_name $pin] \
          [$original getName] [$master getName] $slew $now]
        incr swapped
        set fixed 1
        break
      }
    }
    # A pin that its own cell's fastest variant leaves over keeps that variant, and the drivers of
    # the cell's inputs get theirs too, since a sharper input edge sharpens the output (top run
    # 23: _31278_/Y read 320.0 ps with SLVT alone).
    if {!$fixed && !$refused && [llength [eco_faster_masters $original]] > 0} {
      set fastest [lindex [eco_faster_masters $original] end]
      replace_cell $cell [$fastest getName]
      set upstream {}
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        foreach driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"] {
          set driver_cell [$driver instance]
          if {$driver_cell eq "NULL" || [$driver is_top_level_port]} continue
          set driver_inst [sta::sta_to_db_inst $driver_cell]
          set faster [eco_faster_masters [$driver_inst getMaster]]
          if {[llength $faster] == 0} continue
          lappend upstream [list $driver_cell [[$driver_inst getMaster] getName]]
          replace_cell $driver_cell [[lindex $faster end] getName]
        }
      }
      set now [get_property $pin slew_max]
      set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
      if {$hold >= $hold_floor && $now <= $limit - $margin} {
        utl::info FLW 115 [format "%s: %s -> %s with %d input drivers swapped, slew %.1f -> %.1f ps" \
          [get_full_name $pin] [$original getName] [$fastest getName] [llength $upstream] $slew $now]
        incr swapped [expr {1 + [llength $upstream]}]
        set fixed 1
      } else {
        utl::info FLW 116 [format "%s: %s with %d input drivers swapped reaches %.1f ps, hold %.1f ps; taken back" \
          [get_full_name $pin] [$fastest getName] [llength $upstream] $now $hold]
        foreach entry $upstream { replace_cell [lindex $entry 0] [lindex $entry 1] }
      }
    }
    if {!$fixed} {
      if {[$inst getMaster] ne $original} { replace_cell $cell [$original getName] }
      lappend unfixed [format "%s %.1f ps" [get_full_name $pin] $slew]
    }
  }
  utl::info FLW 114 "$swapped cells swapped, [llength $unfixed] pins not fixed by a swap: [lrange $unfixed 0 19]"
  eco_report "after the swaps"

  # SETUP BY SWAPPING
  # With ECO_SETUP_SLACK (ps) set, cells on the worst path in the function mode get a faster
  # variant of their footprint while the worst setup slack is under it: each standard cell that
  # drives a pin of the path is tried with each faster variant, and the one swap that raises the
  # worst slack most is kept, unless it lowers the worst hold slack by more than 0.5 ps from the
  # start of the round. Clock cells are left alone, as in the sizing step below. It stops when no
  # swap gains 0.1 ps or after ECO_SETUP_STEPS swaps (default 20).
  if {[info exists ::env(ECO_SETUP_SLACK)]} {
    set target $::env(ECO_SETUP_SLACK)
    set steps [expr {[info exists ::env(ECO_SETUP_STEPS)] ? $::env(ECO_SETUP_STEPS) : 20}]
    set_case_analysis 0 [get_ports scan_en]
    for {set step 1} {$step <= $steps} {incr step} {
      set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
      if {$worst >= $target} break
      set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
      set path_pins [[$path_end path] pins]
      set end_name [get_full_name [[$path_end path] pin]]
      set best {}
      set best_gain 0.1
      set seen {}
      foreach path_pin $path_pins {
        if {[$path_pin is_top_level_port]} continue
        if {[get_property $path_pin direction] ne "output"} continue
        set cell [$path_pin instance]
        set name [get_full_name $cell]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set inst [sta::sta_to_db_inst $cell]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set out_net [[$inst findITerm [get_property $path_pin lib_pin_name]] getNet]
        if {$out_net ne "NULL" && [$out_net getSigType] eq "CLOCK"} continue
        set now_master [$master getName]
        foreach faster [eco_faster_masters $master] {
          replace_cell $cell [$faster getName]
          set gain [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] - $worst}]
          set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
          if {$gain > $best_gain && $hold >= $hold_floor} {
            set best [list $cell $name $now_master [$faster getName]]
            set best_gain $gain
          }
          replace_cell $cell $now_master
        }
      }
      if {[llength $best] == 0} {
        utl::info FLW 131 [format "setup %.1f ps at %s: no swap gains 0.1 ps" $worst $end_name]
        break
      }
      lassign $best cell name from to
      replace_cell $cell $to
      incr swapped
      utl::info FLW 132 [format "setup %.1f -> %.1f ps: %s %s -> %s" $worst \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] $name $from $to]
    }
    unset_case_analysis [get_ports scan_en]
    eco_report "after the setup swaps"
  }
  eco_paths "after the swaps"
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# RESIZE LIST
# With ECO_RESIZE=auto the round draws up its own list of pairs: each driver over the slew limit
# (less ECO_SWAP_MARGIN ps, default 10) gets the smallest larger drive strength of its function
# and threshold voltage that brings the pin under it without lowering the worst hold slack by more
# than 0.5 ps, else the largest one, with the pin listed. Cells that the flow bars are not taken.
# With nothing to change, the routed database is written as it stands and the round ends
# (FLW-0119, or FLW-0125 with the setup step below).
proc eco_drive {whole fraction} {
  return [expr {$whole + ($fraction eq "" ? 0.0 : double("0.[string range $fraction 1 end]"))}]
}
proc eco_larger_masters {master} {
  set pattern {^(.*?)x([0-9]+)(p[0-9]+)?(_ASAP7_75t_(?:R|L|SL))$}
  if {![regexp $pattern [$master getName] -> stem whole fraction suffix]} { return {} }
  set drive [eco_drive $whole $fraction]
  set larger {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp $pattern $name -> other_stem other_whole other_fraction other_suffix]} continue
      if {$other_stem ne $stem || $other_suffix ne $suffix} continue
      set barred 0
      foreach bar $::env(DONT_USE_CELLS) {
        if {[string match $bar $name]} { set barred 1 }
      }
      if {$barred} continue
      set other_drive [eco_drive $other_whole $other_fraction]
      if {$other_drive > $drive} { lappend larger [list $other_drive $candidate] }
    }
  }
  return [lmap entry [lsort -real -index 0 $larger] { lindex $entry 1 }]
}
if {[env_var_equals ECO_RESIZE auto]} {
  set limit 320.0
  set margin [expr {[info exists ::env(ECO_SWAP_MARGIN)] ? $::env(ECO_SWAP_MARGIN) : 10.0}]
  set hold_floor [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]] - 0.5}]
  # Masters before the round, by instance, for every cell that the list changes.
  set originals {}
  set candidates {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slew [get_property $pin slew_max]
      if {$slew > $limit - $margin} { lappend candidates [list $slew $inst $pin $cell] }
    }
  }
  utl::info FLW 118 "[llength $candidates] output pins over [expr {$limit - $margin}] ps"
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slew inst pin cell
    set original [[$inst getMaster] getName]
    set larger [eco_larger_masters [$inst getMaster]]
    if {[llength $larger] == 0} {
      utl::warn FLW 120 [format "%s: %s has no larger drive strength, %.1f ps left" [get_full_name $pin] $original $slew]
      continue
    }
    set chosen ""
    foreach master $larger {
      replace_cell $cell [$master getName]
      set now [get_property $pin slew_max]
      set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
      if {$hold >= $hold_floor && $now <= $limit - $margin} {
        set chosen [$master getName]
        break
      }
    }
    if {$chosen eq ""} {
      set chosen [[lindex $larger end] getName]
      replace_cell $cell $chosen
      utl::warn FLW 121 [format "%s: %s -> %s leaves %.1f ps (hold %.1f ps)" [get_full_name $pin] $original \
        $chosen [get_property $pin slew_max] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    } else {
      utl::info FLW 122 [format "%s: %s -> %s, slew %.1f -> %.1f ps" [get_full_name $pin] $original $chosen $slew \
        [get_property $pin slew_max]]
    }
    dict set originals [get_full_name $cell] $original
  }

  # SETUP BY SIZING
  # With ECO_SETUP_SLACK (ps) set, the round also sizes cells on the worst path in the function
  # mode while the worst setup slack is under it: each output pin of a standard cell on the path
  # is tried with every larger drive strength, and the one change that raises the worst slack most
  # is kept, unless it lowers the worst hold slack by more than 0.5 ps from the start or puts a
  # driver of the cell's inputs over the slew limit. It stops when no change gains 0.1 ps or after
  # ECO_SETUP_STEPS changes (default 20).
  if {[info exists ::env(ECO_SETUP_SLACK)]} {
    set target $::env(ECO_SETUP_SLACK)
    set steps [expr {[info exists ::env(ECO_SETUP_STEPS)] ? $::env(ECO_SETUP_STEPS) : 20}]
    set_case_analysis 0 [get_ports scan_en]
    for {set step 1} {$step <= $steps} {incr step} {
      set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
      if {$worst >= $target} break
      set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
      # The path's pins and endpoint are read before any trial, since each trial updates the
      # timing graph and the path object does not outlive that (revised11-eco3 stopped in an
      # assertion of the timer where the endpoint was read from it after the trials).
      set path_pins [[$path_end path] pins]
      set end_name [get_full_name [[$path_end path] pin]]
      set best {}
      set best_gain 0.1
      set seen {}
      foreach path_pin $path_pins {
        if {[$path_pin is_top_level_port]} continue
        if {[get_property $path_pin direction] ne "output"} continue
        set cell [$path_pin instance]
        set name [get_full_name $cell]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set inst [sta::sta_to_db_inst $cell]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        # Clock cells are left alone: sizing one moves the arrival at a reference register of
        # the port budgets, which sign-off picks again for itself (revised11-eco sized
        # clockslew_29389, on the clock path of the worst path's capture register).
        set out_net [[$inst findITerm [get_property $path_pin lib_pin_name]] getNet]
        if {$out_net ne "NULL" && [$out_net getSigType] eq "CLOCK"} continue
        set now_master [$master getName]
        foreach larger [eco_larger_masters $master] {
          replace_cell $cell [$larger getName]
          set gain [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] - $worst}]
          set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
          set slew_ok 1
          foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            foreach driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"] {
              if {[get_property $driver slew_max] > $limit - $margin} { set slew_ok 0 }
            }
          }
          if {$gain > $best_gain && $hold >= $hold_floor && $slew_ok} {
            set best [list $cell $name $now_master [$larger getName]]
            set best_gain $gain
          }
          replace_cell $cell $now_master
        }
      }
      if {[llength $best] == 0} {
        utl::info FLW 124 [format "setup %.1f ps at %s: no size change gains 0.1 ps" $worst $end_name]
        break
      }
      lassign $best cell name from to
      replace_cell $cell $to
      if {![dict exists $originals $name]} { dict set originals $name $from }
      utl::info FLW 123 [format "setup %.1f -> %.1f ps: %s %s -> %s" $worst \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] $name $from $to]
    }
    unset_case_analysis [get_ports scan_en]
  }

  # The list is applied below, from the original masters, like a given one.
  set pairs {}
  dict for {name original} $originals {
    set cell [get_cells $name]
    lappend pairs $name [[[sta::sta_to_db_inst $cell] getMaster] getName]
    replace_cell $cell $original
  }
  if {[llength $pairs] == 0} {
    if {[info exists ::env(ECO_SETUP_SLACK)]} {
      utl::info FLW 125 "no pin over the slew limit and no size change for setup: the routed database is written as it stands"
    } else {
      utl::info FLW 119 "no pin over the slew limit: the routed database is written as it stands"
    }
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
    exit
  }
  set ::env(ECO_RESIZE) $pairs
}

# Snapshot of every instance's master and place, and of every net's pins, to find what the
# round changes. Repair can remove a buffer and join its nets without moving any cell.
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set net_pins {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  dict set net_pins [$net getName] [eco_net_pins $net]
}

remove_fillers

# RESIZE ROUND
# With ECO_RESIZE set to pairs of an instance and a master, the round changes those cells alone,
# with no repair, and goes on to legalization and the reroute of their nets, as a repair round
# does. It serves a pin that no footprint-keeping swap can bring under a limit.
if {[info exists ::env(ECO_RESIZE)]} {
  foreach {name master} $::env(ECO_RESIZE) {
    set cell [get_cells $name]
    set old [[[sta::sta_to_db_inst $cell] getMaster] getName]
    replace_cell $cell $master
    utl::info FLW 117 "$name: $old -> $master"
  }
  set_case_analysis 0 [get_ports scan_en]
  eco_report "resized"
  eco_paths "resized"
  unset_case_analysis [get_ports scan_en]
} else {
  set ::gate_parasitics {}
  source [file join [file dirname [info script]] clock_gate_skew.tcl]

  # CLOCK SINK SLEW
  # A few branches of lane 1's mover end in long wires (run 14: 52 register clock pins over the
  # 60 ps clock slew at TT, the worst 165 ps behind wire7953). Each such net gets a buffer amid
  # its loads, which costs those registers about 20 ps of latency.
  set slow_clock_nets {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] > 50} {
      set net [get_nets -of_objects $pin]
      dict set slow_clock_nets [get_full_name $net] $net
    }
  }
  dict for {name net} $slow_clock_nets {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set x 0
    set y 0
    foreach load $loads {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set x [expr {$x / [llength $loads] / double($dbu)}]
    set y [expr {$y / [llength $loads] / double($dbu)}]
    set buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net $net -load_pins $loads -location [list $x $y] \
      -buffer_name clock_slew -net_name clock_slew_out]
    utl::info FLW 73 [format "clock net %s: %d loads, %s at (%.1f, %.1f)" $name [llength $loads] \
      [[sta::sta_to_db_inst $buffer] getName] $x $y]
  }

  # The scan-enable tree and the routed hold buffers break the slew limit (run 14: 110 pins at SS),
  # and slews on scan_en are only propagated while it is free, so this runs in the flow's view.
  # With -max_wire_length 150 here, round ecoP1 buffered 551 routed nets and the router's first
  # pass stood at 57,929 violations at a fifth of the die, so long nets are left to the flow.
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

  # Sign-off holds scan_en low in the function mode, so its static net gets no timing repair. The
  # first ECO rounds on run 14 spent their hold effort on scan-enable pins that sign-off never times.
  set_case_analysis 0 [get_ports scan_en]
  eco_report "function mode"
  eco_paths "function mode"
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_last_gasp
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 5
  eco_report "repaired"
  eco_paths "repaired"
  unset_case_analysis [get_ports scan_en]
}
# Only new and resized cells move in legalization: the others are locked around it.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
utl::info FLW 72 "[llength $locked] unchanged cells held in legalization"

# Nets on instances that are new, resized or moved, and nets whose pins changed, lose their
# wires and are routed again.
set touched {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $net_pins $name] && [dict get $net_pins $name] eq [eco_net_pins $net]} continue
  dict set touched $name $net
}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
# Sign-off's deck found a corner spacing on M4 between these two nets that the router had not
# flagged (run 14 at 488.0, 70.7 um), so they are routed again as well.
# A resize round reroutes its own nets only.
if {![info exists ::env(ECO_RESIZE)]} {
  foreach name {_01517_ net7488} {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
  }
}
# With ECO_REROUTE set to net names, those nets lose their wires and are routed again as well. A
# held-net route checks a changed net against the held nets as special wiring, and sign-off's
# routing check found corner spacings on M2 and M3 between six such pairs on revised run 11's
# round (revised11-eco). Releasing both nets of each pair (revised11-eco2) only moved the markers
# to the next held neighbours, so this serves probes, not a fix. The route step now keeps the
# nets near the changed ones as ordinary wiring (eco_route.tcl, near nets), which the revised
# round revised11-eco4 needed to pass sign-off's routing check.
if {[info exists ::env(ECO_REROUTE)]} {
  foreach name $::env(ECO_REROUTE) {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { utl::error FLW 126 "ECO_REROUTE names $name, which is not a net" }
    dict set touched $name $net
  }
}
# Incremental global routing on the restored top stops on the east column's congestion
# (GRT-0116, first ECO rounds on run 14), so the touched nets get guides of their own: their
# pins' bounding box, two global-routing cells wider, on every layer from M1 to M7.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set gcell 570
set guide_layers {}
foreach name {M1 M2 M3 M4 M5 M6 M7} { lappend guide_layers [$tech findLayer $name] }
proc eco_snap {value step} { return [expr {$value / $step * $step}] }
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  $net clearGuides
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend xs $x; lappend ys $y }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {[llength $xs] < 2} continue
  set x0 [expr {max(0, [eco_snap [tcl::mathfunc::min {*}$xs] $gcell] - 2 * $gcell)}]
  set y0 [expr {max(0, [eco_snap [tcl::mathfunc::min {*}$ys] $gcell] - 2 * $gcell)}]
  set x1 [expr {min([[$block getDieArea] xMax], [eco_snap [tcl::mathfunc::max {*}$xs] $gcell] + 3 * $gcell)}]
  set y1 [expr {min([[$block getDieArea] yMax], [eco_snap [tcl::mathfunc::max {*}$ys] $gcell] + 3 * $gcell)}]
  set box [odb::new_Rect $x0 $y0 $x1 $y1]
  for {set index 0} {$index < 7} {incr index} {
    set layer [lindex $guide_layers $index]
    set above [lindex $guide_layers [expr {min($index + 1, 6)}]]
    odb::dbGuide_create $net $layer $above $box 0
  }
}
utl::info FLW 71 "[dict size $touched] nets rerouted"
set sizes {}
dict for {name net} $touched {
  lappend sizes [list [expr {[$net getITermCount] + [$net getBTermCount]}] $name]
}
set sizes [lsort -integer -decreasing -index 0 $sizes]
utl::info FLW 74 "largest rerouted nets: [lrange $sizes 0 19]"
# A dry round stops here and keeps the unrouted database for inspection. With ECO_ROUTE=held the
# round stops here too, and eco_route.tcl routes the changed nets in sessions of its own.
if {[info exists ::env(ECO_DRY)] || [env_var_equals ECO_ROUTE held]} {
  orfs_write_db $::env(RESULTS_DIR)/eco_unrouted.odb
  exit
}
# The flow's detailed routing arguments.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Extraction comes after the write, since it reorders the wires in the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_final.spef
read_spef $::env(RESULTS_DIR)/eco_final.spef
eco_report "after the ECO"
