include = ["signoff/cpt147.limits.toml", "signoff/cpt147_base.toml"]

# ten back-to-back dumps of the workload run, from the first beat of the second dump to that of the twelfth (cycles
# 741 to 4590). The run is given its period because the bench otherwise takes the design's first clock (7.6368 ns),
# which the power check refuses against the SDC's 6.7883 ns. The bench's 1 ps steps make the period 6.788 ns, and the
# dumps start 35 cycles later than at 7.6368 ns because the start-up's bus accesses run on the 20 ns fabric clock, so
# the times are taken from the run and not scaled.
[power]
workload = "test=workload +period_ns=6.7883"
from_ns = 5024.9
to_ns = 31159.3

# the 130.944 MHz goal of 159.5 mW times 147.312 / 130.944 = 1.125, since that power is almost all dynamic
[[goal]]
figure = "power_mw"
max = 179.4
