# Abstract and timing view of a level for one corner (run with CORNERS set to that corner alone),
# from a routed or placed stage
# With HANDOFF_DIR set, the corner's parasitics are extracted into it first. With SIGNOFF_MODE
# set as well, the session writes that mode's constraints there and nothing else.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
source $::env(LAYER_PARASITICS_FILE)

set name $::env(DESIGN_NAME)
set corner $::env(CORNERS)
set handoff [info exists ::env(HANDOFF_DIR)]

# constraints of one mode, with the port budgets from this layout's mean clock arrival
if {$handoff && [info exists ::env(SIGNOFF_MODE)]} {
    read_spef $::env(HANDOFF_DIR)/${name}_slow.spef
    set ::clock_tree_built 1
    read_sdc $::env(KORORA_SDC)
    write_sdc -no_timestamp $::env(HANDOFF_DIR)/${name}_$::env(SIGNOFF_MODE).sdc
    exit
}

# parasitics of the corner
# The kit's extraction rules hold a single process corner, which every corner uses. The final
# stage writes its own extraction; a routed stage before it, whose views let the top start
# before the level's ECO, is extracted afresh by every session, since the ECO rewrites it.
set spef $::env(RESULTS_DIR)/$::env(VIEW_STAGE).spef
if {$handoff || [string match 5_* $::env(VIEW_STAGE)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    if {$handoff} {
        set spef $::env(HANDOFF_DIR)/${name}_$corner.spef
    }
    write_spef $spef
}

# The constraints are read without drivers, since the timing model would otherwise count the
# clock port's driver into every arc and the top adds its own.
set ::env(KORORA_VIEWS) 1
set placed_only [string match 3_* $::env(VIEW_STAGE)]
if {!$placed_only} {
    set ::clock_tree_built 1
}
read_sdc $::env(KORORA_SDC)
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
if {!$placed_only} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set view_dir [expr {$handoff ? $::env(HANDOFF_DIR) : $::env(VIEW_DIR)}]
file mkdir $view_dir

# mean clock arrival at the registers, which the top's tree is balanced to
if {!$placed_only && $corner eq "slow"} {
    set latency [open $view_dir/${name}_latency.txt w]
    puts $latency [format "%.1f" [korora_mean_arrival [korora_register_clock_pins]]]
    close $latency
}

write_timing_model -library_name ${name}_$corner $view_dir/${name}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$name.lef
}
