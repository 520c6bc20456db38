# Repair buffers added since the power grid was built get their supply pins here.
global_connect
check_placement -verbose
