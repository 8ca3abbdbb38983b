# Test of korora_vt_target (the threshold-voltage swap's choice of cell) on the kit's LEF: an
# RVT cell maps to its LVT twin, a twin that a dont_use pattern names and a cell of another
# threshold map to nothing, and a twin of another size is refused with an error (the bad input
# that the swap's guard must stop). Prints one line per case and exits non-zero on any miss.
set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef
source [file dirname [file normalize [info script]]]/../flow/common/vt_procs.tcl

set misses 0
proc expect {title got wanted} {
    if {$got eq $wanted} {
        puts "vt_target: pass: $title ($got)"
    } else {
        puts "vt_target: FAIL: $title: got '$got', wanted '$wanted'"
        incr ::misses
    }
}
expect "RVT buffer to its LVT twin" [korora_vt_target BUFx5_ASAP7_75t_R _ASAP7_75t_R _ASAP7_75t_L {}] BUFx5_ASAP7_75t_L
expect "RVT gate to its LVT twin" [korora_vt_target AO211x2_ASAP7_75t_R _ASAP7_75t_R _ASAP7_75t_L {}] AO211x2_ASAP7_75t_L
expect "twin named by dont_use" [korora_vt_target BUFx5_ASAP7_75t_R _ASAP7_75t_R _ASAP7_75t_L {BUFx5*}] ""
expect "cell of another threshold" [korora_vt_target BUFx5_ASAP7_75t_L _ASAP7_75t_R _ASAP7_75t_L {}] ""
expect "twin not in the libraries" [korora_vt_target BUFx5_ASAP7_75t_R _ASAP7_75t_R _ASAP7_75t_SL {}] ""
# bad input: a "twin" two drives up, which is wider
set failed [catch {korora_vt_target BUFx2_ASAP7_75t_R x2_ASAP7_75t_R x4_ASAP7_75t_R {}} message]
expect "twin of another size refused" [list $failed $message] [list 1 "BUFx4_ASAP7_75t_R does not have the size and pins of BUFx2_ASAP7_75t_R"]
if {$misses} {
    puts "vt_target: $misses cases missed"
    exit 1
}
puts "vt_target: all cases passed"
