# the locked limits, and the supply feed points at the modelled bumps (generated)
include = ["signoff/korora_exc.limits.toml", "signoff/korora_exc.bumps.toml"]
design = "designs/korora_exc.json"

# the top holds eight slices, so every tool gets three times its usual time
patience = 3

# the database that the layout checks read; an earlier stage with -D stage=3_place
[vars]
stage = "6_final"

[files]
synth = "build/korora_exc/results/asap7/korora_exc/base/1_2_yosys.v"
odb = "build/korora_exc/results/asap7/korora_exc/base/$stage.odb"
gds = "build/korora_exc/results/asap7/korora_exc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/korora_exc.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/korora_exc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/korora_exc.sdc"]

[[macro]]
name = "korora_slice"
lef = "build/korora_slice/views/korora_slice.lef"
gds = "build/korora_slice/results/asap7/korora_slice/base/6_final.gds"
lib = { slow = "build/korora_slice/views/korora_slice_slow.lib", typical = "build/korora_slice/views/korora_slice_typical.lib", fast = "build/korora_slice/views/korora_slice_fast.lib" }

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously at the pins and reach only their two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["capture", "shift"]
reason = "the scan modes bypass the reset synchronizers, so the pins drive the resets directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers*request", "u_apb_registers*control_enable", "u_counters*acknowledge", "u_reset_sync*stage2"]
reason = "four-phase request and acknowledge between the register file and the counters, the enable bit, and the core reset as the register file sees it"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers*request_index*", "u_apb_registers*request_write", "u_counters*read_data*"]
reason = "held by the four-phase handshake while the synchronized request or acknowledge is high; the counters load read_data only on the request's rise outside the core reset, so a reset that cuts the handshake leaves the acknowledged value in place"

[[allow]]
what = "unread_input"
names = ["net_in_last"]
reason = "raw blocks from the network are always 256 beats, so the network input port ends a block on its beat count and net_in_last carries nothing more"

[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the register file starts an access on psel alone, its registers are word-aligned, and every write register holds one bit (the core enable and the counter clear), so the other data bits are ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops at the floorplan and the chains are stitched by location after global placement"
