# Place the pins of the ports that match patterns, in that order and by bit, along one edge.
# South and north pins are on M3, west and east pins on M4, one every 0.144 um, which is four
# M3 or three M4 tracks. The anchor says whether position is the first pin, the last or the
# middle of the group.
proc place_pin_group {edge patterns position anchor} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]

  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend group [$bterm getName] }
    }
    if {![llength $group]} { utl::error FLW 920 "pins: no port matches $pattern" }
    lappend names {*}[lsort -dictionary $group]
  }

  set pitch 0.144
  set span [expr {$pitch * ([llength $names] - 1)}]
  switch $anchor {
    start { set first $position }
    end { set first [expr {$position - $span}] }
    middle { set first [expr {$position - round($span / 2 / $pitch) * $pitch}] }
  }

  set offset $first
  foreach name $names {
    switch $edge {
      south { place_pin -pin_name $name -layer M3 -location [list $offset 0.15] -pin_size {0.018 0.3} }
      north { place_pin -pin_name $name -layer M3 -location [list $offset [expr {$height - 0.15}]] -pin_size {0.018 0.3} }
      west { place_pin -pin_name $name -layer M4 -location [list 0.15 $offset] -pin_size {0.3 0.024} }
      east { place_pin -pin_name $name -layer M4 -location [list [expr {$width - 0.15}] $offset] -pin_size {0.3 0.024} }
    }
    set offset [expr {$offset + $pitch}]
  }
  return [llength $names]
}
