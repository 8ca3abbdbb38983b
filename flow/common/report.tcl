# Timing and congestion of a placed level in one mode, for the run records

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)
source $::env(LAYER_PARASITICS_FILE)
set tree [regexp {^[456]_} [file tail $::env(REPORT_DB)]]
if {$tree} {
    set ::clock_tree_built 1
}
read_sdc $::env(KORORA_SDC)
estimate_parasitics -placement
if {$tree} {
    set_propagated_clock [all_clocks]
    report_clock_skew
    report_clock_latency
}

# summary
foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    puts [format "corner %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $name \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

# worst paths and the lane recurrence
report_checks -path_delay max -group_path_count 5 -format end -scenes slow
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
set lane_srams [get_cells -hierarchical -filter "ref_name == fakeram7_256x32"]
if {[llength $lane_srams]} {
    puts "lane recurrence: from the lane SRAM reads"
    report_checks -path_delay max -scenes slow -from [get_pins -of_objects $lane_srams -filter "direction == output"] -digits 1
    puts "lane recurrence: into the lane SRAM addresses"
    report_checks -path_delay max -scenes slow -to [get_pins -of_objects $lane_srams -filter "direction == input"] -digits 1
}

# cells and area
report_design_area
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> threshold]} {
        dict incr counts $threshold
    }
}
puts "cells by threshold: $counts"

# congestion
# Global routing stops after a few rounds of rip-up, which is enough to show where it crowds.
if {[info exists ::env(REPORT_ROUTE)]} {
    global_route -allow_congestion -congestion_iterations 5 -verbose -congestion_report_file $::env(REPORT_ROUTE)
}
