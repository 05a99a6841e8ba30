include = ["signoff/cpt.limits.toml", "signoff/cpt.toml"]

# the power frame that follows the last dump of the workload run, from its 11th beat to its 763rd of 770
[power]
workload = "test=workload +period_ns=7.6368"
from_ns = 37900
to_ns = 43650
