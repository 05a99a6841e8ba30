include = ["signoff/cpt.limits.toml", "signoff/cpt_2_2.toml"]

# the complete power frame that follows the last dump of the workload run
[power]
workload = "test=workload"
from_ns = 37900
to_ns = 43650
