# Timing and electrical ECO on the routed database: extracted parasitics, repair, routing afresh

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

# Extraction drops the router's min-area patches from the wires, so the routed database is
# extracted by a session of its own, started below with KORORA_ECO_SPEF set, which writes
# only the SPEF.
if {[info exists ::env(KORORA_ECO_SPEF)]} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(KORORA_ECO_SPEF)
    exit
}

# The repaired and legalized block is routed by a session of its own, started below with
# KORORA_ECO_ROUTE set, which reads 5_eco_placed.odb. Every signal wire comes off and the block
# is routed globally and in detail afresh, as in the flow's own route stage. In the session of
# the repair, a second global_route wrote guides only for the nets that the repair had changed
# (2,638 guides, against 769,005 in the flow's route), so the nets that the ECO unrouted
# beyond those (abutting cells' and markers' nets) had none, and the router stopped in its
# third pass on their pins (DRT-1231, run record of the slice's ECO in the second closure).
if {$routing} {
    set signal {}
    foreach net [$block getNets] {
        $net clearGuides
        if {![$net isSpecial]} {
            lappend signal $net
        }
    }
    utl::info FLW 943 "Unrouted all [korora_unroute $signal] routed signal nets."
    source $::env(FASTROUTE_TCL)
    global_route -congestion_report_file $::env(REPORTS_DIR)/5_eco_congestion.rpt
    # Markers left by that route are mended over the kept wires (korora_route_block).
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

# timing before
set spef $::env(RESULTS_DIR)/5_eco_before.spef
korora_extract_apart $eco_script $spef
korora_eco_report "before the ECO"
korora_eco_summary "Before the ECO"

remove_fillers
set before [korora_snapshot]
set_dont_use $::env(DONT_USE_CELLS)

# The block is routed globally afresh before any edit, and again in the routing session.
# Incremental global routing around the repair stopped it on the first round's database
# (GRT-0703, no segment at a pin), whose stored guides also miss pins.
foreach net [$block getNets] {
    $net clearGuides
}
source $::env(FASTROUTE_TCL)
global_route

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
orfs_write_db $::env(RESULTS_DIR)/5_eco_placed.odb

# routing, in a session of its own (above)
set ::env(KORORA_ECO_ROUTE) 1
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $eco_script >@ stdout 2>@ stderr
