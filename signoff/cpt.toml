include = ["signoff/cpt.limits.toml", "signoff/cpt_block.toml"]
# release 3.0 at the specification's 130.944 MHz: the same copy, netlist and layout as signoff/cpt147.toml, with the
# core clock's period set to 7.6368 ns in both modes
design = "build/revision/src/design.json"
patience = 3

[files]
synth = "build/revision/synth/synth.v"
def = "build/fill/final/final.def"
gds = "build/fill/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpt_func.sdc"]
vars = { core_period_ns = "7.6368" }

[[mode]]
name = "shift"
sdc = ["constraints/cpt_shift.sdc"]
vars = { core_period_ns = "7.6368" }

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
