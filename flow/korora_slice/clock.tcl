# Slice timing repair after the clock tree

# The port budgets count from the mean arrival at the registers, which exists only now,
# so the constraints are read again before the repair.
set ::clock_tree_built 1
source $::env(KORORA_SDC)
source $::env(PROJECT_ROOT)/flow/common/repair.tcl
