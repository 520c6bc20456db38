set stage $::env(VIEW_STAGE)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set name $::env(DESIGN_NAME)
file mkdir $views

# One corner a session. With several loaded, every view gets the slow clock-to-output.
if {$corner ne "none"} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
}
read_db $::env(RESULTS_DIR)/$stage.odb

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views/$name.lef
if {$corner eq "none"} { exit }

# TIMING MODEL
# The model must leave out the port driver, which the top times with its own wire, so the
# stage's constraints are read without set_driving_cell.
set source [open $::env(RESULTS_DIR)/$stage.sdc]
set constraints [open $views/${name}_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" $line]} { puts $constraints $line }
}
close $source
close $constraints
read_sdc $views/${name}_$corner.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if {[regexp {^[456]_} $stage]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$corner -cell_name $name $views/${name}_$corner.lib
