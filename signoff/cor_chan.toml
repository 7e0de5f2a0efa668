include = "signoff/cor_chan.limits.toml"
design = "designs/cor_chan.json"
patience = 2

[files]
synth = "build/cor_chan/results/ihp-sg13g2/cor_chan/base/1_2_yosys.v"
odb = "build/cor_chan/results/ihp-sg13g2/cor_chan/base/6_final.odb"
gds = "build/cor_chan/results/ihp-sg13g2/cor_chan/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/cor_chan/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cor_chan/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Port budgets from the strip-to-pin wires: the top keeps 2.2 ns of every input and 3.0 ns of every output,
# and the reset tree that leaves its synchronizer 3.0 ns.
[[timing.port]]
name = "cap_*"
modes = ["func"]
input_ns = [0.0, 2.2]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "cor_*"
modes = ["func"]
input_ns = [0.0, 2.2]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "rep_*"
modes = ["func"]
input_ns = [0.0, 2.2]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "acc_*"
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 15

# Scan ports, and every port in shift mode, take half the period.
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for its scan twin and stitches four chains after the floorplan"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition has no reset synchronizer or test mux; scan_mode stays on its port list for the top's scan ports, and only scan_en acts inside"
