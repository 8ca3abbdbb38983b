# Parasitics, legalization and incremental routing shared by the ECO stages

# Extracted parasitics on every net, then placement estimates on the given nets and on every
# net that the repair changes later. The resizer then buffers with wire estimates, where it
# could only resize with the SPEF alone (RSZ-0075). The estimate of the whole block comes
# first, since it sets the estimator up (a single net's estimate before it crashed), and the
# SPEF then replaces it. Global-route estimates are no use here: the guides of a database
# that an earlier ECO changed miss pins, and repair_timing stopped on them (RSZ-0074).
proc korora_hybrid_parasitics {spef nets} {
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    foreach net $nets {
        est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
}

# Legalize new, resized and moved cells only. The others are locked around the detailed
# placement and released after it.
proc korora_legalize_changed {before} {
    set changed [dict create]
    foreach inst [korora_changed $before] {
        dict set changed [$inst getName] 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Access points that an earlier routing stored in the database. The router loads them for
# the pins of special nets and, when it writes its own back, sets freed ones on those pins
# (a segmentation fault in dbITerm::setAccessPoint). Without them it computes every pin's
# access afresh, before it routes.
proc korora_clear_access_points {} {
    set indices [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set index [$inst getPinAccessIdx]
        if {$index >= 0} {
            dict set indices [$inst getMaster] $index 1
        }
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
    }
    dict for {master used} $indices {
        foreach index [dict keys $used] {
            $master clearPinAccess $index
        }
    }
}

# The router's pin access, from its log: a pin without an access point stops the stage.
proc korora_check_pin_access {output} {
    if {![regexp {#stdCellPinNoAp\s*=\s*(\d+)} $output -> cells] || ![regexp {#macroNoAp\s*=\s*(\d+)} $output -> macros]} {
        error "the router reported no pin access"
    }
    if {$cells > 0 || $macros > 0} {
        error "$cells cell pins and $macros macro pins have no access point"
    }
    utl::info FLW 950 "Every pin has an access point."
}

# Every routed signal net outside the given set becomes special for a while, with copies of
# its wires as special wires. The router then treats those wires as fixed shapes and routes
# only the set, which keeps it from rerouting the whole block (28 GB and an hour on the slice)
# and from moving wires that the ECO never touched. The router destroys the wires of every
# net when it writes its result, so each held net's own wire is detached meanwhile. Their
# global-route guides are set aside too, since the router checks the guides of special nets
# against their pins and stops on stale ones (DRT-0218).
proc korora_hold_wires {route_nets {deferred {}}} {
    set ::korora_patches_skipped 0
    set ::korora_held_guides {}
    set ::korora_held_wires {}
    set skip [dict create]
    foreach net $route_nets {
        dict set skip [$net getName] 1
    }
    set held {}

    # Nets left for a later batch have no wires yet: they are made special as they are, so
    # that the router leaves them alone.
    foreach net $deferred {
        if {[$net isSpecial] || [dict exists $skip [$net getName]] || [$net getWire] ne "NULL"} continue
        foreach guide [$net getGuides] {
            lappend ::korora_held_guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        $net clearGuides
        $net setSpecial
        lappend held $net
    }

    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [dict exists $skip [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set point [$path_shape cget -point]
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
                } else {
                    korora_special_box $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                }
            }
        }
        foreach patch [korora_wire_patches $wire] {
            korora_special_box $swire {*}$patch
        }
        foreach guide [$net getGuides] {
            lappend ::korora_held_guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        $net clearGuides
        $wire detach
        lappend ::korora_held_wires $wire $net
        $net setSpecial
        lappend held $net
    }
    if {$::korora_patches_skipped} {
        utl::warn FLW 958 "$::korora_patches_skipped patches on junctions were left out of the held wires."
    }
    return $held
}

# The router's min-area patches of a wire, which the path iterator leaves out. The router
# writes each as a path of its own: the layer, one point, then the rectangle around it.
proc korora_wire_patches {wire} {
    if {![info exists ::korora_layers_by_id]} {
        foreach layer [[ord::get_db_tech] getLayers] {
            dict set ::korora_layers_by_id [$layer getId] $layer
        }
    }
    set patches {}
    set layer ""
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        switch [expr {[$wire getOpcode $index] & 31}] {
            0 {
                set layer [dict get $::korora_layers_by_id [$wire getData $index]]
            }
            1 - 2 {
                set layer ""
            }
            4 {
                set x [$wire getData $index]
            }
            5 {
                set y [$wire getData $index]
            }
            14 {
                if {$layer eq ""} {
                    incr ::korora_patches_skipped
                    continue
                }
                lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x0 y0 x1 y1
                lappend patches [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
            }
        }
    }
    return $patches
}

# A special wire's box gives its width along its shorter side, which the router halves, so a
# box with an odd width grows by one unit there. Directions are 1 horizontal, 2 vertical. The
# router extends the ends of a special wire of shape type NONE by half its width, past the
# copied wire, so the boxes are core wires, whose ends it keeps.
proc korora_special_box {swire layer x0 y0 x1 y1} {
    if {$x1 - $x0 >= $y1 - $y0} {
        if {($y1 - $y0) % 2} {
            incr y1
        }
        set direction 1
    } else {
        if {($x1 - $x0) % 2} {
            incr x1
        }
        set direction 2
    }
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 COREWIRE $direction
}

proc korora_release_wires {held} {
    foreach net $held {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
    }
    foreach entry $::korora_held_guides {
        lassign $entry net layer via_layer box congested jumper connected
        set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $connected
    }
    set ::korora_held_guides {}
    foreach {wire net} $::korora_held_wires {
        $wire attach $net
    }
    set ::korora_held_wires {}
}

# Nets named by the router's markers, from its report
proc korora_marker_nets {report} {
    set nets [dict create]
    set markers 0
    if {![file exists $report]} {
        return [list 0 {}]
    }
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            dict set nets $name 1
        }
    }
    close $handle
    return [list $markers [dict keys $nets]]
}

# Markers from the router's report, each as its nets, layer and box in database units
proc korora_marker_boxes {report} {
    set boxes {}
    if {![file exists $report]} {
        return $boxes
    }
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set handle [open $report]
    set names {}
    while {[gets $handle line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            set names {}
        }
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            lappend names $name
        }
        if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
            lappend boxes [list $names $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]]
        }
    }
    close $handle
    return $boxes
}

# Cells that the ECO may move with a pin on a marker's net, within a row of the marker. A
# marker that survives a round comes from where a cell's pins are reached, so moving the
# cell is what mends it.
proc korora_marker_cells {boxes movable} {
    set block [ord::get_db_block]
    set reach [[[lindex [$block getRows] 0] getSite] getHeight]
    set cells [dict create]
    foreach box $boxes {
        lassign $box names layer x0 y0 x1 y1
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![dict exists $movable [$inst getName]]} continue
                set bbox [$inst getBBox]
                if {[$bbox xMin] < $x1 + $reach && [$bbox xMax] > $x0 - $reach
                    && [$bbox yMin] < $y1 + $reach && [$bbox yMax] > $y0 - $reach} {
                    dict set cells [$inst getName] $inst
                }
            }
        }
    }
    return [dict values $cells]
}

# Move cells off their sites and legalize them again with the given padding in sites, the
# rest locked. Each cell is first shifted by its own width and the padding, so that a site
# which is already legal is left too. Returns the cells that moved.
proc korora_move_cells {insts sites} {
    if {![llength $insts]} {
        return {}
    }
    set block [ord::get_db_block]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set core [$block getCoreArea]
    set moving [dict create]
    set start {}
    foreach inst $insts {
        dict set moving [$inst getName] 1
        lassign [$inst getLocation] x y
        lappend start $inst $x $y
        set shift [expr {[[$inst getMaster] getWidth] + $sites * $site_width}]
        # toward the core's centre
        if {2 * $x > [$core xMin] + [$core xMax]} {
            set shift [expr {-$shift}]
        }
        $inst setLocation [expr {$x + $shift}] $y
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    foreach inst $insts {
        dpl::set_padding_inst $inst $sites $sites
    }
    detailed_placement
    foreach inst $insts {
        dpl::set_padding_inst $inst 0 0
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    set moved {}
    foreach {inst x y} $start {
        if {[list {*}[$inst getLocation]] ne [list $x $y]} {
            lappend moved $inst
        }
    }
    utl::info FLW 964 "Moved [llength $moved] of [llength $insts] cells with $sites sites of padding."
    return $moved
}

# Origin of an access point on the die, from its place in the master
proc korora_access_origin {inst access} {
    lassign [$access getPoint] x y
    set master [$inst getMaster]
    switch [$inst getOrient] {
        MX {
            set y [expr {[$master getHeight] - $y}]
        }
        MY {
            set x [expr {[$master getWidth] - $x}]
        }
        R180 {
            set x [expr {[$master getWidth] - $x}]
            set y [expr {[$master getHeight] - $y}]
        }
    }
    lassign [$inst getLocation] origin_x origin_y
    return [list [expr {$origin_x + $x}] [expr {$origin_y + $y}]]
}

# Pin access of the given cells, from the access points that the last routing round stored:
# a pin has poor access when it has no access point, when its access point allows no via
# up, or when the M2 landing of that via comes within the end-to-end spacing of another
# net's landing on the same track (a held wire's M1 via, or the access point of a pin on a
# net of the round). The router's pin access does not see held wires, and it compares
# access points only between abutting cells, so a new cell one site from its neighbour
# could short to it on M2 in every round. A pin_access of its own in the stage session cost
# the next routing 17 GB more and a pin without access (DRT-1231), so the check reads the
# router's result instead. Returns the cells with poor access.
proc korora_access_check {insts route_nets} {
    set block [ord::get_db_block]
    set m2 [[ord::get_db_tech] findLayer M2]
    # the kit's VIA12 landing on M2 (28 by 18 nm) and the M2 end-to-end spacing (31 nm)
    set units [$block getDbUnitsPerMicron]
    set length [expr {round(0.014 * $units)}]
    set half [expr {round(0.009 * $units)}]
    set reach [expr {$length + round(0.031 * $units)}]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set bucket_width [expr {2 * $units}]
    set rerouted [dict create]
    foreach net $route_nets {
        dict set rerouted [$net getName] 1
    }

    # access points of the cells, and the buckets that hold them
    set points {}
    set buckets [dict create]
    set stored 0
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set access [lindex [$iterm getPrefAccessPoints] 0]
            if {$access eq ""} {
                lappend points $inst [$net getName] none 0 0
                continue
            }
            incr stored
            lassign [korora_access_origin $inst $access] x y
            lappend points $inst [$net getName] [expr {[$access hasAccess UP] ? "up" : "planar"}] $x $y
            dict set buckets [expr {$x / $bucket_width}],[expr {$y / $row_height}] 1
        }
    }

    if {!$stored} {
        utl::warn FLW 967 "No access points are stored for the [llength $insts] cells, so their pin access is not checked."
        return {}
    }

    # landings in those buckets: held wires' M1 vias, and access points on rerouted nets
    set shapes [dict create]
    set add_shape {{name x0 y0 x1 y1} {
        upvar shapes shapes buckets buckets bucket_width bucket_width row_height row_height reach reach
        for {set column [expr {($x0 - $reach) / $bucket_width}]} {$column <= ($x1 + $reach) / $bucket_width} {incr column} {
            for {set row [expr {$y0 / $row_height}]} {$row <= $y1 / $row_height} {incr row} {
                if {[dict exists $buckets $column,$row]} {
                    dict lappend shapes $column,$row [list $name $x0 $y0 $x1 $y1]
                }
            }
        }
    }}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {![$shape isVia]} continue
                set via [$shape getTechVia]
                if {$via eq "NULL" || [$via getTopLayer] ne $m2} continue
                apply $add_shape [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
    }
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        set row [expr {$y / $row_height}]
        if {![dict exists $buckets [expr {$x / $bucket_width}],$row] && ![dict exists $buckets [expr {$x / $bucket_width + 1}],$row]
            && ![dict exists $buckets [expr {$x / $bucket_width - 1}],$row]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![dict exists $rerouted [$net getName]]} continue
            set access [lindex [$iterm getPrefAccessPoints] 0]
            if {$access eq ""} continue
            lassign [korora_access_origin $inst $access] access_x access_y
            apply $add_shape [$net getName] [expr {$access_x - $length}] [expr {$access_y - $half}] \
                [expr {$access_x + $length}] [expr {$access_y + $half}]
        }
    }

    set poor [dict create]
    set counts [dict create none 0 planar 0 blocked 0]
    foreach {inst name kind x y} $points {
        if {$kind ne "up"} {
            dict incr counts $kind
            dict set poor [$inst getName] $inst
            continue
        }
        set key [expr {$x / $bucket_width}],[expr {$y / $row_height}]
        foreach shape [expr {[dict exists $shapes $key] ? [dict get $shapes $key] : {}}] {
            lassign $shape other x0 y0 x1 y1
            if {$other eq $name} continue
            if {$x0 < $x + $reach && $x1 > $x - $reach && $y0 < $y + $half && $y1 > $y - $half} {
                dict incr counts blocked
                dict set poor [$inst getName] $inst
                break
            }
        }
    }
    utl::info FLW 965 [format "Pin access of %d cells: %d pins without an access point, %d without a via up, %d whose landing meets another net on M2." \
        [llength $insts] [dict get $counts none] [dict get $counts planar] [dict get $counts blocked]]
    return [dict values $poor]
}

# Route the given nets (their wires already removed) with every other routed net held. Each
# round that leaves markers takes the wires off every net they name and routes those again,
# the rest held, so a marker between an old wire and a new one is mended on both sides.
# Returns the number of markers left after the last round.
proc korora_route_nets {nets report rounds {movable {}} {deferred {}}} {
    set block [ord::get_db_block]
    # Markers against held wires outlast the router's later passes, which only skip or retry
    # (five markers from the 6th to past the 19th pass on the slice), so a round stops early
    # and the next one frees those wires.
    set passes [expr {min($::env(DETAILED_ROUTE_END_ITERATION), 12)}]
    set markers 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set held [korora_hold_wires $nets $deferred]
        korora_clear_access_points
        utl::info FLW 951 "Routing round $round: [llength $nets] nets, [llength $held] nets held."
        file delete -force $report
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $report -droute_end_iter $passes -verbose 1} message]
        set output [utl::teeStringEnd]
        korora_release_wires $held
        korora_check_pin_access $output

        # A pin without access (DRT-1231) stops the router: its net and its neighbours on the
        # same instance are routed again in the next round.
        set again {}
        if {$failed} {
            set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
            if {![string match *DRT-1231* $message] || ![llength $pins]} {
                error $message
            }
            foreach {match pin} $pins {
                set inst [$block findInst [file dirname $pin]]
                if {$inst eq "NULL"} continue
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial]} {
                        lappend again [$net getName]
                    }
                }
            }
            set markers [llength $pins]
            utl::warn FLW 952 "Routing round $round stopped on $markers pins without access."
        } else {
            lassign [korora_marker_nets $report] markers again
            utl::info FLW 953 "Routing round $round left $markers markers on [llength $again] nets."
            if {[file exists $report]} {
                file copy -force $report "[file rootname $report]_$round.rpt"
            }
        }
        if {$markers == 0} {
            return 0
        }

        # Changed cells at the markers or with poor pin access move to other sites, with a
        # site of padding, and their nets are routed again with the markers' nets. Both nets
        # of a marker met again at the same place in a second round when only the wires were
        # taken off.
        set forced {}
        if {$round < $rounds && [dict size $movable]} {
            set cells [dict create]
            foreach inst [korora_marker_cells [korora_marker_boxes $report] $movable] {
                dict set cells [$inst getName] $inst
            }
            if {$failed} {
                foreach {match pin} $pins {
                    set inst [$block findInst [file dirname $pin]]
                    if {$inst ne "NULL" && [dict exists $movable [$inst getName]]} {
                        dict set cells [$inst getName] $inst
                    }
                }
            } else {
                set candidates [lmap name [dict keys $movable] {$block findInst $name}]
                foreach inst [korora_access_check [lsearch -all -inline -not $candidates NULL] $nets] {
                    dict set cells [$inst getName] $inst
                }
            }
            set moved [korora_move_cells [dict values $cells] 1]
            if {[llength $moved]} {
                set forced [lmap net [korora_nets_of $moved] {$net getName}]
                lappend again {*}$forced
                global_route -congestion_report_file "[file rootname $report]_congestion_$round.rpt"
            }
        }
        set nets {}
        foreach name [lsort -unique $again] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {$name in $forced} {
                lappend nets $net
                continue
            }
            # wide nets stay, as rerouting the scan enable cost the slice 30 GB
            if {[llength [$net getITerms]] > 100} {
                utl::warn FLW 954 "Net $name on a marker has [llength [$net getITerms]] pins and keeps its wires."
                continue
            }
            lappend nets $net
        }
        if {![llength $nets]} {
            utl::warn FLW 955 "No net on the markers can be routed again."
            return $markers
        }

        korora_unroute $nets
    }
    return $markers
}

# Route many nets in batches, each a band of the die across its width, with every other
# net held and the later batches' nets left unrouted. The router's memory follows the nets
# that it routes at once: 8,779 nets of the kit ECO took it to 17.4 GB at 70% of its first
# pass, where 524 nets took 9.9 GB. Returns the markers of the first batch that leaves any.
proc korora_route_batches {nets report rounds movable size} {
    set centres {}
    foreach net $nets {
        set x 0
        set count 0
        foreach iterm [$net getITerms] {
            incr x [lindex [[$iterm getInst] getLocation] 0]
            incr count
        }
        lappend centres [list $net [expr {$count ? $x / $count : 0}]]
    }
    set order [lmap entry [lsort -integer -index 1 $centres] {lindex $entry 0}]
    set count [expr {max(1, int(ceil([llength $order] / double($size))))}]
    set size [expr {int(ceil([llength $order] / double($count)))}]
    for {set batch 0} {$batch < $count} {incr batch} {
        set first [expr {$batch * $size}]
        set group [lrange $order $first [expr {$first + $size - 1}]]
        set later [lrange $order [expr {$first + $size}] end]
        utl::info FLW 966 "Routing batch [expr {$batch + 1}] of $count: [llength $group] nets, [llength $later] left for later batches."
        set markers [korora_route_nets $group "[file rootname $report]_batch[expr {$batch + 1}].rpt" $rounds $movable $later]
        if {$markers > 0} {
            return $markers
        }
    }
    return 0
}

# One line of figures for the run record: worst setup at the slow corner, worst hold at the
# fast one, failing endpoints and electrical misses
proc korora_eco_summary {title} {
    # Paths found before the first full timing update are incomplete (a first reading of
    # -1501.9 ps against -147.6 ps), so the worst slacks are reported first.
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    set failed [catch {
        set slacks {}
        foreach {scene delay} {slow max fast min} {
            set path_end [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0]
            lappend slacks [expr {$path_end eq "" ? "none" : [format %.1f [expr {[[$path_end path] slack] * 1e12}]]}]
        }
        lassign $slacks setup hold
        utl::info FLW 956 [format "%s: setup %s ps (slow), hold %s ps (fast), %d setup and %d hold endpoints failing, %d slew and %d capacitance misses." \
            $title $setup $hold [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
            [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    } message]
    # the figures are for the record only, so a failure here does not stop the stage
    if {$failed} {
        utl::warn FLW 959 "No summary ($title): $message"
    }
}

# Counts of instances added, removed, resized and moved since a snapshot
proc korora_change_report {before title} {
    set block [ord::get_db_block]
    set counts [dict create added 0 removed 0 resized 0 moved 0]
    set now [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set now $name 1
        if {![dict exists $before $name]} {
            dict incr counts added
            continue
        }
        lassign [dict get $before $name] master x y
        if {[[$inst getMaster] getName] ne $master} {
            dict incr counts resized
        }
        if {[list {*}[$inst getLocation]] ne [list $x $y]} {
            dict incr counts moved
        }
    }
    dict for {name state} $before {
        if {![dict exists $now $name]} {
            dict incr counts removed
        }
    }
    utl::info FLW 957 [format "%s: %d instances added, %d removed, %d resized, %d moved." $title \
        [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved]]
    return $counts
}

# Worst slack in ps of the paths that the given find_timing_paths arguments select, or 1e6.
# The slack is the path end's: a path's own slack read minus its arrival on paths from an SRAM's
# clock pin.
proc korora_path_slack {delay scene args} {
    set worst 1e6
    foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 {*}$args] {
        set worst [expr {min($worst, [$path_end slack] * 1e12)}]
    }
    return $worst
}

# Setup slack into the given SRAMs at the slow corner, setup slack of their read paths, and hold
# slack into them at the fast corner
proc korora_sram_slacks {srams clock_pin} {
    set inputs {}
    set clocks {}
    foreach inst $srams {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {[[$iterm getMTerm] getName] eq $clock_pin} {
                lappend clocks $pin
            } else {
                lappend inputs $pin
            }
        }
    }
    return [list [korora_path_slack max slow -to $inputs] [korora_path_slack max slow -from $clocks] \
        [korora_path_slack min fast -to $inputs]]
}

# The tree step sets each SRAM feed 20 ps ahead of the registers on placement estimates. On the
# extracted slice the lane SRAMs came out 30 to 80 ps ahead instead, so their address paths
# missed setup while their read paths had 80 ps to spare. Each feed buffer whose SRAMs miss the
# margin at their inputs gets delay buffers in front of it, as many as bring the inputs to the
# margin and as the read paths' setup and the inputs' hold allow. The delay of one buffer is
# given at the slow corner, low and high, and at the fast corner (ps). Returns the buffers.
proc korora_sram_clock_skew {pattern clock_pin margin master_name slow_delays fast_delay} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    lassign $slow_delays low high
    set feeds [dict create]
    foreach inst [$block getInsts] {
        if {![string match $pattern [[$inst getMaster] getName]]} continue
        set clock [$inst findITerm $clock_pin]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        dict lappend feeds [[[[$clock getNet] getFirstOutput] getInst] getName] $inst
    }

    # slacks first, since the timer's paths die with the first edit
    set plan {}
    dict for {name srams} $feeds {
        lappend plan $name [llength $srams] {*}[korora_sram_slacks $srams $clock_pin]
    }
    set added {}
    foreach {name count setup read hold} $plan {
        set wanted [expr {max(0, int(ceil(($margin - $setup) / $low)))}]
        set allowed [expr {max(0, min(int(floor(($read - $margin) / $high)), int(floor(($hold - $margin) / $fast_delay))))}]
        set buffers [expr {min($wanted, $allowed)}]
        utl::info FLW 970 [format "SRAM clock at %s: setup %.1f ps into its %d SRAMs, %.1f ps on their read paths, hold %.1f ps, %d delay buffers." \
            $name $setup $count $read $hold $buffers]
        set driver [$block findInst $name]
        set input [$driver findITerm A]
        lassign [$driver getLocation] x y
        for {set index 0} {$index < $buffers} {incr index} {
            set suffix "sram_skew_[llength $added]"
            lappend added [korora_buffer_before $input $master clkbuf_$suffix clknet_$suffix $x $y]
            [$block findNet clknet_$suffix] setSigType CLOCK
        }
    }
    return $added
}

# Detailed route of the whole block over whatever wires it keeps. Every pin's access is
# computed afresh. Over kept wires the router stopped in its third pass on pins without
# access point (DRT-1231) of cells that no edit touched, with the stored access points and
# without them. Should it stop so, the wires of every net on that pin's cell and its neighbours
# come off and the route runs again, as it does with the nets of any markers left. Returns the
# markers left after the last attempt.
proc korora_route_block {report attempts} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
        file delete -force $report
        korora_clear_access_points
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            lassign [korora_marker_nets $report] markers names
            utl::info FLW 971 "Detailed route $attempt left $markers markers."
            if {$markers == 0 || $attempt == $attempts} {
                return $markers
            }
            file copy -force $report "[file rootname $report]_$attempt.rpt"
            set nets {}
            foreach name $names {
                set net [$block findNet $name]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    lappend nets $net
                }
            }
            utl::info FLW 973 "[korora_unroute $nets] nets on the markers are unrouted for the next route."
            continue
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
        if {![string match *DRT-1231* $message] || ![llength $pins]} {
            error $message
        }
        set insts {}
        foreach {match pin} $pins {
            set inst [$block findInst [file dirname $pin]]
            if {$inst eq "NULL"} {
                error "the router named pin $pin, whose cell is not in the block"
            }
            lappend insts $inst
        }
        set count [korora_unroute [korora_nets_of [concat $insts [korora_abutting $insts]]]]
        utl::warn FLW 972 "Detailed route $attempt stopped on [expr {[llength $pins] / 2}] pins without access point; $count nets on their cells and their neighbours are unrouted for the next."
    }
    error "detailed route stopped on a pin without access point in its last attempt"
}

# Cells that abut the given ones in their rows, on either side, the given ones left out
proc korora_abutting {insts} {
    set given [dict create]
    set edges [dict create]
    foreach inst $insts {
        dict set given [$inst getName] 1
        set box [$inst getBBox]
        dict set edges [$box yMin],[$box xMin] 1
        dict set edges [$box yMin],[$box xMax] 1
    }
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $given [$inst getName]] || ![[$inst getMaster] isCore]} continue
        set box [$inst getBBox]
        if {[dict exists $edges [$box yMin],[$box xMax]] || [dict exists $edges [$box yMin],[$box xMin]]} {
            lappend found $inst
        }
    }
    return $found
}
