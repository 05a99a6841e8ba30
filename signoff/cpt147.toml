include = ["signoff/cpt147.limits.toml", "signoff/cpt147_base.toml"]

# the bench otherwise runs at the design's first clock, 7.6368 ns, which the power check refuses against 6.7883 ns
[power]
workload = "test=workload +period_ns=6.7883"
