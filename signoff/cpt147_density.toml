include = ["signoff/cpt147.limits.toml", "signoff/cpt147.toml"]

[decks]
density = true
