include = ["signoff/cpt.limits.toml", "signoff/cpt.toml"]

# ten back-to-back dumps of the workload run, from the first beat of the second dump to that of the twelfth (cycles
# 706 to 4555). The period is given so that the window does not move with the design's first clock.
[power]
workload = "test=workload +period_ns=7.6368"
from_ns = 5385.3
to_ns = 34783.9

# as for releases 2.0 to 2.2: no more than release 1.1's 159.5 mW over the dumps
[[goal]]
figure = "power_mw"
max = 159.5
