include = ["signoff/cpt.limits.toml", "signoff/cpt_eco1.toml"]

# ten back-to-back dumps of the workload run, from the first beat of the second dump to that of the twelfth
[power]
workload = "test=workload"
from_ns = 5385.3
to_ns = 34783.9
