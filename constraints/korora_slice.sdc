# Slice constraints; SIGNOFF_MODE selects func, capture or shift, and flow (unset) is func with scan_en left free

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# clk
set period 1111.0
if {$mode in {capture shift}} {
    set period 10000.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test modes
if {$mode in {func capture}} {
    # scan_en held low, so only functional paths are timed
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # scan_en held high, so only the chains and the clock gates' test enables are timed
    set_case_analysis 1 [get_ports scan_en]
} else {
    # The flow leaves scan_en free, so that the chains' SI paths are timed and held, and drops
    # its own paths, because it is static in every mode that signs off.
    set_false_path -from [get_ports scan_en]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have a typical view only, so they take 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# boundary
set_load 10 [all_outputs]
if {![info exists ::env(KORORA_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Every slice pin has its register at the slice edge, and the top has one on the other end
# of the spine wire, so the outside gets 60% of the cycle (667 ps at 900 MHz) and the inside 40%.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.6 * $period}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
