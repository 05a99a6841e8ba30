include = ["signoff/cpt147.limits.toml", "signoff/cpt147_base.toml"]

# the power frame that follows the last dump of the workload run, from its 11th beat to its 763rd of 770, the
# same beats as at 7.6368 ns
[power]
workload = "test=workload +period_ns=6.7883"
from_ns = 33928.9
to_ns = 39040.3
