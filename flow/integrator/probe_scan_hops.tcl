# SCAN HOP PROBE
# Counts the top's shift paths by how their two registers are clocked (one leaf net, two leaves
# of one clock gate, two gates) and the hold buffers on each kind. Run with
#   openroad -no_init -exit flow/integrator/probe_scan_hops.tcl
# and PROBE_ODB naming a database after the tree.
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]

proc driver_pin {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Leaf net and clock gate of a register
proc clock_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  set leaf [$net getName]
  set gate none
  for {set depth 0} {$depth < 60} {incr depth} {
    set driver [driver_pin $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate [$inst getName]
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return [list $leaf $gate]
}

array set hops {}
array set buffers {}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL"} continue

  # Walk back through buffers to the launching register
  set net [$scan_in getNet]
  set held 0
  set source NULL
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [driver_pin $net]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[string match hold* [$cell getName]] || [string match *BUF* [[$cell getMaster] getName]]} {
      if {[string match hold* [$cell getName]]} {
        incr held
      }
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
      continue
    }
    set source $cell
    break
  }

  if {$source eq "NULL" || [$source findITerm CLK] eq "NULL"} {
    set kind other
  } else {
    lassign [clock_of $source] leaf_a gate_a
    lassign [clock_of $inst] leaf_b gate_b
    if {$leaf_a eq $leaf_b} {
      set kind "one leaf"
    } elseif {$gate_a eq $gate_b} {
      set kind "one gate"
    } else {
      set kind "two gates"
    }
  }
  if {![info exists hops($kind)]} {
    set hops($kind) 0
    set buffers($kind) 0
  }
  incr hops($kind)
  incr buffers($kind) $held
}

foreach kind [lsort [array names hops]] {
  puts [format "%-10s shift paths %6d  hold buffers %6d" $kind $hops($kind) $buffers($kind)]
}
