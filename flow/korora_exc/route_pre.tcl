# Before global routing at the top

source $::env(PROJECT_ROOT)/flow/common/route_pre.tcl

# The repair after global routing works on setup alone. Its hold repair stalled at -14.1 ps on
# scan inputs between gate groups whose clocks lie 120 ps apart at FF, adding a buffer a round
# for over 200 rounds with no gain. Hold is left to the post-route ECO, which patches each
# endpoint by its extracted slack.
rename ::repair_timing_helper ::korora_repair_timing_both
proc ::repair_timing_helper {args} {
    ::korora_repair_timing_both -setup {*}$args
}
