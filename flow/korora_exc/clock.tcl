# Top clock balance, leaves, chains and timing repair

set_propagated_clock [all_clocks]

# tree nets
# The builder leaves some upper nets of the register trees driving a dozen leaf buffers spread
# over 90 um from one BUFx8, with up to 190 ps of slew at SS. Before the balance, the driver of
# each net with a load over 60 ps at SS moves to the middle of its loads and takes a BUFx16f.
proc korora_clock_pins {clock} {
    set pins [$clock sources]
    set seen {}
    for {set index 0} {$index < [llength $pins]} {incr index} {
        foreach vertex [[lindex $pins $index] vertices] {
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                set next [$edge to_pin]
                if {[$edge role] ni {wire combinational} || ![sta::is_clock $next] || [dict exists $seen $next]} continue
                dict set seen $next 1
                lappend pins $next
            }
            $edges finish
        }
    }
    return $pins
}
estimate_parasitics -placement
set drivers [dict create]
foreach pin [korora_clock_pins [get_clocks clk]] {
    if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] <= 60.0} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
    set inst [[$net getFirstOutput] getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [$inst getPlacementStatus] ne "FIRM"} {
        dict set drivers [$inst getName] $inst
    }
}
set wide [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
dict for {name inst} $drivers {
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set middle [expr {[llength $xs] / 2}]
    $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
    if {[[$inst getMaster] getArea] < [$wide getArea]} {
        $inst swapMaster $wide
    }
}
utl::info FLW 922 "[dict size $drivers] clock tree buffers moved to the middle of their loads."
detailed_placement

# register groups
# The builder balances no tree against another, so the free registers of each column and
# each gate's registers are delayed, by buffers ahead of their root, to the slices' registers,
# which sit their own tree's latency behind the slice clock pins. The estimate's excess on the
# trunk is taken off both sides.
set latency_file [open $::env(SLICE_VIEWS)/korora_slice_latency.txt]
set slice_latency [string trim [read $latency_file]]
close $latency_file

# The group of a register is found by walking up its clock through the tree's buffers to the
# root of its column's free registers or to its clock gate.
proc korora_clock_group {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[string match clkbuf_free_* [$inst getName]]} {
            return [$inst findITerm A]
        }
        if {[string match ICG* $name]} {
            return [$inst findITerm CLK]
        }
        if {![string match BUF* $name] && ![string match INV* $name]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# the estimate's excess on the trunk up to the root that a group hangs on
proc korora_group_bias {iterm} {
    if {[dict exists $::korora_root_bias [[$iterm getInst] getName]]} {
        return [dict get $::korora_root_bias [[$iterm getInst] getName]]
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        if {[dict exists $::korora_root_bias [$inst getName]]} {
            return [dict get $::korora_root_bias [$inst getName]]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        set net [$input getNet]
    }
    error "no register root above [[$iterm getInst] getName]"
}

set block [ord::get_db_block]
set members [dict create]
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set root [korora_clock_group $iterm]
    if {$root ne ""} {
        dict lappend members $root $pin
    }
}
set groups {}
dict for {root pins} $members {
    lappend groups [list $root $pins [korora_group_bias $root]]
}
utl::info FLW 918 "[llength $groups] register groups, [llength [join [dict values $members]]] registers."

# late gates
# A gate whose registers spread over much of the spine (u_deal's and u_mem_in's) gets a deep
# tree and comes after the slices' registers even at the half roots. Such a gate moves to a
# root of its own on the channel net, ahead of the centre buffers, about 50 ps earlier.
estimate_parasitics -placement
set slices [expr {[korora_mean_arrival [get_pins u_slice*/clk]] - $::korora_trunk_bias + $slice_latency}]
set early ""
for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] input pins bias
    if {![string match ICG* [[[$input getInst] getMaster] getName]]} continue
    set mean [expr {[korora_mean_arrival $pins] - $bias}]
    if {$mean < $slices + 20.0} continue
    if {$early eq ""} {
        set center [[$block findInst clkbuf_trunk_center_0] findITerm A]
        set early [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clkbuf_gates_early]
        set early_net [odb::dbNet_create $block clknet_gates_early]
        $early_net setSigType CLOCK
        $early setLocation {*}[[$center getInst] getLocation]
        $early setPlacementStatus PLACED
        [$early findITerm A] connect [$center getNet]
        [$early findITerm Y] connect $early_net
        set early_bias [dict get $::korora_root_bias clkbuf_trunk_center_0]
    }
    $input disconnect
    $input connect $early_net
    lset groups $index 2 $early_bias
    utl::info FLW 921 [format "%s moved to the channel net, its registers at %.0f ps against %.0f." \
        [[$input getInst] getName] $mean $slices]
}

# The buffers also load the trees above them, so the target is taken again in each round. A
# group's delay per buffer is measured from its last round, but taken as at least 17 ps: the
# first buffer ahead of a gate gave only about 10, and groups that were sized from that
# overshot by up to 45 ps. Counts round down until the last rounds.
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set steps [lrepeat [llength $groups] 30.0]
set counts [lrepeat [llength $groups] 0]
set delays 0
for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set means [lmap group $groups {expr {[korora_mean_arrival [lindex $group 1]] - [lindex $group 2]}}]
    for {set index 0} {$index < [llength $groups]} {incr index} {
        set count [lindex $counts $index]
        if {$count > 0} {
            set step [expr {([lindex $means $index] - [lindex $previous $index]) / $count}]
            lset steps $index [expr {max($step, 17.0)}]
        }
    }
    set slices [expr {[korora_mean_arrival [get_pins u_slice*/clk]] - $::korora_trunk_bias + $slice_latency}]
    set target [expr {max([tcl::mathfunc::max {*}$means], $slices)}]
    utl::info FLW 916 [format "Register groups from %.0f to %.0f ps, slice registers at %.0f ps, in round %d." \
        [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $slices $round]
    set previous $means
    set rounding [expr {$round >= 4 ? 0.5 : 0.0}]
    set counts [lmap step $steps mean $means {expr {int(floor(($target - $mean) / $step + $rounding))}}]
    if {[tcl::mathfunc::max {*}$counts] < 1 || $round == 6} break
    for {set index 0} {$index < [llength $groups]} {incr index} {
        set input [lindex $groups $index 0]
        lassign [[$input getInst] getLocation] x y
        for {set n 0} {$n < [lindex $counts $index]} {incr n} {
            set buffer [korora_buffer_before $input $delay_master "clkbuf_group_$delays" "clknet_group_$delays" $x $y]
            [[$buffer findITerm Y] getNet] setSigType CLOCK
            incr delays
        }
    }
}
utl::info FLW 917 "Register groups balanced with $delays delay buffers."
if {[tcl::mathfunc::max {*}$means] > $slices + 20.0} {
    utl::warn FLW 920 [format "The latest register group is %.0f ps after the slices' registers." [expr {[tcl::mathfunc::max {*}$means] - $slices}]]
}
detailed_placement

# leaves
# Legalization can leave a leaf buffer far from its registers. Leaves over 60 ps at SS move
# to the middle of their sinks.
source $::env(PROJECT_ROOT)/flow/common/eco_procs.tcl
estimate_parasitics -placement
korora_clock_leaf_repair 60 BUFx16f_ASAP7_75t_L
detailed_placement

# far sinks
# Some gates' registers spread along the spine beyond one cluster, and a leaf of such a gate
# still gave up to 140 ps of slew at its farthest sink after the move above (the memory input's
# pin register, 115 ps late at FF, and the hold repair could not make up for it). Such a leaf
# is split in two along its longer side, and the second half gets a buffer of its own on the
# same input net.
proc korora_split_leaf {net master_name suffix} {
    set block [ord::get_db_block]
    set driver [[$net getFirstOutput] getInst]
    set sinks {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
        lappend xs $x
        lappend ys $y
    }
    set across [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set upright [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sinks [lsort -integer -index [expr {$across >= $upright ? 1 : 2}] $sinks]
    set half [expr {[llength $sinks] / 2}]
    set name [$driver getName]_$suffix
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set split [odb::dbNet_create $block clknet_$name]
    $split setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $split
    foreach sink [lrange $sinks $half end] {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $split
    }
    foreach inst [list $driver $buffer] part [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] {
        set px [lsort -integer [lmap sink $part {lindex $sink 1}]]
        set py [lsort -integer [lmap sink $part {lindex $sink 2}]]
        set middle [expr {[llength $px] / 2}]
        $inst setLocation [lindex $px $middle] [lindex $py $middle]
        $inst setPlacementStatus PLACED
    }
}

for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -placement
    set far [dict create]
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        if {![[[$iterm getInst] getMaster] isCore] || [get_property $pin slew_max] <= 60.0} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        if {[llength [$net getITerms]] > 4} {
            dict set far [$net getName] $net
        }
    }
    dict for {name net} $far {
        korora_split_leaf $net BUFx16f_ASAP7_75t_L split_$round
    }
    utl::info FLW 923 "Split [dict size $far] clock leaves with far sinks in round $round."
    detailed_placement
    if {![dict size $far]} break
}

# chains again, by clock branch
set ::korora_keep_dangling 1
set flops [korora_scan_flops clk]
korora_scan_stitch $flops 32 3 [korora_scan_order_by_leaf $flops]
set flops [korora_scan_flops pclk]
korora_scan_stitch $flops 35 1 [korora_scan_order_by_leaf $flops]

# scan_en tree again, to the clock gates' new places
korora_scan_enable_tree scan_en BUFx4f_ASAP7_75t_L 32 30 BUFx8_ASAP7_75t_L 10 100

# The chains' new ends drive the scan outputs without the port buffer that placement gave them.
# A former end's net keeps the port's name until its cells go before global routing, so it
# gives the name up first.
foreach port [korora_ports scan_out*] {
    if {![korora_port_buffered $port]} {
        set left [[ord::get_db_block] findNet $port]
        if {$left ne "NULL" && ![llength [$left getBTerms]]} {
            $left rename "[string map {[ _ ] {}} $port]_left"
        }
        korora_buffer_output $port BUFx4_ASAP7_75t_R
    }
}

# Non-leaf clock nets, the trunk with them, route on M6 and M7 from here on.
set_routing_layers -clock M6-M7

# The port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/common/repair.tcl
