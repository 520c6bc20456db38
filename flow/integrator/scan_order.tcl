# Chains 10 and 11 are walked from their scan inputs, one line a flop: chain, position, name.
# In the flow this follows the stitching and writes scan_order.txt with the stage's results.
# Run on its own, it reads SCAN_ODB and writes SCAN_ORDER.
if {[[ord::get_db] getChip] eq "NULL"} {
  read_db $::env(SCAN_ODB)
}
if {[info exists ::env(SCAN_ORDER)]} {
  set order_file $::env(SCAN_ORDER)
} else {
  set order_file $::env(RESULTS_DIR)/scan_order.txt
}

# The next scan flop after a net. Repair and hold fixing can put buffers and inverter pairs on a
# chain, so they are followed.
proc scan_successor {net depth} {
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
      set found [scan_successor [$output getNet] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set block [ord::get_db_block]
set out [open $order_file w]
foreach chain {10 11} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set seen [dict create]
  set position 0
  while {$net ne "NULL"} {
    set flop [scan_successor $net 0]
    if {$flop eq ""} break
    if {[dict exists $seen [$flop getName]]} {
      utl::error FLW 931 "scan order: chain $chain comes back to [$flop getName]"
    }
    dict set seen [$flop getName] 1
    puts $out "$chain $position [$flop getName]"
    incr position
    set net [[$flop findITerm QN] getNet]
  }
  if {$position == 0} {
    utl::error FLW 932 "scan order: scan_in\[$chain\] reaches no scan flop"
  }
  utl::info FLW 933 "scan order: chain $chain has $position flops"
}
close $out
utl::info FLW 934 "scan order written to $order_file"
