# Timing and electrical ECO on the routed database: extracted parasitics, repair, incremental routing

set eco_script [file normalize [info script]]
set routing [info exists ::env(KORORA_ECO_ROUTE)]
source $::env(SCRIPTS_DIR)/load.tcl
load_design [expr {$routing ? "5_eco_placed.odb" : "5_route.odb"}] 5_route.sdc
set ::clock_tree_built 1
source $::env(KORORA_SDC)
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/common/eco_procs.tcl
source $::env(PROJECT_ROOT)/flow/common/eco_route.tcl
set block [ord::get_db_block]

# Guides of every net, by name: layer, via layer, box and flags
proc korora_store_guides {} {
    set stored [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        if {[llength $guides]} {
            dict set stored [$net getName] $guides
        }
    }
    utl::info FLW 975 "Stored the guides of [dict size $stored] nets."
    return $stored
}

# Stored guides back on every net that keeps its wires, since the wires follow them; the nets
# without wires keep the new global route's guides. An unrouted net without a guide is counted,
# since the router stops on it.
proc korora_restore_guides {stored} {
    set count 0
    set missing 0
    set unguided 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        set name [$net getName]
        if {[$net getWire] eq "NULL"} {
            if {![llength [$net getGuides]]} {
                incr unguided
            }
            continue
        }
        if {![dict exists $stored $name]} {
            incr missing
            continue
        }
        $net clearGuides
        foreach entry [dict get $stored $name] {
            lassign $entry layer via_layer x0 y0 x1 y1 congested jumper connected
            set box [odb::new_Rect $x0 $y0 $x1 $y1]
            set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
            odb::delete_Rect $box
            $guide setIsJumper $jumper
            $guide setIsConnectedToTerm $connected
        }
        incr count
    }
    utl::info FLW 976 "Restored the stored guides of $count routed nets; $missing routed nets had none stored."
    if {$missing || $unguided} {
        error "$missing routed nets without stored guides and $unguided unrouted nets without a new guide"
    }
}

# Extraction drops the router's min-area patches from the wires, so the routed database is
# extracted by a session of its own, started below with KORORA_ECO_SPEF set, which writes
# only the SPEF.
if {[info exists ::env(KORORA_ECO_SPEF)]} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(KORORA_ECO_SPEF)
    exit
}

# The repaired, legalized and partly unrouted block is routed by a session of its own, started
# at the end with KORORA_ECO_ROUTE set, on 5_eco_placed.odb. A session's first global_route
# gives every net a guide; a second one in the session that had routed globally before the
# edits left guides only on a few new nets (2,638 guides, against 769,005 in the route stage),
# and the router then stopped on the pins of unrouted nets without one (DRT-1231). The nets
# that keep their wires get back the guides of the route stage, which their wires follow
# (korora_restore_guides). Routing every net afresh on a new global route routed clean but
# lengthened unchanged nets in places (53 um to 187 um on one two-pin net) and lost the
# repair's slack; routing over the kept wires stopped in the third pass on a pin of a cell that
# no edit touched (DRT-1231), with every net guided as well (run record of the slice's ECO in
# the second closure). So every signal wire comes off and the whole block is routed afresh:
# unchanged nets along the route stage's guides, changed nets along the new global route.
if {$routing} {
    set stored [korora_store_guides]
    foreach net [$block getNets] {
        $net clearGuides
    }
    source $::env(FASTROUTE_TCL)
    global_route -congestion_report_file $::env(REPORTS_DIR)/5_eco_congestion.rpt
    korora_restore_guides $stored
    unset stored
    # every signal wire off, clock nets included; each keeps its guide
    set signal {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            lappend signal $net
        }
    }
    utl::info FLW 942 "Unrouted all [korora_unroute $signal] routed signal nets; they keep their guides."

    # The whole block is routed at once. Routing only the changed nets with every other wire
    # held left new shorts next to the repair's cells in each round.
    set markers [korora_route_block $::env(REPORTS_DIR)/5_eco_drc.rpt 3]

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose

    # A failed round leaves the routed database as it was, and its own result beside it.
    if {$markers > 0 || ![design_is_routed]} {
        orfs_write_db $::env(RESULTS_DIR)/5_eco_failed.odb
        error "the ECO's routing left $markers markers (report 5_eco_drc.rpt), so 5_route.odb is kept as it was"
    }
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb

    # timing after, extracted once the database is written
    korora_read_parasitics $::env(RESULTS_DIR)/5_eco_after.spef
    korora_eco_report "after the ECO"
    korora_eco_summary "After the ECO"
    exit
}

# buffer chains that drive nothing, left where the scan outputs moved to new chain ends
korora_remove_dangling_all

# The repair is skipped with KORORA_ECO_REPAIR=0, which leaves only the clean-up above and
# fill in the sites that it freed. Without fill the rows' n-wells break.
if {[info exists ::env(KORORA_ECO_REPAIR)] && !$::env(KORORA_ECO_REPAIR)} {
    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    exit
}

# wire stubs of earlier removals
set stubs [lmap net [korora_stub_nets] {$net getName}]

# timing before
set spef $::env(RESULTS_DIR)/5_eco_before.spef
korora_extract_apart $eco_script $spef
korora_eco_report "before the ECO"
korora_eco_summary "Before the ECO"

remove_fillers
set before [korora_snapshot]
set_dont_use $::env(DONT_USE_CELLS)

# scan outputs and clock leaves
foreach port [korora_ports scan_out*] {
    if {![korora_port_buffered $port]} {
        korora_buffer_output $port BUFx4_ASAP7_75t_R
    }
}
# Sign-off limits clock slew to 60 ps at TT. Leaves over that at the slow corner are moved to
# their sinks and sized up.
korora_clock_leaf_repair 60 BUFx16f_ASAP7_75t_L

# SRAM clocks held back where their input paths need it (korora_sram_clock_skew)
korora_sram_clock_skew fakeram* clk 10 BUFx2_ASAP7_75t_L {16 20} 12

# extracted parasitics, estimates on what the ECO changes (korora_hybrid_parasitics)
korora_hybrid_parasitics $spef [korora_nets_of [korora_changed $before]]
korora_eco_summary "Before repair"

# slew and capacitance, with the case-held ports freed (korora_repair_design)
korora_repair_design repair_design -slew_margin 15 -cap_margin 10 -verbose

# setup, then hold
repair_timing -setup -setup_margin 10 -repair_tns $::env(TNS_END_PERCENT) -max_iterations 300 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations 300 -verbose
# What hold repair leaves gets buffers of its own, 10 ps each at the fast corner.
korora_hold_patch $::env(HOLD_SLACK_MARGIN) BUFx2_ASAP7_75t_R 10
korora_eco_report "after repair, with the old wires on the unchanged nets"
korora_eco_summary "After repair"

# Only new, resized and moved cells move.
korora_legalize_changed $before

# unroute changed nets and stubs
set changed [korora_changed $before]
set nets [korora_nets_of $changed]
# The router chooses a cell's access points together with the cells that abut it, so the wires
# of a changed cell's neighbours may no longer reach their pins where the router now expects,
# and the neighbours' nets are routed again too.
set neighbours [korora_abutting $changed]
lappend nets {*}[korora_nets_of $neighbours]
utl::info FLW 974 "[llength $neighbours] cells abut the [llength $changed] changed cells."
foreach name $stubs {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend nets $net
    }
}
# Nets that the detailed route's own markers name are routed again with them, since the
# router leaves a few shorts against SRAM pins and supply straps that no repair touches.
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set marked 0
foreach line [split [read $report] "\n"] {
    if {![string match "*srcs:*" $line]} continue
    foreach source [regexp -all -inline {\S+} $line] {
        if {![string match net:* $source]} continue
        set net [$block findNet [string range $source 4 end]]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets $net
            incr marked
        }
    }
}
close $report
utl::info FLW 944 "$marked nets named by the detailed route's markers."
set nets [lsort -unique $nets]
set count [korora_unroute $nets]
utl::info FLW 943 "Unrouted $count nets around [llength $changed] changed cells and [llength $stubs] stubs."
orfs_write_db $::env(RESULTS_DIR)/5_eco_placed.odb

# routing, in a session of its own (above)
set ::env(KORORA_ECO_ROUTE) 1
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $eco_script >@ stdout 2>@ stderr
