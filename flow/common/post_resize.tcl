# SETUP REPAIR
# The stock flow repairs setup only after the clock tree. Repairing here gives the placed
# database its final paths and lets detailed placement legalize the result.
repair_timing_helper -setup
