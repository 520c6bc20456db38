# NET NAMES
# Top runs up to 14 created some clock buffers and their output nets under one name, which
# OpenDB allows and Verilog does not (sign-off's Yosys stops on the netlist). This renames each
# such net to NAME_out, as the clock scripts now name them, in the database given by
# RENAME_ODB, and writes it back. Run as: RENAME_ODB=FILE openroad -exit flow/integrator/rename_nets.tcl
read_db $::env(RENAME_ODB)
set block [ord::get_db_block]
set count 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  if {[$block findNet ${name}_out] ne "NULL"} {
    error "cannot rename $name: ${name}_out exists"
  }
  $net rename ${name}_out
  incr count
}
puts "renamed $count nets"
write_db $::env(RENAME_ODB)
