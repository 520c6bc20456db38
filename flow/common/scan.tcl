# Swap every plain flop for its scan twin, except the stages of the synchronizers. SDFH has
# the same QN output as DFFHQN, so the function is kept and only SE and SI are new.
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_en [[$block findBTerm scan_en] getNet]

  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive flavor]} continue
    set name [$inst getName]
    if {[regexp {\.(first|second)_stage\$} $name]} {
      incr kept
      continue
    }

    set nets {}
    foreach term {CLK D QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} { [$scan_flop findITerm $term] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
  }

  utl::info FLW 910 "scan: $swapped flops swapped to SDFH, $kept synchronizer stages kept"
  if {$swapped == 0} { utl::error FLW 911 "scan: no flop to swap" }
}

# Stitch the placed scan flops into chains by location. Chain k takes the k-th vertical strip
# of the block, runs north through the west half of its strip and back south through the east
# half, in bands of eight rows, so that both of its ends lie near the south edge.
proc scan_stitch {chains} {
  set block [ord::get_db_block]
  set band [ord::microns_to_dbu 2.16]

  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![$inst isPlaced]} { utl::error FLW 912 "scan: [$inst getName] is not placed" }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  if {$count < 2 * $chains} { utl::error FLW 913 "scan: $count scan flops for $chains chains" }

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]

    set keyed {}
    foreach flop [lrange $strip 0 [expr {$half - 1}]] {
      lassign $flop inst x y
      set row [expr {$y / $band}]
      lappend keyed [list 0 $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    foreach flop [lrange $strip $half end] {
      lassign $flop inst x y
      set row [expr {$y / $band}]
      lappend keyed [list 1 [expr {-$row}] [expr {$row % 2 ? $x : -$x}] $inst]
    }
    set order [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]

    # Port buffers stay: the chain starts behind the input buffer and ends ahead of the
    # output buffer, whose input the RTL tied low.
    set net [chain_start [$block findBTerm "scan_in\[$chain\]"]]
    foreach entry $order {
      set inst [lindex $entry 3]
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
        $output connect $net
      }
    }
    chain_end [$block findBTerm "scan_out\[$chain\]"] $net

    utl::info FLW 914 "scan: chain $chain holds [llength $order] flops"
  }
}

proc chain_start {port} {
  set net [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} { return [[$buffer findITerm Y] getNet] }
  }
  return $net
}

proc chain_end {port net} {
  set sink $port
  foreach iterm [[$port getNet] getITerms] {
    set buffer [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
      set sink [$buffer findITerm A]
    }
  }
  set tie_net [$sink getNet]
  $sink disconnect
  set drivers [$tie_net getITerms]
  if {[llength $drivers] == 1} {
    set tie [[lindex $drivers 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
  }
  if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbNet_destroy $tie_net
  }
  if {$sink ne $port} {
    $sink connect $net
    return
  }

  # buffer_ports leaves out a port that the RTL ties low, so the chain's last flop would drive
  # the pin straight. The port gets a buffer of its own beside that flop. It is marked do not
  # touch only after global_connect, which skips such instances. The buffer sits at the flop and
  # drives the wire to the pin, because repair can't split a net ahead of a do-not-touch load
  # (RSZ-3006), and the flop's net also feeds its functional loads.
  set block [ord::get_db_block]
  set index [regsub -all {[^0-9]} [$port getName] ""]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] scan_out_buffer_$index]
  set port_net [odb::dbNet_create $block scan_out_port_$index]
  $port connect $port_net
  set box [$port getBBox]
  set near [list [$box xMin] [$box yMin]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set near [[$iterm getInst] getLocation] }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net

  set core [$block getCoreArea]
  lassign $near near_x near_y
  set x [expr {min(max($near_x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max($near_y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::scan_port_buffers $buffer
}
