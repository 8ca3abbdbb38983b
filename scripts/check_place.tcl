# Placement gate: constraints, macros and supplies of a globally placed level
# Run through ORFS 'run' with GATE_DB and SIGNOFF_MODE set, so that the corners' Liberty is at hand.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GATE_DB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

# constraints in the mode that SIGNOFF_MODE names
# A get_* that matches nothing only warns, so the reading of the SDC is captured and searched.
set mode $::env(SIGNOFF_MODE)
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(KORORA_SDC)
set text [utl::teeStringEnd]
foreach line [split $text \n] {
    if {[regexp {WARNING|ERROR} $line]} {
        fail "$mode: $line"
    }
}
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave every
# gated register unclocked in shift mode. The gate is open there, so SE is taken as 0 here.
if {$mode eq "shift"} {
    set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
    suppress_message STA 1521
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
}
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set text [utl::teeStringEnd]
set count 0
foreach line [split $text \n] {
    if {[regexp {^Warning: There} $line]} {
        incr count
        if {$count <= 10} {
            fail "$mode: [string trim $line]"
        }
    }
}
if {!$count} {
    puts "ok   $mode: constraints read and every endpoint constrained"
}

# macros
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
set die [$block getDieArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set before $failures
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$macro getPlacementStatus]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "$name lies outside the die"
    }
    if {([$box xMin] - [$core xMin]) % $site_width} {
        fail "$name is off the site grid"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set second [$other getBBox]
        if {[$box xMax] > [$second xMin] && [$box xMin] < [$second xMax] && [$box yMax] > [$second yMin] && [$box yMin] < [$second yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
}
if {$failures == $before} {
    puts "ok   [llength $macros] macros fixed, on the site grid, inside the die and apart"
}

# supplies
# Every supply pin is on its net, and the fixed instances (macros, taps) reach the grid. The
# movable cells are left out of the grid check, since they are not legal yet.
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open
            if {$open <= 10} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a [string tolower $type] net"
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED SUGGESTED}} {
        $inst setPlacementStatus UNPLACED
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {![llength [$net getBTerms]]} {
        fail "[$net getName] has no pin"
    }
    if {[catch {check_power_grid -net [$net getName]}]} {
        fail "[$net getName] does not reach every fixed instance"
    }
}
if {!$open} {
    puts "ok   every supply pin on its net"
}

if {$failures} {
    puts "PLACE GATE FAIL: $failures"
    exit 1
}
puts "PLACE GATE PASS"
