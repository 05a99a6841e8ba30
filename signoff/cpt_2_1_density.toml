include = ["signoff/cpt.limits.toml", "signoff/cpt_2_1.toml"]

[decks]
density = true
