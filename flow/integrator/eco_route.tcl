source $::env(SCRIPTS_DIR)/util.tcl

set results $::env(RESULTS_DIR)
# Each step is a session of its own, run by scripts/eco.sh as export, route and splice.
set step $::env(ECO_ROUTE_STEP)

# Routing statements of a DEF's nets section, as {net {layer taper tokens} ...}. Only the forms
# that write_def gives are read (no MASK, VIRTUAL or TAPERRULE).
proc eco_def_routes {file wanted} {
  set routes {}
  set channel [open $file r]
  set in_nets 0
  set name ""
  while {[gets $channel line] >= 0} {
    if {!$in_nets} {
      if {[string match "NETS *" $line]} { set in_nets 1 }
      continue
    }
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s*- (\S+)} $line -> net]} {
      set name [expr {[dict exists $wanted $net] ? $net : ""}]
      continue
    }
    if {$name eq ""} continue
    if {![regexp {^\s*(?:\+ ROUTED|NEW) (\S+) (.*)$} $line -> layer rest]} continue
    set taper [regsub {^TAPER } $rest {} rest]
    set tokens [regexp -all -inline {\([^)]*\)|[A-Za-z_][A-Za-z0-9_]*} $rest]
    dict lappend routes $name [list $layer $taper $tokens]
  }
  close $channel
  return $routes
}

# Entries of the nets section, as written, for a comparison of two DEFs.
proc eco_def_entries {file wanted} {
  set entries {}
  set channel [open $file r]
  set in_nets 0
  set name ""
  while {[gets $channel line] >= 0} {
    if {!$in_nets} {
      if {[string match "NETS *" $line]} { set in_nets 1 }
      continue
    }
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s*- (\S+)} $line -> net]} {
      set name [expr {[dict exists $wanted $net] ? $net : ""}]
    }
    if {$name ne ""} { dict append entries $name "$line\n" }
  }
  close $channel
  return $entries
}

# Violations of a router report, as {layer x0 y0 x1 y1 nets} in database units.
proc eco_drc_markers {file} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set markers {}
  set nets {}
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} {
      set nets {}
    } elseif {[regexp {^\s*srcs:} $line]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] { lappend nets $name }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] $nets]
    }
  }
  close $channel
  return $markers
}

# Markers that name a changed or released net. Held nets that stay ordinary (near nets) carry
# markers of their own once the router reads their wiring back (revised11-eco4 read 274 at a
# third of its first pass, none on a changed net), which no pass of this step can mend, since
# it routes only nets without wires; the splice's check compares the router's markers around
# the changed nets with those before routing instead. Names are compared without escapes.
proc eco_own_markers {markers changed released} {
  set own {}
  set dropped 0
  foreach marker $markers {
    set nets [lindex $marker 5]
    set keep [expr {[llength $nets] == 0}]
    foreach name $nets {
      set plain [string map {\\ {}} $name]
      if {[dict exists $changed $plain] || [dict exists $released $plain] ||
          [dict exists $changed $name] || [dict exists $released $name]} {
        set keep 1
        break
      }
    }
    if {$keep} { lappend own $marker } else { incr dropped }
  }
  utl::info FLW 110 "[llength $own] violations on changed or released nets, $dropped between held nets alone set aside"
  return $own
}

# The scratch DEF and the list of released nets, written together for each routing state that
# the route step keeps.
proc eco_write_scratch {results changed released} {
  set block [ord::get_db_block]
  set open_nets {}
  foreach name [concat [dict keys $changed] [dict keys $released]] {
    if {[[$block findNet $name] getWire] eq "NULL"} { lappend open_nets $name }
  }
  utl::info FLW 86 "[llength $open_nets] of [expr {[dict size $changed] + [dict size $released]}] changed and released nets without wires: [lrange $open_nets 0 9]"
  write_def $results/eco_routed_scratch.def
  set channel [open $results/eco_released_nets.txt w]
  foreach name [dict keys $released] { puts $channel $name }
  close $channel
}

# Index of the global-routing cell that holds a coordinate, from the grid's lines.
proc eco_grid_index {lines coordinate} {
  return [expr {max(0, [lsearch -integer -sorted -bisect $lines $coordinate])}]
}

# Boxes of a net's routing statements, as {{layer ...} x0 y0 x1 y1} in database units: the
# bounding box of each statement's points, with the layers that it starts on and that its vias
# reach. A box covers the statement's wiring up to half a wire width and any patch offset.
proc eco_statement_boxes {statements} {
  set tech [ord::get_db_tech]
  set boxes {}
  foreach statement $statements {
    lassign $statement layer_name taper tokens
    set layers [list $layer_name]
    set xs {}
    set ys {}
    set x ""
    set y ""
    set next ""
    foreach token $tokens {
      if {$next eq "RECT"} {
        set next ""
      } elseif {$token eq "RECT"} {
        set next RECT
      } elseif {[string index $token 0] eq "("} {
        lassign [string trim $token "()"] new_x new_y
        if {$new_x eq "*"} { set new_x $x }
        if {$new_y eq "*"} { set new_y $y }
        set x $new_x
        set y $new_y
        lappend xs $x
        lappend ys $y
      } else {
        set via [$tech findVia $token]
        if {$via eq "NULL"} { set via [[ord::get_db_block] findVia $token] }
        if {$via ne "NULL"} {
          lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
        }
      }
    }
    if {[llength $xs] == 0} continue
    lappend boxes [list [lsort -unique $layers] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }
  return $boxes
}

# Markers of drt::check_drc in the areas, each as one line: type, layer, box and nets.
proc eco_check_markers {areas report} {
  set markers {}
  set index 0
  foreach area $areas {
    incr index
    drt::check_drc -box $area -output_file $report.$index
    set channel [open $report.$index r]
    set type ""
    set nets ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^violation type: (.*)$} $line -> type]} {
        set nets ""
      } elseif {[regexp {^\s*srcs: (.*)$} $line -> nets]} {
        set nets [lsort [split [string trim $nets]]]
      } elseif {[regexp {bbox = (.*) on Layer (\S+)} $line -> box layer]} {
        dict set markers [list $type $layer $box $nets] 1
      }
    }
    close $channel
  }
  return [dict keys $markers]
}

# Areas that the check covers: each changed net's guide box, 1 um wider, merged where they
# overlap so that check_drc runs once for each cluster.
proc eco_check_areas {changed} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set areas {}
  dict for {name guides} $changed {
    foreach guide $guides {
      lassign $guide layer_name via_layer_name x0 y0 x1 y1
      dict set areas [list [expr {$x0 - $dbu}] [expr {$y0 - $dbu}] [expr {$x1 + $dbu}] [expr {$y1 + $dbu}]] 1
    }
  }
  set areas [dict keys $areas]
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach area $areas {
      set joined 0
      for {set i 0} {$i < [llength $result]} {incr i} {
        lassign [lindex $result $i] ax0 ay0 ax1 ay1
        lassign $area bx0 by0 bx1 by1
        if {$bx0 <= $ax1 && $bx1 >= $ax0 && $by0 <= $ay1 && $by1 >= $ay0} {
          lset result $i [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] \
            [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
          set joined 1
          set merged 1
          break
        }
      }
      if {!$joined} { lappend result $area }
    }
    set areas $result
  }
  return $areas
}

if {$step eq "export"} {
  read_db $results/eco_unrouted.odb
  write_def $results/eco_unrouted.def

  # The round destroys the wires of the nets it changed and gives them guides of their own.
  set changed 0
  set open_nets {}
  set channel [open $results/eco_changed_nets.txt w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via_layer [$guide getViaLayer]
      lappend guides [list [[$guide getLayer] getName] \
        [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $guides] == 0} {
      if {[$net getITermCount] + [$net getBTermCount] > 1} { lappend open_nets [$net getName] }
      continue
    }
    puts $channel [list [$net getName] $guides]
    incr changed
  }
  close $channel
  utl::info FLW 80 "$changed changed nets with guides written"
  if {[llength $open_nets] > 0} {
    utl::error FLW 81 "[llength $open_nets] nets without wires or guides: [lrange $open_nets 0 9]"
  }

  # The router's own check (drt::check_drc) reads some markers in a clean full route that
  # sign-off does not (45 in a 16 x 35 um box of revised run 11, none of them new), so the
  # splice compares its markers with these, taken around the changed nets before they are
  # routed.
  set channel [open $results/eco_changed_nets.txt r]
  set changed_guides {}
  while {[gets $channel line] >= 0} { dict set changed_guides [lindex $line 0] [lindex $line 1] }
  close $channel
  set_thread_count $::env(NUM_CORES)
  set areas [eco_check_areas $changed_guides]
  set start [clock seconds]
  set markers [eco_check_markers $areas $::env(REPORTS_DIR)/eco_check_before]
  set channel [open $results/eco_check_before.txt w]
  foreach marker $markers { puts $channel $marker }
  close $channel
  utl::info FLW 106 "[llength $markers] markers of the router's check in [llength $areas] areas around the changed nets before routing, [expr {[clock seconds] - $start}] s"
  exit
}

# CHANGED NETS AND GUIDES
set changed {}
set channel [open $results/eco_changed_nets.txt r]
while {[gets $channel line] >= 0} { dict set changed [lindex $line 0] [lindex $line 1] }
close $channel

if {$step eq "route"} {
  # The scratch session starts from the DEF, because the sign-off command's help reports a crash
  # when the nets are made special in the round's own database.
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
  read_def $results/eco_unrouted.def
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  # HELD NETS
  # Every routed net that the round did not change becomes special, with its segments, vias and
  # patches as special boxes, so the router takes its wiring as fixed.
  set routed {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[dict exists $changed [$net getName]]} continue
    dict set routed [$net getName] 1
  }
  # NEAR NETS
  # The router checks a changed net's corner spacing against ordinary wiring but not against
  # special wiring: revised11-eco's held-net route read no violation, and sign-off found six
  # corner spacings on M2 and M3, each between a rerouted net and a held one. Held nets with a
  # routing statement within 1 um of a changed net's guides therefore stay ordinary nets with
  # their wires. The router's first passes (rip-up mode INCR) leave nets with wires alone and
  # route the changed nets against them with every rule.
  # ECO_NEAR_REACH (um, default 1) sets the reach; 0 holds every unchanged net as special
  # wiring, as the rounds on run 23 did (base round ecoA4 stopped on DRT-1231 with near nets).
  set all_statements [eco_def_routes $results/eco_unrouted.def $routed]
  set dbu [$block getDbUnitsPerMicron]
  set near_reach [expr {round([expr {[info exists ::env(ECO_NEAR_REACH)] ? $::env(ECO_NEAR_REACH) : 1.0}] * $dbu)}]
  set near_areas {}
  dict for {name guides} $changed {
    foreach guide $guides {
      lassign $guide layer_name via_layer_name x0 y0 x1 y1
      dict set near_areas [list [expr {$x0 - $near_reach}] [expr {$y0 - $near_reach}] [expr {$x1 + $near_reach}] [expr {$y1 + $near_reach}]] 1
    }
  }
  set near_areas [expr {$near_reach > 0 ? [dict keys $near_areas] : {}}]
  set near {}
  dict for {name statements} $all_statements {
    set boxes_of_net [eco_statement_boxes $statements]
    foreach box $boxes_of_net {
      lassign $box layers sx0 sy0 sx1 sy1
      foreach area $near_areas {
        lassign $area ax0 ay0 ax1 ay1
        if {$sx0 <= $ax1 && $sx1 >= $ax0 && $sy0 <= $ay1 && $sy1 >= $ay0} {
          dict set near $name $boxes_of_net
          break
        }
      }
      if {[dict exists $near $name]} break
    }
  }
  foreach name [dict keys $near] {
    dict unset routed $name
    dict unset all_statements $name
  }
  utl::info FLW 107 "[dict size $near] routed nets near the changed nets stay ordinary nets with their wires"

  set start [clock seconds]
  set boxes 0
  dict for {name statements} $all_statements {
    set net [$block findNet $name]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach statement $statements {
      lassign $statement layer_name taper tokens
      set layer [$tech findLayer $layer_name]
      set half [expr {[$layer getWidth] / 2}]
      set x ""
      set y ""
      set extension $half
      set next ""
      foreach token $tokens {
        if {$next eq "RECT"} {
          lassign [string trim $token "()"] dx0 dy0 dx1 dy1
          odb::dbSBox_create $swire $layer [expr {$x + $dx0}] [expr {$y + $dy0}] \
            [expr {$x + $dx1}] [expr {$y + $dy1}] NONE
          incr boxes
          set next ""
        } elseif {$token eq "RECT"} {
          set next RECT
        } elseif {[string index $token 0] eq "("} {
          lassign [string trim $token "()"] new_x new_y new_extension
          if {$new_x eq "*"} { set new_x $x }
          if {$new_y eq "*"} { set new_y $y }
          if {$new_extension eq ""} { set new_extension $half }
          if {$x ne "" && ($new_x != $x || $new_y != $y)} {
            if {$new_y == $y} {
              set left [expr {min($x, $new_x)}]
              set right [expr {max($x, $new_x)}]
              set left_extension [expr {$x < $new_x ? $extension : $new_extension}]
              set right_extension [expr {$x < $new_x ? $new_extension : $extension}]
              odb::dbSBox_create $swire $layer [expr {$left - $left_extension}] [expr {$y - $half}] \
                [expr {$right + $right_extension}] [expr {$y + $half}] NONE
            } else {
              set bottom [expr {min($y, $new_y)}]
              set top [expr {max($y, $new_y)}]
              set bottom_extension [expr {$y < $new_y ? $extension : $new_extension}]
              set top_extension [expr {$y < $new_y ? $new_extension : $extension}]
              odb::dbSBox_create $swire $layer [expr {$x - $half}] [expr {$bottom - $bottom_extension}] \
                [expr {$x + $half}] [expr {$top + $top_extension}] NONE
            }
            incr boxes
          }
          set x $new_x
          set y $new_y
          set extension $new_extension
        } else {
          set via [$tech findVia $token]
          if {$via eq "NULL"} { set via [$block findVia $token] }
          if {$via eq "NULL"} { utl::error FLW 82 "via $token of net $name not found" }
          odb::dbSBox_create $swire $via $x $y NONE
          set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
          set half [expr {[$layer getWidth] / 2}]
          set extension $half
          incr boxes
        }
      }
    }
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
    foreach iterm [$net getITerms] { $iterm setSpecial }
  }
  utl::info FLW 83 "[dict size $routed] nets held as special wiring, $boxes shapes, [expr {[clock seconds] - $start}] s"

  dict for {name guides} $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 84 "changed net $name not found in the DEF" }
    foreach guide $guides {
      lassign $guide layer_name via_layer_name x0 y0 x1 y1
      set via_layer [expr {$via_layer_name eq "" ? "NULL" : [$tech findLayer $via_layer_name]}]
      odb::dbGuide_create $net [$tech findLayer $layer_name] $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
  }

  # ROUTE
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set access_args {}
  append_env_var access_args dbProcessNode -db_process_node 1
  append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  set route_args $access_args
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  set_thread_count $::env(NUM_CORES)

  # The first call stops after the three passes that rework every window. The router's later
  # passes take windows around the guides of the nets in a violation, and on test variant
  # ecoS0 the first of them went from 5.9 to 16.8 GB, probably because the round's guides
  # cover each net's box on every layer. With near nets the second and third passes may rip up
  # wired nets at violations: on revised11-eco4 53 near nets' wiring in the scratch DEF differs
  # from the round's, and the splice keeps the round's wiring for them, so only the router's
  # check after the splice and sign-off judge the changed nets against it. Three passes all in
  # rip-up mode INCR were tried on base round ecoA4 and stopped, as the router's schedule did,
  # in the third pass on a near net's pin without an access point (DRT-1231).
  # With near nets the call stops after the first two passes (window offsets 0 and -2): each of
  # the three near-net routes that stopped on DRT-1231 (ecoA4 twice, revised11-eco5 on
  # u_mover.g_lane[3].u_fill.filled[0]/SE, a near net's pin) stopped in the third pass, whose
  # windows are offset by -5, while pin_access in the same scratch session gives every pin of
  # an ordinary net a preferred access point (revised11-eco5: 28,715 pins, none without). The
  # cause inside the router was not found. Violations left on the changed nets go to the
  # release rounds below, whose passes keep offset 0. Without near nets the router's three
  # passes stay, as the base's rounds ran them.
  set end_iter [expr {[dict size $near] > 0 ? 1 : 2}]
  set report $::env(REPORTS_DIR)/eco_route_drc
  set start [clock seconds]
  detailed_route -output_drc $report.rpt -droute_end_iter $end_iter -verbose 1 {*}$route_args
  set markers [eco_own_markers [eco_drc_markers $report.rpt] $changed {}]
  utl::info FLW 85 "changed nets routed in [expr {[clock seconds] - $start}] s, [llength $markers] violations"
  eco_write_scratch $results $changed {}
  set remaining [llength $markers]

  # RELEASE ROUNDS
  # Held nets named in a violation or with a shape within 0.5 um of one become ordinary nets
  # again, without wires and with guides over their old shapes, and are routed with the
  # changed nets. Routed nets named in a violation lose their wires and keep their guides.
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(0.5 * $dbu)}]
  set bucket [expr {5 * $dbu}]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL" || [llength [$grid getGridX]] < 2 || [llength [$grid getGridY]] < 2} {
    utl::error FLW 100 "the scratch session has no global-routing grid for the guides"
  }
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set die [$block getDieArea]
  lappend grid_x [$die xMax]
  lappend grid_y [$die yMax]
  set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set released {}
  set round 0
  while {[llength $markers] > 0 && $round < 3} {
    incr round
    set start [clock seconds]

    # Violations by bucket of 5 um, each bloated by the reach
    set buckets {}
    set named {}
    foreach marker $markers {
      lassign $marker layer_name x0 y0 x1 y1 nets
      foreach name $nets { dict set named $name 1 }
      set layer [$tech findLayer $layer_name]
      set level [$layer getRoutingLevel]
      if {$level == 0} { set level [expr {[[$layer getLowerLayer] getRoutingLevel] + 0.5}] }
      set box [list $level [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
      for {set i [expr {[lindex $box 1] / $bucket}]} {$i <= [lindex $box 3] / $bucket} {incr i} {
        for {set j [expr {[lindex $box 2] / $bucket}]} {$j <= [lindex $box 4] / $bucket} {incr j} {
          dict lappend buckets "$i $j" $box
        }
      }
    }

    # Held shapes near a violation, on its layer or a via that lands on it
    set release {}
    dict for {name value} $routed {
      set net [$block findNet $name]
      if {[dict exists $named $name]} {
        dict set release $name 1
        continue
      }
      set near 0
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          set sx0 [$sbox xMin]
          set sy0 [$sbox yMin]
          set sx1 [$sbox xMax]
          set sy1 [$sbox yMax]
          if {[$sbox isVia]} {
            set via [$sbox getTechVia]
            if {$via eq "NULL"} { set via [$sbox getBlockVia] }
            set low [[$via getBottomLayer] getRoutingLevel]
            set high [[$via getTopLayer] getRoutingLevel]
          } else {
            set low [[$sbox getTechLayer] getRoutingLevel]
            set high $low
          }
          for {set i [expr {$sx0 / $bucket}]} {!$near && $i <= $sx1 / $bucket} {incr i} {
            for {set j [expr {$sy0 / $bucket}]} {!$near && $j <= $sy1 / $bucket} {incr j} {
              if {![dict exists $buckets "$i $j"]} continue
              foreach box [dict get $buckets "$i $j"] {
                lassign $box level bx0 by0 bx1 by1
                if {$level >= $low && $level <= $high && $sx0 <= $bx1 && $sx1 >= $bx0 && $sy0 <= $by1 && $sy1 >= $by0} {
                  set near 1
                  break
                }
              }
            }
          }
          if {$near} break
        }
        if {$near} break
      }
      if {$near} { dict set release $name 1 }
    }

    # Released nets get guides over their old shapes, widened to whole global-routing cells and
    # by one cell more on each side, so that every layer's guides meet those of the next.
    dict for {name value} $release {
      set net [$block findNet $name]
      set guides {}
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia]} {
            set via [$sbox getTechVia]
            if {$via eq "NULL"} { set via [$sbox getBlockVia] }
            set layers [list [$via getBottomLayer] [$via getTopLayer]]
          } else {
            set layers [list [$sbox getTechLayer]]
          }
          set column0 [expr {max(0, [eco_grid_index $grid_x [$sbox xMin]] - 1)}]
          set row0 [expr {max(0, [eco_grid_index $grid_y [$sbox yMin]] - 1)}]
          set column1 [expr {min([llength $grid_x] - 1, [eco_grid_index $grid_x [expr {[$sbox xMax] - 1}]] + 2)}]
          set row1 [expr {min([llength $grid_y] - 1, [eco_grid_index $grid_y [expr {[$sbox yMax] - 1}]] + 2)}]
          foreach layer $layers {
            dict set guides [list $layer [lindex $grid_x $column0] [lindex $grid_y $row0] \
              [lindex $grid_x $column1] [lindex $grid_y $row1]] 1
          }
        }
      }
      foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
      $net clearSpecial
      foreach iterm [$net getITerms] { $iterm clearSpecial }
      set net_guides {}
      foreach guide [dict keys $guides] {
        lassign $guide layer x0 y0 x1 y1
        set level [expr {min([$layer getRoutingLevel] + 1, $top_level)}]
        lappend net_guides [list [$layer getName] [[$tech findRoutingLayer $level] getName] $x0 $y0 $x1 $y1]
      }
      dict unset routed $name
      dict set released $name $net_guides
    }
    set unrouted 0
    dict for {name value} $named {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      # A near net, which has no guides, is released: guides over its statements' boxes,
      # widened to whole global-routing cells and by one cell more on each side.
      if {[dict exists $near $name] && ![dict exists $released $name]} {
        set guides {}
        foreach box [dict get $near $name] {
          lassign $box layer_names bx0 by0 bx1 by1
          set column0 [expr {max(0, [eco_grid_index $grid_x $bx0] - 1)}]
          set row0 [expr {max(0, [eco_grid_index $grid_y $by0] - 1)}]
          set column1 [expr {min([llength $grid_x] - 1, [eco_grid_index $grid_x $bx1] + 2)}]
          set row1 [expr {min([llength $grid_y] - 1, [eco_grid_index $grid_y $by1] + 2)}]
          foreach layer_name $layer_names {
            set layer [$tech findLayer $layer_name]
            if {[$layer getRoutingLevel] == 0} continue
            set level [expr {min([$layer getRoutingLevel] + 1, $top_level)}]
            dict set guides [list $layer_name [[$tech findRoutingLayer $level] getName] \
              [lindex $grid_x $column0] [lindex $grid_y $row0] [lindex $grid_x $column1] [lindex $grid_y $row1]] 1
          }
        }
        dict set released $name [dict keys $guides]
        dict unset near $name
      }
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }

    # Only the nets without wires keep guides, so that track assignment works on them alone.
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      $net clearGuides
      if {[$net getWire] ne "NULL"} continue
      set name [$net getName]
      if {[dict exists $changed $name]} {
        set net_guides [dict get $changed $name]
      } elseif {[dict exists $released $name]} {
        set net_guides [dict get $released $name]
      } else {
        continue
      }
      foreach guide $net_guides {
        lassign $guide layer_name via_layer_name x0 y0 x1 y1
        set via_layer [expr {$via_layer_name eq "" ? "NULL" : [$tech findLayer $via_layer_name]}]
        odb::dbGuide_create $net [$tech findLayer $layer_name] $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
      }
    }
    utl::info FLW 101 "release round $round: [dict size $release] held nets released, $unrouted routed nets unrouted, [expr {[clock seconds] - $start}] s"

    # The router keeps its own copy of the design between calls, and pin_access reads it again
    # from the database, so the released nets are seen. A single pass then routes only the nets
    # without wires, against every other wire as it stands.
    set start [clock seconds]
    pin_access {*}$access_args
    set report $::env(REPORTS_DIR)/eco_route_drc_$round
    detailed_route -single_step_dr -no_pin_access -output_drc $report.rpt -verbose 1 {*}$route_args
    set cost 8
    set marker_cost 32
    drt::step_dr 7 0 8 $cost $marker_cost [expr {2 * $cost}] 0.95 3 1
    drt::step_end
    set previous [llength $markers]
    set markers [eco_own_markers [eco_drc_markers $report.rpt] $changed $released]
    utl::info FLW 102 "release round $round routed in [expr {[clock seconds] - $start}] s, [llength $markers] violations"

    # A round that does not lower the count is dropped, and the files keep the state before it.
    if {[llength $markers] >= $previous} {
      utl::warn FLW 105 "release round $round left [llength $markers] violations against $previous and is dropped"
      break
    }
    eco_write_scratch $results $changed $released
    set remaining [llength $markers]
  }

  if {$remaining > 0} {
    utl::error FLW 103 "$remaining routing violations remain after $round release rounds"
  }
  exit
}

# SPLICE
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_unrouted.odb eco_source.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Vias that the router made in the scratch session and the round's database lacks.
set via_shapes {}
set channel [open $results/eco_routed_scratch.def r]
while {[gets $channel line] >= 0} {
  if {[string match "END VIAS*" $line]} break
  if {[regexp {^\s*- (\S+) (\+ RECT .*);} $line -> name shapes]} { dict set via_shapes $name $shapes }
}
close $channel

# Held nets that the route step released were routed there too. They lose the wires that the
# round left them and are spliced and checked as changed nets.
set channel [open $results/eco_released_nets.txt r]
set released 0
while {[gets $channel name] >= 0} {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  dict set changed $name {}
  incr released
}
close $channel
utl::info FLW 104 "$released released nets join the changed nets"

set routes [eco_def_routes $results/eco_routed_scratch.def $changed]
set encoder [odb::new_dbWireEncoder]
dict for {name statements} $routes {
  set net [$block findNet $name]
  set rule [$net getNonDefaultRule]
  set wire [odb::dbWire_create $net]
  $encoder begin $wire
  foreach statement $statements {
    lassign $statement layer_name taper tokens
    set layer [$tech findLayer $layer_name]
    if {$rule ne "NULL" && !$taper} {
      $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
    } else {
      $encoder newPath $layer ROUTED
    }
    set x ""
    set y ""
    set next ""
    foreach token $tokens {
      if {$next eq "RECT"} {
        $encoder addRect {*}[string trim $token "()"]
        set next ""
      } elseif {$token eq "RECT"} {
        set next RECT
      } elseif {[string index $token 0] eq "("} {
        lassign [string trim $token "()"] new_x new_y extension
        if {$new_x eq "*"} { set new_x $x }
        if {$new_y eq "*"} { set new_y $y }
        if {$extension eq ""} {
          $encoder addPoint $new_x $new_y
        } else {
          $encoder addPoint $new_x $new_y $extension
        }
        set x $new_x
        set y $new_y
      } else {
        set via [$tech findVia $token]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
          continue
        }
        set via [$block findVia $token]
        if {$via eq "NULL"} {
          if {![dict exists $via_shapes $token]} { utl::error FLW 87 "via $token of net $name not found" }
          set via [odb::dbVia_create $block $token]
          foreach {layer_name x0 y0 x1 y1} [regsub -all {\+ RECT|[()]} [dict get $via_shapes $token] {}] {
            odb::dbBox_create $via [$tech findLayer $layer_name] $x0 $y0 $x1 $y1
          }
          utl::info FLW 88 "via $token created from the scratch session"
        }
        $encoder addVia $via
      }
    }
  }
  $encoder end
}
utl::info FLW 89 "[dict size $routes] of [dict size $changed] changed nets spliced"

# SPLICE CHECKS
# The held nets must come out exactly as the round left them, and the changed nets exactly as
# the scratch session routed them.
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[$net getITermCount] + [$net getBTermCount] > 1} { lappend open_nets [$net getName] }
}
if {[llength $open_nets] > 0} {
  utl::error FLW 90 "[llength $open_nets] nets with two or more pins have no wires: [lrange $open_nets 0 9]"
}
write_def $results/eco_spliced.def
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  dict set held [$net getName] 1
}
set mismatches 0
set before [eco_def_entries $results/eco_unrouted.def $held]
set after [eco_def_entries $results/eco_spliced.def $held]
dict for {name text} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $text} { incr mismatches }
}
utl::info FLW 91 "[dict size $before] held nets compared, $mismatches differ"
set routed_before [eco_def_routes $results/eco_routed_scratch.def $changed]
set routed_after [eco_def_routes $results/eco_spliced.def $changed]
set changed_mismatches 0
dict for {name statements} $routed_before {
  if {![dict exists $routed_after $name] || [dict get $routed_after $name] ne $statements} { incr changed_mismatches }
}
utl::info FLW 92 "[dict size $routed_before] changed nets compared, $changed_mismatches differ"
if {$mismatches > 0 || $changed_mismatches > 0} {
  utl::error FLW 93 "the spliced wiring differs from its sources"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_route_antennas.log

# ROUTER'S CHECK
# Around the changed nets, every marker of the router's check that was not there before routing
# stops the round (the export step took those, also without fill).
set before {}
set channel [open $results/eco_check_before.txt r]
while {[gets $channel line] >= 0} { dict set before $line 1 }
close $channel
set_thread_count $::env(NUM_CORES)
set areas [eco_check_areas [dict filter $changed script {name guides} {expr {[llength $guides] > 0}}]]
set start [clock seconds]
set new_markers {}
foreach marker [eco_check_markers $areas $::env(REPORTS_DIR)/eco_check_after] {
  if {![dict exists $before $marker]} { lappend new_markers $marker }
}
set channel [open $::env(REPORTS_DIR)/eco_check_new.txt w]
foreach marker $new_markers { puts $channel $marker }
close $channel
utl::info FLW 108 "[llength $new_markers] new markers of the router's check in [llength $areas] areas, [expr {[clock seconds] - $start}] s"
if {[llength $new_markers] > 0} {
  utl::error FLW 109 "the router's check finds [llength $new_markers] new markers around the changed nets: [lrange $new_markers 0 4]"
}
filler_placement $::env(FILL_CELLS)
global_connect
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
orfs_write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc

# Extraction comes after the write, since it reorders the wires in the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/eco_final.spef
read_spef $results/eco_final.spef
report_worst_slack -max
report_worst_slack -min
report_tns
