# Top floorplan: two rows of slices around the spine, and the pin edges

set block [ord::get_db_block]
set die [$block getDieArea]

# slices
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "korora_slice"} {
        lappend slices [list [$inst getName] $inst]
    }
}
set slices [lmap pair [lsort -dictionary -index 0 $slices] {lindex $pair 1}]
if {[llength $slices] != 8} {
    error "expected 8 slices, found [llength $slices]"
}

# Slices 0 to 3 form the north row and 4 to 7 the south row, west to east. The south row is
# mirrored so that both rows face their pin edges across the spine. Slices stand on a 0.108 um
# grid (two sites, three M3 tracks), so every slice pin lands on a top-level track, and the
# channels come out just under 12 um.
set slice_width [[[lindex $slices 0] getMaster] getWidth]
set slice_height [[[lindex $slices 0] getMaster] getHeight]
set grid [korora_dbu 0.108]
set pitch [korora_snap [expr {$slice_width + [korora_dbu 12.0]}] 0 $grid down]
set row_width [expr {3 * $pitch + $slice_width}]
set west [korora_snap [expr {([$die dx] - $row_width) / 2}] 0 $grid down]
set spine [korora_dbu 90.0]
set south [expr {([$die dy] - 2 * $slice_height - $spine) / 2}]
set north [expr {$south + $slice_height + $spine}]
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$west + $column * $pitch}]
    korora_place_inst [lindex $slices $column] $x $north R0
    korora_place_inst [lindex $slices [expr {$column + 4}]] $x $south MX
}

# keep-outs
foreach inst $slices {
    korora_keepout $inst $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)
}

# The rows of slices, with their channels and edges, are kept free of the top's cells, which
# belong in the spine. A cell in a channel puts its nets across the slices, where the abstract
# leaves M1 to M6 closed. Placement rows there are removed, but for the south row's middle
# channel, which carries the APB, test and scan wires from the south pins up to the spine.
# The spine's rows also keep 1.8 um from the slice rows: the grid's M5 straps stop 1.5 um
# from the slices, and a rail below their ends, with no via to them, was fed from the west
# edge alone (59.6 mV of VSS drop at the east end).
set channel_low [[[lindex $slices 5] getBBox] xMax]
set channel_high [[[lindex $slices 6] getBBox] xMin]
set south_top [expr {$south + $slice_height}]
set rail_margin [korora_dbu 1.8]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $south_top + $rail_margin && [$box yMax] <= $north - $rail_margin} continue
    if {[$box yMax] <= $south_top} {
        set site [$row getSite]
        set site_width [$site getWidth]
        set first [expr {[$box xMin] + (($channel_low - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
        set sites [expr {($channel_high - $first) / $site_width}]
        odb::dbRow_create $block "[$row getName]_channel" $site $first [$box yMin] [$row getOrient] HORIZONTAL $sites $site_width
    }
    odb::dbRow_destroy $row
}

# Stream pins in field order from north to south, field 0 at the north end, with the
# handshake between fields 3 and 4 at the middle of the spine
proc korora_stream_pins {data_ports control_ports} {
    set names {}
    for {set field 7} {$field >= 0} {incr field -1} {
        if {$field == 3} {
            lappend names {*}[korora_ports $control_ports]
        }
        foreach port $data_ports {
            for {set bit [expr {64 * $field + 63}]} {$bit >= 64 * $field} {incr bit -1} {
                lappend names "$port\[$bit\]"
            }
        }
    }
    return $names
}

# Network pins on the west edge and memory pins on the east edge, both on M4, along the spine
# and 10 um past it at either end
set spine_low [expr {[korora_um [expr {$south + $slice_height}]] - 10.0}]
set spine_high [expr {[korora_um $north] + 10.0}]
set network [korora_stream_pins {net_in_data net_out_data} {net_in_valid net_in_last net_in_ready net_out_valid net_out_last net_out_ready}]
set memory [korora_stream_pins {mem_in_data mem_out_data} {mem_in_valid mem_in_last mem_in_ready mem_out_valid mem_out_last mem_out_ready}]
korora_edge_pins $network left $spine_low $spine_high M4
korora_edge_pins $memory right $spine_low $spine_high M4

# APB, clocks, resets, test and scan pins on the south edge at the middle channel, clk at
# its center, on M3 so that they stay clear of the M5 straps
set middle [korora_um [expr {([$die xMin] + [$die xMax]) / 2}]]
set apb [korora_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_prdata[*] apb_pready apb_pslverr pclk presetn}]
set test [korora_ports {rst_n test_mode scan_en scan_in[*] scan_out[*]}]
korora_edge_pins [korora_ports clk] bottom $middle $middle M3
korora_edge_pins $apb bottom [expr {$middle - 10.0}] [expr {$middle - 0.216}] M3
korora_edge_pins $test bottom [expr {$middle + 0.216}] [expr {$middle + 10.0}] M3

set placed [expr {[llength $network] + [llength $memory] + [llength $apb] + [llength $test] + 1}]
if {$placed != [llength [get_ports *]]} {
    error "placed $placed pins of [llength [get_ports *]]"
}

# scan flops, so that every later stage times them
korora_scan_replace
