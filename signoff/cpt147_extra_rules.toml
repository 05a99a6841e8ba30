include = ["signoff/cpt147.limits.toml", "signoff/cpt_block.toml"]
name = "cpt147_extra_rules"
# signoff/cpt147.toml with the kit's extra DRC rules, run on its own with --only drc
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
extra_rules = true

[[goal]]
figure = "hold_slack_ns"
min = 0.05
