# Chains 10 and 11 are stitched again once the tree is built, so that each chain visits the
# registers of one clock leaf together. In top run 20p, stitched by clock gate before the tree,
# 3,855 shift paths ran between two leaves of one gate and took 2,327 hold buffers, while the
# 5,499 paths inside one leaf took 52. The gates keep their order along each chain.

proc scan_leaves_next {net depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  if {$depth > 8} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set found [scan_leaves_next [$output getNet] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# The clock gate above a register, or the clock port where there is none.
proc scan_leaves_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Buffers left driving nothing once their scan inputs have moved.
proc scan_leaves_sweep {nets} {
  set block [ord::get_db_block]
  set removed 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {[llength [$net getBTerms]] > 0} continue
      set driver ""
      set loads 0
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        } else {
          incr loads
        }
      }
      if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} continue
      set input [$driver findITerm A]
      set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      if {$upstream ne "NULL"} {
        lappend next $upstream
      }
    }
    set nets $next
  }
  return $removed
}

proc scan_leaves_stitch {} {
  set block [ord::get_db_block]
  set band [ord::microns_to_dbu 2.16]
  foreach chain {10 11} {
    # Present order
    set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set net $head
    set flops {}
    while {$net ne "NULL"} {
      set flop [scan_leaves_next $net 0]
      if {$flop eq ""} break
      if {[llength $flops] == 0} {
        set head [[$flop findITerm SI] getNet]
      }
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
    }
    set buffer [$block findInst "scan_out_buffer_$chain"]
    if {[llength $flops] == 0 || $buffer eq "NULL"} {
      utl::error FLW 940 "scan leaves: chain $chain has no flops or no scan_out buffer"
    }

    # Gates in their present order, leaves north to south inside a gate, and each leaf snaking
    set gates {}
    set leaves [dict create]
    foreach flop $flops {
      set gate [scan_leaves_gate $flop]
      if {[lsearch -exact $gates $gate] < 0} {
        lappend gates $gate
      }
      set leaf [[[$flop findITerm CLK] getNet] getName]
      lassign [$flop getLocation] x y
      set row [expr {$y / $band}]
      dict lappend leaves $gate $leaf [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    set order {}
    foreach gate $gates {
      set members [dict create]
      foreach {leaf entry} [dict get $leaves $gate] {
        dict lappend members $leaf $entry
      }
      set leaf_rows {}
      dict for {leaf entries} $members {
        set total 0
        foreach entry $entries {
          incr total [lindex $entry 0]
        }
        lappend leaf_rows [list [expr {double($total) / [llength $entries]}] $leaf]
      }
      foreach leaf_row [lsort -real -decreasing -index 0 $leaf_rows] {
        set entries [dict get $members [lindex $leaf_row 1]]
        foreach entry [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $entries]] {
          lappend order [lindex $entry 2]
        }
      }
    }

    # A chain must not end on a synchronizer's first stage.
    set last [lindex $order end]
    if {[string match *first_stage* [$last getName]] && [llength $order] > 1} {
      set order [lreplace $order end-1 end $last [lindex $order end-1]]
    }

    # Rewire
    set old {}
    set net $head
    foreach flop $order {
      set si [$flop findITerm SI]
      lappend old [$si getNet]
      $si disconnect
      $si connect $net
      set net [[$flop findITerm QN] getNet]
    }
    set tail [$buffer findITerm A]
    lappend old [$tail getNet]
    $tail disconnect
    $tail connect $net
    set removed [scan_leaves_sweep [lsort -unique $old]]

    # Count the shift paths inside one leaf
    set inside 0
    for {set index 1} {$index < [llength $order]} {incr index} {
      set previous [[[lindex $order [expr {$index - 1}]] findITerm CLK] getNet]
      if {$previous eq [[[lindex $order $index] findITerm CLK] getNet]} {
        incr inside
      }
    }
    utl::info FLW 941 "scan leaves: chain $chain, [llength $order] flops, [llength $gates] gates, $inside of [expr {[llength $order] - 1}] shift paths inside a leaf, $removed buffers removed"
  }
}

scan_leaves_stitch

# The revised outline is stitched in this order.
source [file join [file dirname [info script]] scan_order.tcl]
