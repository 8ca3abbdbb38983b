# Top session settings, sourced by every stage in place of the platform RC file

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire RC is an M1-M3 average. The spine trunk routes on M6 and M7,
# so we estimate it with M5 as the slice does, which the routed tree can only beat.
set_wire_rc -clock -layer M5

source $::env(PROJECT_ROOT)/flow/common/procs.tcl
source $::env(PROJECT_ROOT)/flow/common/scan.tcl
