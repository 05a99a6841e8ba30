include = ["signoff/cpt.limits.toml", "signoff/cpt_block.toml"]
name = "cpt_2_2_extra_rules"
# signoff/cpt_2_2.toml with the kit's extra DRC rules, run on its own with --only drc
design = "build/revision-2.2/src/design.json"
patience = 3

[files]
synth = "build/revision-2.2/synth/synth.v"
def = "build/eco/final/final.def"
gds = "build/eco/final/final.gds"

[decks]
extra_rules = true
