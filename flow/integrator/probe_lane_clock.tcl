# LANES' CLOCK BRANCH
# Sourced by scripts/flat_timing.sh --extra. Swaps the lanes' delay buffers ahead of their trunk
# to SLVT one by one, in the session alone, and prints the worst slack through the lanes' pins,
# in the libraries' unit (ps). An SLVT buffer is faster, so the lanes' clock comes earlier.
set lane_in [get_pins -filter "direction == input" u_lane_*/*]
set lane_out [get_pins -filter "direction == output" u_lane_*/*]
proc lane_worst {label} {
  global lane_in lane_out
  set in_setup [get_property [lindex [find_timing_paths -through $lane_in -path_delay max] 0] slack]
  set in_hold [get_property [lindex [find_timing_paths -through $lane_in -path_delay min] 0] slack]
  set out_setup [get_property [lindex [find_timing_paths -through $lane_out -path_delay max] 0] slack]
  set out_hold [get_property [lindex [find_timing_paths -through $lane_out -path_delay min] 0] slack]
  puts [format "PROBE %s: into the lanes setup %.2f hold %.2f; out of them setup %.2f hold %.2f ps" $label \
    $in_setup $in_hold $out_setup $out_hold]
}
lane_worst "as routed"
for {set index 2} {$index >= 0} {incr index -1} {
  set cell [get_cells clock_delay_lanes_$index]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  regsub {_L$} $master {_SL} faster
  replace_cell $cell $faster
  lane_worst "clock_delay_lanes_2 to _$index SLVT"
}
