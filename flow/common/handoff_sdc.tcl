foreach lib $::env([string toupper $::env(HANDOFF_CORNER)]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# MODE CONSTRAINTS
# SIGNOFF_MODE selects the mode's sign-off form, in which scan_en is held by case analysis. With
# the tree marked as built, every port budget names the register nearest the mean clock arrival
# at this corner, and write_sdc gives that register's clock pin as the reference pin.
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set clock_tree_built 1
source $::env(HANDOFF_SDC)

# CLOCK ARRIVAL
# For the integration notes: each partition's clock pin, midway between its early and late arrival,
# and the mean over the top's own registers, as the port budgets take it.
if {$::env(HANDOFF_MODE) eq "func"} {
  report_worst_slack -max
  report_worst_slack -min
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0]
    set early [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]
    set late [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
    puts [format "CLOCK %s %s/clk %.1f (early %.1f, late %.1f)" $::env(HANDOFF_CORNER) [$inst getName] \
      [sta::time_sta_ui [expr {($early + $late) / 2}]] [sta::time_sta_ui $early] [sta::time_sta_ui $late]]
  }
  foreach clock {clk apb_clk} {
    puts [format "CLOCK %s %s registers %.1f" $::env(HANDOFF_CORNER) $clock [mean_clock_arrival $clock]]
  }
}

# Written last, so that a failed session leaves no constraints behind.
write_sdc -no_timestamp $::env(HANDOFF_OUT)
