include = "signoff/pimc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/pimc/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/pimc/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/pimc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/pimc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/pimc_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop but the reset synchronizer for its scan twin and stitches eight chains after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-flop reset synchronizer"

[power]
workload = "case=workload"

[[allow]]
what = "unread_input"
names = ["s_axis_ul_tlast"]
reason = "the packet parser counts words from the header's length field, so the uplink TLAST is part of the stream's interface but is not interpreted (interface description, uplink stream)"
