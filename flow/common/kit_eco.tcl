# Kit-update ECO on a level's frozen routed database

set eco_script [file normalize [info script]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_frozen.odb 5_frozen.sdc
set ::clock_tree_built 1
source $::env(KORORA_SDC)
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/common/eco_procs.tcl
source $::env(PROJECT_ROOT)/flow/common/eco_route.tcl
set block [ord::get_db_block]

# The frozen database is extracted with the kit's rules by a session of its own (as in eco.tcl).
if {[info exists ::env(KORORA_ECO_SPEF)]} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(KORORA_ECO_SPEF)
    exit
}

# timing of the frozen design under the kit's RC
set spef $::env(RESULTS_DIR)/5_kit_before.spef
korora_extract_apart $eco_script $spef
korora_eco_report "of the frozen design with the kit's RC"
korora_eco_summary "Frozen design, kit RC"

set banned $::env(KIT_BANNED_CELLS)
set_dont_use [concat $::env(DONT_USE_CELLS) $banned]
remove_fillers
set before [korora_snapshot]

# Each XOR2 becomes NOR2 and AOI21, each XNOR2 NAND2 and OAI21, both of the old cell's
# threshold voltage, the first cell on the old site and the second beside it:
#   XOR(A, B) = AOI21(A, B, NOR2(A, B)), XNOR(A, B) = OAI21(A, B, NAND2(A, B))
proc korora_split_xor {inst} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set master [$inst getMaster]
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
    # No SLVT x1 gate is banned, so an SLVT XOR2 keeps its threshold voltage.
    if {[string match XNOR2* [$master getName]]} {
        set kinds {NAND2 OAI21}
    } else {
        set kinds {NOR2 AOI21}
    }
    lassign $kinds first_kind second_kind
    set first_master [[ord::get_db] findMaster ${first_kind}x1_ASAP7_75t_$vt]
    set second_master [[ord::get_db] findMaster ${second_kind}x1_ASAP7_75t_$vt]
    if {$first_master eq "NULL" || $second_master eq "NULL"} {
        error "no ${first_kind}x1 or ${second_kind}x1 of threshold $vt for $name"
    }
    set input_a [[$inst findITerm A] getNet]
    set input_b [[$inst findITerm B] getNet]
    set output [[$inst findITerm Y] getNet]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set inner [odb::dbNet_create $block "${name}_inner"]
    set first [odb::dbInst_create $block $first_master "${name}_[string tolower $first_kind]"]
    set second [odb::dbInst_create $block $second_master "${name}_[string tolower $second_kind]"]
    [$first findITerm A] connect $input_a
    [$first findITerm B] connect $input_b
    [$first findITerm Y] connect $inner
    [$second findITerm A1] connect $input_a
    [$second findITerm A2] connect $input_b
    [$second findITerm B] connect $inner
    [$second findITerm Y] connect $output
    foreach {cell cell_x} [list $first $x $second [expr {$x + [$first_master getWidth]}]] {
        $cell setOrient $orient
        $cell setLocation $cell_x $y
        $cell setPlacementStatus PLACED
    }
}

# The LVT twin of an SLVT gate below x1 drive has the same layout, so it swaps in place.
proc korora_swap_to_lvt {inst} {
    set name [[$inst getMaster] getName]
    set twin [[ord::get_db] findMaster [regsub {_SL$} $name _L]]
    if {$twin eq "NULL"} {
        error "no LVT twin of $name for [$inst getName]"
    }
    $inst swapMaster $twin
}

# A clock-tree cell drives a net that the tree builder marked as a clock.
proc korora_on_clock_tree {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc korora_banned {master_name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $master_name]} {
            return 1
        }
    }
    return 0
}

# banned cells, by kind
set swapped [dict create]
set clock_cells {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![korora_banned $master_name $banned]} continue
    dict incr swapped $master_name
    if {[string match X*OR2* $master_name]} {
        korora_split_xor $inst
    } else {
        if {[korora_on_clock_tree $inst]} {
            lappend clock_cells "[$inst getName] ($master_name)"
        }
        korora_swap_to_lvt $inst
    }
}
global_connect
dict for {master_name count} $swapped {
    utl::info FLW 960 "Banned $master_name: $count instances swapped."
}
utl::info FLW 961 "Clock-tree cells swapped in place: [llength $clock_cells] [join $clock_cells {, }]"

# extracted parasitics, estimates on the nets of the new cells (korora_hybrid_parasitics)
korora_hybrid_parasitics $spef [korora_nets_of [korora_changed $before]]
korora_eco_report "after the swaps, before repair"
korora_eco_summary "After the swaps"

# slew and capacitance, setup, then hold, without the banned cells
korora_repair_design repair_design -slew_margin 15 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 10 -repair_tns $::env(TNS_END_PERCENT) -max_iterations 300 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations 300 -verbose
korora_hold_patch $::env(HOLD_SLACK_MARGIN) BUFx2_ASAP7_75t_R 10
korora_eco_report "after repair, with the old wires on the unchanged nets"
korora_eco_summary "After repair"

# legal sites, then the changed nets unrouted
korora_legalize_changed $before
korora_change_report $before "Kit ECO"
set changed [korora_changed $before]
set nets [lsort -unique [korora_nets_of $changed]]
utl::info FLW 963 "Unrouted [korora_unroute $nets] of [llength $nets] nets on changed cells."

# no banned cell may remain
set left 0
foreach inst [$block getInsts] {
    incr left [korora_banned [[$inst getMaster] getName] $banned]
}
if {$left > 0} {
    orfs_write_db $::env(RESULTS_DIR)/5_kit_failed.odb
    error "the kit ECO left $left banned instances"
}
orfs_write_db $::env(RESULTS_DIR)/5_eco_placed.odb

# Routing, fill and the timing after follow in the post-route ECO's routing session
# (flow/common/eco.tcl with KORORA_ECO_ROUTE set), on 5_eco_placed.odb: every net keeps or
# gets a guide, every signal wire comes off, and the whole block is routed afresh. It writes
# 5_route.odb only with no marker left, and 5_eco_failed.odb otherwise.
set ::env(KORORA_ECO_ROUTE) 1
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(PROJECT_ROOT)/flow/common/eco.tcl >@ stdout 2>@ stderr
