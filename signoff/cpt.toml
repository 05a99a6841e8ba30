include = ["signoff/cpt.limits.toml", "signoff/cpt_block.toml"]
# the RTL and testbench with ID[7:0] at the layout revision that the flow ties in (flow/revision.patch),
# and that copy synthesized; make revision-source and revision-synth build them
design = "build/revision/src/design.json"
patience = 3

[files]
synth = "build/revision/synth/synth.v"
def = "build/flow/final/final.def"
gds = "build/flow/final/final.gds"

[decks]
extra_rules = false

# release 2.0: hold closed in the flow on the sign-off's extraction, to the margin the block keeps for the top
[[goal]]
figure = "hold_slack_ns"
min = 0.05

# close and equal lag powers, each peak checked on the record frames, against the committed reference model, whose lock rule is release 2.0's
[[extra_bench]]
top = "peak_tb"
files = ["tb/cpt_model_pkg.sv", "tests/peak_scenes_pkg.sv", "tests/peak_tb.sv"]
plusargs = ["+test=margins", "+test=ties"]
