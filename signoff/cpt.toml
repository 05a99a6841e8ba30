include = "signoff/cpt.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/final/final.def"
gds = "build/flow/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpt_shift.sdc"]

# drivers and loads at every port, as doc/plan.rst gives them
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# shift mode: the tester's budget, a quarter of the 40 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; scan_out is tied low in the RTL"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through two-flop synchronizers in their own domains"

[decks]
extra_rules = false
