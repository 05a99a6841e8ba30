include = ["signoff/cpt_block.toml"]
# release 3.0 at the speed grade, 147.312 MHz, without the limits and the workload, which signoff/cpt147.toml and
# each power window add: the RTL and testbench copy with the lock rule and ID 0x43505407
# (eco/lock_rule.patch and flow/revision.patch), that copy synthesized, and the flow's layout with its metal fill;
# make revision-source, revision-synth and fill build them
design = "build/revision/src/design.json"
patience = 3

[files]
synth = "build/revision/synth/synth.v"
def = "build/fill/final/final.def"
gds = "build/fill/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpt_shift.sdc"]

[decks]
extra_rules = false

# hold of at least 0.05 ns on the sign-off's extraction, the margin the block keeps for the top
[[goal]]
figure = "hold_slack_ns"
min = 0.05

# close and equal lag powers, each peak checked on the record frames, against the copy's reference model
[[extra_bench]]
top = "peak_tb"
files = ["build/revision/src/tb/cpt_model_pkg.sv", "tests/peak_scenes_pkg.sv", "tests/peak_tb.sv"]
plusargs = ["+test=margins", "+test=ties"]
