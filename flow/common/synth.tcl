# Map to LVT only. The resizer brings in SLVT later, where a path needs it.
set ::env(DONT_USE_CELLS) "$::env(DONT_USE_CELLS) *_ASAP7_75t_SL"

source $::env(SCRIPTS_DIR)/synth.tcl

# SYNCHRONIZER NAMES
# A flop is named after the wire that it drives, and the synchronizer's output port wins over
# second_stage. The second stage gets its RTL name back, and the netlist is written again.
yosys cd $::env(DESIGN_NAME)
set renamed 0
foreach cell [split [string trim [tee -q -s result.string select -list c:*.first_stage\$*]] "\n"] {
  if {![regexp {^[^/]*/(.*)\.first_stage\$(.*)$} $cell -> prefix suffix]} continue
  foreach port {q rst_n} {
    set old "$prefix.$port\$$suffix"
    if {[string trim [tee -q -s result.string select -list "c:$old"]] ne ""} {
      yosys rename $old "$prefix.second_stage\$$suffix"
      incr renamed
    }
  }
}
yosys cd ..
puts "Synchronizer second stages renamed: $renamed"
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
