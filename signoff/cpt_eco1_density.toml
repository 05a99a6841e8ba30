include = ["signoff/cpt_eco1.toml"]

# the kit's density rules on the ECO layout, which is delivered without metal fill
[decks]
density = true
