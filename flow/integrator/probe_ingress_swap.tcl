# INGRESS PORTS: FASTER TOP BUFFERS
# Sourced by scripts/flat_timing.sh --extra in a flat session. For each ing_* input whose worst
# setup slack is under PROBE_SETUP_FLOOR ps (default 5), the top's own buffers on that worst path
# (cells outside the partitions, between the port and u_frontend) get their SLVT variants, in the
# session alone. It prints the worst setup and hold slack from each such port before and after,
# and the swaps, in the libraries' unit (ps). Run it once for the slow corner and once for the
# fast one: the swaps are the same in both, since they follow the slow corner's paths only where
# the slow corner is loaded, so at the fast corner it swaps what PROBE_CELLS names.
set floor [expr {[info exists ::env(PROBE_SETUP_FLOOR)] ? $::env(PROBE_SETUP_FLOOR) : 5.0}]
proc port_worst {port type} {
  set paths [find_timing_paths -from [get_ports $port] -path_delay $type]
  if {[llength $paths] == 0} { return "none" }
  return [format %.2f [get_property [lindex $paths 0] slack]]
}
set ports {}
foreach port [get_ports ing_*] {
  if {[get_property $port direction] ne "input"} continue
  lappend ports [get_full_name $port]
}
set cells {}
if {[info exists ::env(PROBE_CELLS)]} {
  set cells $::env(PROBE_CELLS)
} else {
  foreach port $ports {
    set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
    if {$path eq "" || [get_property $path slack] >= $floor} continue
    foreach pin [[$path path] pins] {
      if {[$pin is_top_level_port]} continue
      if {[get_property $pin direction] ne "output"} continue
      set name [get_full_name [$pin instance]]
      if {[string match "u_*/*" $name]} continue
      if {$name ni $cells} { lappend cells $name }
    }
  }
}
set watched {}
foreach port $ports {
  set setup [port_worst $port max]
  if {$setup ne "none" && $setup < $floor + 10} { lappend watched $port }
}
foreach port $watched {
  puts "PROBE before $port: setup [port_worst $port max] hold [port_worst $port min] ps"
}
puts "PROBE hold from ing ports before the swaps, worst 5"
report_checks -from [get_ports ing_*] -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
foreach name $cells {
  set cell [get_cells $name]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  regsub {_(L|R)$} $master {_SL} faster
  if {$faster eq $master} {
    puts "PROBE swap $name: $master has no faster variant"
    continue
  }
  replace_cell $cell $faster
  puts "PROBE swap $name: $master -> $faster"
}
foreach port $watched {
  puts "PROBE after $port: setup [port_worst $port max] hold [port_worst $port min] ps"
}
puts "PROBE hold from ing ports after the swaps, worst 5"
report_checks -from [get_ports ing_*] -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
