include = ["signoff/cpt147.limits.toml", "signoff/cpt147_base.toml"]

# the 1000-cycle gap after the third dump of the power run, once its record frame has gone (cycles 81 to 997 after
# that dump's last beat, as at 7.6368 ns). make gating reads the sign-off's activity of this window and must name
# the same times.
[power]
workload = "test=power +period_ns=6.7883"
from_ns = 24520
to_ns = 30741

# at most 12 mW at the 1 ms epoch, whose lanes work 384 of 147,312 cycles. With the dumps window at its goal of
# 179.4 mW, that holds while the window between dumps stays at or below (12 - 179.4 x 384 / 147,312) /
# (1 - 384 / 147,312) = 11.56 mW
[[goal]]
figure = "power_mw"
max = 11.56
