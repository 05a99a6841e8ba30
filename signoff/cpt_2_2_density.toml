include = ["signoff/cpt.limits.toml", "signoff/cpt_2_2.toml"]

[decks]
density = true
