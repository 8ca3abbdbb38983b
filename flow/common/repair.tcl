# Setup and hold repair on the legal placement, then legalize again

estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
