# Threshold-voltage swap on the routed database after the post-route ECO: cells on the setup
# paths that still miss go from RVT to the LVT cell of the same function and drive. The kit's
# RVT and LVT cells have the same size, pins and obstructions on every routing layer (their
# LEF differs only in the threshold implant layers), so the swap moves no cell and no wire:
# the extracted parasitics stay valid, and the detailed route stays as it was, with no
# router run. Reads 5_eco_result.odb, the ECO's result, and writes 5_route.odb.

set vt_script [file normalize [info script]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_result.odb 5_route.sdc

# Extraction drops the router's min-area patches from the wires it reads, so the database is
# extracted by a session of its own (this script with KORORA_VT_SPEF set), which writes only
# the SPEF.
if {[info exists ::env(KORORA_VT_SPEF)]} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(KORORA_VT_SPEF)
    exit
}

set ::clock_tree_built 1
source $::env(KORORA_SDC)
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/common/eco_procs.tcl
source $::env(PROJECT_ROOT)/flow/common/eco_route.tcl
source $::env(PROJECT_ROOT)/flow/common/vt_procs.tcl
set block [ord::get_db_block]

# setup margin at the slow corner, and the hold slack that no swap may take the fast corner under
set setup_margin [expr {[info exists ::env(KORORA_VT_SETUP_MARGIN)] ? $::env(KORORA_VT_SETUP_MARGIN) : 5.0}]
set hold_floor [expr {[info exists ::env(KORORA_VT_HOLD_FLOOR)] ? $::env(KORORA_VT_HOLD_FLOOR) : 2.0}]

# The LVT master of an RVT master, or "" where there is none or the flow does not use it
proc korora_vt_lvt {master_name} {
    return [korora_vt_target $master_name _ASAP7_75t_R _ASAP7_75t_L $::env(DONT_USE_CELLS)]
}

# Worst setup path end at the slow corner, as endpoint name, slack in ps and the names of the
# data path's cells that can be swapped. Cells that drive a clock net are left alone, so that
# the trees keep their delays. The timer's path objects die with the first edit, so only names
# leave this procedure.
proc korora_vt_worst {} {
    set path_end [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path_end eq ""} {
        return {}
    }
    set path [$path_end path]
    set slack [expr {[$path_end slack] * 1e12}]
    set cells {}
    foreach pin [$path pins] {
        if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set inst [$iterm getInst]
        if {[korora_vt_lvt [[$inst getMaster] getName]] ne "" && [$inst getName] ni $cells} {
            lappend cells [$inst getName]
        }
    }
    return [list [get_full_name [$path pin]] $slack $cells]
}

# Worst setup slack in ps at the slow corner to one endpoint
proc korora_vt_endpoint_slack {endpoint} {
    set path_end [lindex [find_timing_paths -path_delay max -scenes slow -to [get_pins $endpoint] -group_path_count 1 -endpoint_path_count 1] 0]
    return [expr {$path_end eq "" ? 1e6 : [$path_end slack] * 1e12}]
}

proc korora_vt_slack {delay scene} {
    set path_end [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
    return [expr {$path_end eq "" ? 1e6 : [$path_end slack] * 1e12}]
}

proc korora_vt_swap {name master_name} {
    set inst [[ord::get_db_block] findInst $name]
    # the first library that holds the cell; each corner has one
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master_name] 0]
    if {[[$inst getMaster] getName] ne $master_name} {
        error "$name did not become $master_name"
    }
}

# timing before, on the extracted wires
set spef $::env(RESULTS_DIR)/5_vt_before.spef
set ::env(KORORA_VT_SPEF) $spef
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $vt_script \
    >& $::env(LOG_DIR)/5_vt_extract.log
unset ::env(KORORA_VT_SPEF)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
korora_eco_report "before the swap"
korora_eco_summary "Before the swap"
set before [korora_snapshot]
set hold_start [korora_vt_slack min fast]
set hold_limit [expr {min($hold_start, $hold_floor)}]

# One path at a time, the worst first: each swappable cell on it is tried in turn, and the one
# that gains the path the most is kept, where the fast corner's worst hold stays at or above the
# limit. This repeats until every path meets the margin, or the worst one has nothing left to
# gain from a swap.
set swapped {}
set refused [dict create]
while 1 {
    set worst [korora_vt_worst]
    if {![llength $worst]} break
    lassign $worst endpoint slack cells
    if {$slack >= $setup_margin} break
    set best ""
    set best_slack $slack
    foreach name $cells {
        if {[dict exists $refused $name]} continue
        set old [[[$block findInst $name] getMaster] getName]
        korora_vt_swap $name [korora_vt_lvt $old]
        set gained [korora_vt_endpoint_slack $endpoint]
        korora_vt_swap $name $old
        if {$gained > $best_slack + 0.05} {
            set best $name
            set best_slack $gained
        }
    }
    if {$best eq ""} {
        utl::warn FLW 983 [format "No swap gains the path to %s at %.1f ps." $endpoint $slack]
        break
    }
    set old [[[$block findInst $best] getMaster] getName]
    set new [korora_vt_lvt $old]
    korora_vt_swap $best $new
    set hold [korora_vt_slack min fast]
    if {$hold < $hold_limit} {
        korora_vt_swap $best $old
        dict set refused $best 1
        utl::info FLW 981 [format "Kept %s as %s: its swap took hold to %.1f ps." $best $old $hold]
        continue
    }
    lappend swapped $best
    utl::info FLW 982 [format "Swapped %s to %s on the path to %s (%.1f ps to %.1f ps): worst setup %.1f ps, hold %.1f ps." \
        $best $new $endpoint $slack $best_slack [korora_vt_slack max slow] $hold]
}
utl::info FLW 984 "[llength $swapped] cells swapped from RVT to LVT, [dict size $refused] kept for hold."
korora_change_report $before "The swap"
if {[llength [korora_changed $before]] != [llength [lsort -unique $swapped]]} {
    error "the swap changed other instances than the swapped ones"
}

korora_eco_report "after the swap"
korora_eco_summary "After the swap"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
