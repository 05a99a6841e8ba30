include = ["signoff/cpt.limits.toml", "signoff/cpt.toml"]

[decks]
density = true
