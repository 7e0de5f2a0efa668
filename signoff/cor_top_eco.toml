include = "signoff/cor_top.limits.toml"
# Release 1.2: the patched copy that 'make eco-tree' writes, and the metal-only ECO of the routed top.
design = "build/eco/release_1_2/design.json"
patience = 4

[vars]
chan_views = "build/cor_chan/results/ihp-sg13g2/cor_chan/base"
base_results = "build/cor_top/results/ihp-sg13g2/cor_top/base"
eco_results = "build/cor_top/results/ihp-sg13g2/cor_top/metal"

[[allow]]
what = "constant_output"
names = ["res_data[48]", "res_data[49]", "res_data[50]"]
reason = "bits 50:48 of every result, read-back and status beat are 0 by the interface description (section Results, header field 50:48)"

# The changed RTL, synthesised from the patched copy by 'make synth-eco-cor_top'.
[files]
synth = "build/cor_top/results/ihp-sg13g2/cor_top/change/1_2_yosys.v"
odb = "$eco_results/6_final.odb"
gds = "$eco_results/6_final.gds"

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

# The base is release 1.1's routed top after its timing ECO, which signoff/cor_top.toml signs off.
[frozen]
start = "$base_results/6_final.odb"
keep = ["base_layers", "placement", "ports", "pins", "outline"]
reason = "release 1.2 changes release 1.1's top in the metal layers alone, on spare cells placed with the base"

# ECO TARGETS
# The specification's section Metal-only changes: no cell added, removed, resized or moved, and no net rerouted
# but the 23 whose pins the change list moves.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 23
