include = ["signoff/cpt.limits.toml", "signoff/cpt_block.toml"]
name = "cpt_2_1_extra_rules"
# signoff/cpt_2_1.toml with the kit's extra DRC rules, run on its own with --only drc
design = "build/revision-2.1/src/design.json"
patience = 3

[files]
synth = "build/revision-2.1/synth/synth.v"
def = "build/fill/final/final.def"
gds = "build/fill/final/final.gds"

[decks]
extra_rules = true
