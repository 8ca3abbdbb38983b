# Slice session settings, sourced by every stage in place of the platform RC file

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire RC is an M1-M3 average. The tree routes on M4 and M5, so we
# estimate it with M5 to avoid an insertion delay that the routed tree never shows.
set_wire_rc -clock -layer M5

source $::env(PROJECT_ROOT)/flow/common/procs.tcl
source $::env(PROJECT_ROOT)/flow/common/scan.tcl
