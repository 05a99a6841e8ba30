include = ["signoff/cpt.limits.toml", "signoff/cpt_2_2.toml"]

# ten back-to-back dumps of the workload run, from the first beat of the second dump to that of the twelfth
[power]
workload = "test=workload"
from_ns = 5385.3
to_ns = 34783.9

# as for release 2.0 and 2.1: no more than release 1.1's 159.5 mW over the dumps
[[goal]]
figure = "power_mw"
max = 159.5
