# Top clock trunk to the slices, and the roots of the register tree

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Trunk buffers stand on the legal site nearest their planned point that no fixed cell or
# blockage covers, and are fixed there, so that legalization moves the logic around them.
set ::korora_trunk_obstacles {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::korora_trunk_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend ::korora_trunk_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc korora_trunk_clear {x0 y0 x1 y1} {
    foreach box $::korora_trunk_obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 0
        }
    }
    return 1
}

proc korora_trunk_buffer {name master_name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set width [$master getWidth]
    set height [$master getHeight]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_y [$box yMin]
        set distance_y [expr {abs($row_y + $height / 2 - $y)}]
        if {$distance_y > [korora_dbu 3.0] || [$box xMin] > $x || [$box xMax] < $x} continue
        set site [[$row getSite] getWidth]
        set start [expr {[$box xMin] + int(round(double($x - $width / 2 - [$box xMin]) / $site)) * $site}]
        for {set step 0} {$step < 400} {incr step} {
            set left [expr {$start + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
            if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
            if {[korora_trunk_clear $left $row_y [expr {$left + $width}] [expr {$row_y + $height}]]} {
                set cost [expr {$distance_y + abs($left + $width / 2 - $x)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $left $row_y [$row getOrient]]
                }
                break
            }
        }
    }
    if {$best eq ""} {
        error "no free site for $name near [korora_um $x] [korora_um $y]"
    }
    lassign $best cost left bottom orient
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setOrient $orient
    $buffer setLocation $left $bottom
    $buffer setPlacementStatus FIRM
    lappend ::korora_trunk_obstacles [list $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]
    set net [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    return $buffer
}

proc korora_trunk_output {buffer} {
    return [[$buffer findITerm Y] getNet]
}

# sinks of clk
set slice_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        lappend slice_pins $iterm
    } elseif {[string match ICG* [$master getName]]} {
        lappend gate_pins $iterm
    } else {
        lappend register_pins $iterm
    }
    $iterm disconnect
}
if {[llength $slice_pins] != 8} {
    error "expected 8 slice clock pins on clk, found [llength $slice_pins]"
}

# trunk points
# The clk pin is at the middle of the south edge, below the middle channel, and each slice's
# pin is at the middle of its spine-facing edge. The trunk climbs the channel to the spine's
# centre and splits into equal halves, quarters and eighths, so that every pin is the same
# wire and the same buffers away.
lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
set columns {}
set pin_ys {}
foreach iterm $slice_pins {
    lassign [$iterm getAvgXY] found x y
    lappend columns $x
    lappend pin_ys $y
}
set columns [lsort -integer -unique $columns]
set pin_low [tcl::mathfunc::min {*}$pin_ys]
set pin_high [tcl::mathfunc::max {*}$pin_ys]
set spine_y [expr {($pin_low + $pin_high) / 2}]
if {[llength $columns] != 4} {
    error "expected 4 slice columns, found [llength $columns]"
}
# Pin buffers stand in the spine's outermost rows, which stay 1.8 um from the slice rows.
set pin_gap [korora_dbu 2.3]

# trunk
set ::korora_trunk_nets {}
set column_buffers {}
set entry [korora_trunk_buffer clkbuf_trunk_entry BUFx16f_ASAP7_75t_L $port_x [expr {$port_y + [korora_dbu 1.0]}]]
[$entry findITerm A] connect $clock_net
set channel [korora_trunk_buffer clkbuf_trunk_channel BUFx16f_ASAP7_75t_L $port_x [expr {($port_y + $spine_y) / 2}]]
[$channel findITerm A] connect [korora_trunk_output $entry]
lappend ::korora_trunk_nets [korora_trunk_output $entry] [korora_trunk_output $channel]
# The centre has a buffer for each half, each driving one leg of the spine.
set centers {}
foreach half {0 1} {
    set center [korora_trunk_buffer clkbuf_trunk_center_$half BUFx12f_ASAP7_75t_L [expr {$port_x + ($half ? 1 : -1) * [korora_dbu 1.5]}] $spine_y]
    [$center findITerm A] connect [korora_trunk_output $channel]
    lappend centers $center
    lappend ::korora_trunk_nets [korora_trunk_output $center]
}
foreach half {0 1} {
    set pair [lrange $columns [expr {2 * $half}] [expr {2 * $half + 1}]]
    set half_x [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
    set half_buffer [korora_trunk_buffer clkbuf_trunk_half_$half BUFx12f_ASAP7_75t_L $half_x $spine_y]
    [$half_buffer findITerm A] connect [korora_trunk_output [lindex $centers $half]]
    lappend ::korora_trunk_nets [korora_trunk_output $half_buffer]
    foreach column_x $pair {
        set column [lsearch -exact $columns $column_x]
        set column_buffer [korora_trunk_buffer clkbuf_trunk_column_$column BUFx12f_ASAP7_75t_L $column_x $spine_y]
        lappend column_buffers $column_buffer
        [$column_buffer findITerm A] connect [korora_trunk_output $half_buffer]
        lappend ::korora_trunk_nets [korora_trunk_output $column_buffer]
        foreach iterm $slice_pins {
            lassign [$iterm getAvgXY] found x y
            if {$x != $column_x} continue
            set inside [expr {$y > $spine_y ? $y - $pin_gap : $y + $pin_gap}]
            set slice [[$iterm getInst] getName]
            set pin_buffer [korora_trunk_buffer clkbuf_trunk_$slice BUFx12f_ASAP7_75t_L $x $inside]
            [$pin_buffer findITerm A] connect [korora_trunk_output $column_buffer]
            $iterm connect [korora_trunk_output $pin_buffer]
        }
    }
}
# Supplies first, since global_connect skips cells that are dont_touch (ODB-0383) and left every
# trunk buffer without VDD and VSS.
global_connect
set_dont_touch [get_cells clkbuf_trunk_*]
utl::info FLW 913 "Clock trunk of [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf_trunk_*]] buffers to [llength $slice_pins] slice clock pins."

# Every trunk net but the last hop into a slice gets twice the width and spacing on M6 and
# M7, where the trunk routes once the non-leaf clock layers are set after the tree.
create_ndr -name clock_trunk -width {M6 0.064 M7 0.064} -spacing {M6 0.064 M7 0.064}
foreach net $::korora_trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# register roots
# The free registers hang on the trunk at its four column buffers, on a root for each column,
# and are delayed to the slices' registers later. The clock gates hang on the two centre nets
# at the half buffers, one root for each half, since a gate's registers come a gate and a
# deeper tree later: with their roots at the columns too, the latest gated registers came
# 88 ps after the slices' registers at SS. The roots load the trunk's halves and columns alike.
set roots {}
foreach column_buffer $column_buffers {
    lassign [[$column_buffer findITerm Y] getAvgXY] found x y
    set column [lindex [split [$column_buffer getName] _] end]
    set root [korora_trunk_buffer clkbuf_free_$column BUFx12f_ASAP7_75t_L $x [expr {$spine_y - [korora_dbu 2.0]}]]
    [$root findITerm A] connect [korora_trunk_output $column_buffer]
    lappend roots [[korora_trunk_output $root] getName]
}
foreach half {0 1} {
    lassign [[[$block findInst clkbuf_trunk_half_$half] findITerm A] getAvgXY] found x y
    set root [korora_trunk_buffer clkbuf_gates_$half BUFx12f_ASAP7_75t_L $x [expr {$spine_y - [korora_dbu 2.0]}]]
    [$root findITerm A] connect [korora_trunk_output [lindex $centers $half]]
    lappend roots [[korora_trunk_output $root] getName]
}
proc korora_nearest {iterm xs} {
    lassign [[$iterm getInst] getLocation] x y
    set best 0
    for {set index 1} {$index < [llength $xs]} {incr index} {
        if {abs($x - [lindex $xs $index]) < abs($x - [lindex $xs $best])} {
            set best $index
        }
    }
    return $best
}
set column_xs [lmap column_buffer $column_buffers {lindex [[$column_buffer findITerm Y] getAvgXY] 1}]
set half_xs [lmap half {0 1} {lindex [[[$block findInst clkbuf_trunk_half_$half] findITerm A] getAvgXY] 1}]
foreach iterm $gate_pins {
    $iterm connect [$block findNet clknet_gates_[korora_nearest $iterm $half_xs]]
}
# Registers in the middle channel, beside the south pins, get a root of their own on the
# channel net: hung on the spine's roots, their leaves came 150 um from their driver, with
# 222 ps of slew at SS.
set channel_root [korora_trunk_buffer clkbuf_free_channel BUFx12f_ASAP7_75t_L [expr {$port_x + [korora_dbu 2.0]}] [expr {($port_y + $spine_y) / 2}]]
[$channel_root findITerm A] connect [korora_trunk_output $entry]
lappend roots [[korora_trunk_output $channel_root] getName]
set spine_low [expr {$pin_low + [korora_dbu 1.0]}]
foreach iterm $register_pins {
    lassign [[$iterm getInst] getLocation] x y
    if {$y < $spine_low} {
        $iterm connect [korora_trunk_output $channel_root]
    } else {
        $iterm connect [$block findNet clknet_free_[korora_nearest $iterm $column_xs]]
    }
}
global_connect

# tree builder
# With its nets named, the builder leaves the trunk alone, but it builds a tree only under the
# nets in the list, so every gated clock and pclk are named too.
lappend roots [[[$block findBTerm pclk] getNet] getName]
foreach iterm $gate_pins {
    lappend roots [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}
set ::env(CTS_ARGS) [list -clk_nets [join $roots] -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size 16 -sink_clustering_max_diameter 40 -buf_list $::env(CTS_BUF_LIST)]

# trunk parasitics
# The placement estimate has one clock wire, M5 at the default width, while the trunk runs on
# M6 and M7 at twice the width, with under a third of that resistance. The trunk is therefore
# timed once more from a SPEF of its nets, from their planned lengths, with the platform's M6
# and M7 resistance halved and its capacitance kept (the doubled spacing takes off about what
# the doubled width adds: 0.074 against 0.123 fF/um to a neighbour in the extraction rules).
# The difference to the estimate, at the slice pins and at each register root, is taken off
# wherever the tree step compares the two. A SPEF that is read drops every estimated net, so
# it serves this one comparison only.
set ::korora_trunk_spef_file $::env(RESULTS_DIR)/4_trunk.spef
proc korora_trunk_spef {} {
    set block [ord::get_db_block]
    set horizontal [list [expr {0.0118619 / 2}] 0.176146]
    set vertical [list [expr {0.0125311 / 2}] 0.147030]
    set spef [open $::korora_trunk_spef_file w]
    puts $spef "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"[$block getName]\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
    puts $spef "*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
    foreach net $::korora_trunk_nets {
        set driver [$net getFirstOutput]
        lassign [$driver getAvgXY] found from_x from_y
        set driver_name "[[$driver getInst] getName]:[[$driver getMTerm] getName]"
        set caps {}
        set resistors {}
        set node 0
        set total 0.0
        # Loads within 10 um of each other share one branch, as a routed net would.
        set branches {}
        foreach load [$net getITerms] {
            if {$load eq $driver} continue
            lassign [$load getAvgXY] found to_x to_y
            set joined 0
            for {set index 0} {$index < [llength $branches]} {incr index} {
                lassign [lindex $branches $index] x y
                if {abs($x - $to_x) + abs($y - $to_y) < [korora_dbu 10.0]} {
                    lset branches $index 2 [concat [lindex $branches $index 2] [list $load]]
                    set joined 1
                    break
                }
            }
            if {!$joined} {
                lappend branches [list $to_x $to_y [list $load]]
            }
        }
        foreach branch $branches {
            lassign $branch to_x to_y loads
            set dx [korora_um [expr {abs($to_x - $from_x)}]]
            set dy [korora_um [expr {abs($to_y - $from_y)}]]
            set resistance [expr {([lindex $horizontal 0] * $dx + [lindex $vertical 0] * $dy) / 4}]
            set capacitance [expr {([lindex $horizontal 1] * $dx + [lindex $vertical 1] * $dy) / 4}]
            set previous $driver_name
            for {set section 1} {$section <= 4} {incr section} {
                set name "[$net getName]:[incr node]"
                lappend resistors [list $previous $name $resistance]
                lappend caps [list $name $capacitance]
                set total [expr {$total + $capacitance}]
                set previous $name
            }
            foreach load $loads {
                lappend resistors [list $previous "[[$load getInst] getName]:[[$load getMTerm] getName]" 0.001]
            }
        }
        puts $spef "*D_NET [$net getName] $total\n*CONN\n*I $driver_name O"
        foreach load [$net getITerms] {
            if {$load ne $driver} {
                puts $spef "*I [[$load getInst] getName]:[[$load getMTerm] getName] I"
            }
        }
        puts $spef "*CAP"
        set index 0
        foreach cap $caps {
            puts $spef "[incr index] [lindex $cap 0] [lindex $cap 1]"
        }
        puts $spef "*RES"
        set index 0
        foreach resistor $resistors {
            puts $spef "[incr index] [join $resistor]"
        }
        puts $spef "*END\n"
    }
    close $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::korora_trunk_spef_file
    }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set slice_clocks [get_pins u_slice*/clk]
set estimated [korora_mean_arrival $slice_clocks]
set roots [get_pins {clkbuf_gates_*/A clkbuf_free_*/A clkbuf_trunk_center_0/A}]
set roots_estimated [lmap pin $roots {get_property $pin arrival_max_rise}]
korora_trunk_spef
set ::korora_trunk_bias [expr {$estimated - [korora_mean_arrival $slice_clocks]}]
set ::korora_root_bias [dict create]
foreach pin $roots estimate $roots_estimated {
    dict set ::korora_root_bias [get_name [get_cells -of_objects $pin]] [expr {$estimate - [get_property $pin arrival_max_rise]}]
}
utl::info FLW 919 [format "The estimate puts the slice pins %.1f ps late, and the register roots %s." \
    $::korora_trunk_bias [join [lmap {name bias} $::korora_root_bias {format "%s %.1f ps" $name $bias}] ", "]]
