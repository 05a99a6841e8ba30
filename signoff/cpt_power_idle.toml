include = ["signoff/cpt.limits.toml", "signoff/cpt.toml"]

# the 1000-cycle gap after the third dump of the power run, once its record frame has gone (cycles 81 to 997 after
# that dump's last beat)
[power]
workload = "test=power +period_ns=7.6368"
from_ns = 27300
to_ns = 34300

# as for releases 2.0 to 2.2: at most 12 mW at the 1 ms epoch, whose lanes work 384 of 130,944 cycles. With the dumps
# window at its goal of 159.5 mW, that holds while the window between dumps stays at or below
# (12 - 159.5 x 384 / 130,944) / (1 - 384 / 130,944) = 11.56 mW
[[goal]]
figure = "power_mw"
max = 11.56
