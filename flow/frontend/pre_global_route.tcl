# SLEW MARGIN
# Repair after global routing judges slew and capacitance on routing estimates, and extracted
# nets come out longer on the wide placement-buffer nets. Overfixing by a fifth keeps them
# under the Liberty limits after detailed routing.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
