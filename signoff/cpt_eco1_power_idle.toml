include = ["signoff/cpt.limits.toml", "signoff/cpt_eco1.toml"]

# the 1000-cycle gap after the third dump of the power run, once its record frame has gone
[power]
workload = "test=power"
from_ns = 27300
to_ns = 34300
