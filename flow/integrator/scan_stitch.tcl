# The partitions' chains 0 to 9 are wired in the RTL. The top's own scan flops form one chain a
# clock domain: chain 10 takes the clk flops and chain 11 the apb_clk flops. A chain visits the
# flops of one clock gate together, each group snaking from north to south, because a shift path
# between the gated and the free branches of the tree needs several hold buffers.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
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
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Remove the tie cell, and any port buffer after it, that held a scan output low.
proc release_port {port} {
  set block [ord::get_db_block]
  set net [$port getNet]
  $port disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      break
    }
    set input [$driver findITerm A]
    set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

set block [ord::get_db_block]
set band [ord::microns_to_dbu 2.16]
set chains [dict create clk 10 apb_clk 11]
set members [dict create clk {} apb_clk {}]

foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $chains $source]} {
    utl::error FLW 920 "scan: [$inst getName] is clocked from '$source'"
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set gate [[[$inst findITerm CLK] getNet] getName]
  dict lappend members $source [list $row [expr {$row % 2 ? -$x : $x}] $inst $gate]
}

# Groups go from north to south by their mean row, and each snakes inside itself.
dict for {clock chain} $chains {
  set groups [dict create]
  foreach entry [dict get $members $clock] {
    dict lappend groups [lindex $entry 3] $entry
  }
  set group_rows {}
  dict for {gate entries} $groups {
    set total 0
    foreach entry $entries {
      incr total [lindex $entry 0]
    }
    lappend group_rows [list [expr {double($total) / [llength $entries]}] $gate]
  }
  set order {}
  foreach group [lsort -real -decreasing -index 0 $group_rows] {
    set entries [dict get $groups [lindex $group 1]]
    lappend order {*}[lsort -integer -decreasing -index 0 [lsort -integer -index 1 $entries]]
  }
  if {[llength $order] == 0} {
    utl::error FLW 921 "scan: no $clock flop for chain $chain"
  }

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach entry $order {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      $output connect $net
    }
  }

  # The port gets its own buffer, placed at the pin, as every other port has.
  set port [$block findBTerm "scan_out\[$chain\]"]
  release_port $port
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  [$buffer findITerm Y] connect $port_net
  $port connect $port_net
  set pin [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$pin xMin] [expr {max([$pin yMin], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 922 "scan: chain $chain holds [llength $order] $clock flops in [dict size $groups] clock gate groups"
}

# SOUTH PORT BUFFERS
# The south band is soft-blocked, so the placer leaves a south pin's buffer next to its far end,
# up to 170 um away, and repair leaves the wire from there to the pin unbuffered (1,199 ps of
# slew at scan_out[6] in a trial of the revised outline). Each such buffer is put at its pin.
set moved 0
foreach port [$block getBTerms] {
  set pins [$port getBPins]
  if {[llength $pins] == 0 || [[[lindex $pins 0] getBBox] yMin] > [[$block getDieArea] yMin]} continue
  set net [$port getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    $inst setLocation [[[lindex $pins 0] getBBox] xMin] [[$block getCoreArea] yMin]
    incr moved
  }
}
utl::info FLW 923 "$moved south port buffers moved to their pins"

# Buffers from timing-driven placement and the port buffers above have no supply yet.
global_connect

# SCAN ORDER
# The revised outline is stitched in the order written here.
source [file join [file dirname [info script]] scan_order.tcl]
