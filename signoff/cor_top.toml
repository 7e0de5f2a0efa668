include = "signoff/cor_top.limits.toml"
design = "design.json"
patience = 4

[vars]
chan_views = "build/cor_chan/results/ihp-sg13g2/cor_chan/base"
# The routed top after its timing ECO, which 'make eco-cor_top' runs in the variant eco and copies over the base
# variant's 6_final files.
top_results = "build/cor_top/results/ihp-sg13g2/cor_top/base"

[[allow]]
what = "constant_output"
names = ["res_data[48]", "res_data[49]", "res_data[50]"]
reason = "bits 50:48 of every result, read-back and status beat are 0 by the interface description (section Results, header field 50:48)"

[files]
synth = "build/cor_top/results/ihp-sg13g2/cor_top/base/1_2_yosys.v"
odb = "$top_results/6_final.odb"
gds = "$top_results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/cor_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cor_top/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "cor_chan"
lef = "$chan_views/cor_chan.lef"
gds = "build/cor_chan/results/ihp-sg13g2/cor_chan/base/6_final.gds"
lib = { slow = "$chan_views/cor_chan_slow.lib", typical = "$chan_views/cor_chan_typ.lib", fast = "$chan_views/cor_chan_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for its scan twin and stitches the chains after the floorplan"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_pt_n"]
modes = ["func"]
reason = "asserted asynchronously and released through its own domain's two-stage synchronizer"
