# speed grade of the block: the core clock at 147.312 MHz, nine times the 16.368 MHz front-end sample rate;
# every other limit as the specification's 130.944 MHz block (signoff/cpt.limits.toml)
kind = "block"
kit = "ihp-sg13g2"
# twice the planned 115,000 cells
cells = 230000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.7883
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "clk_fabric"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.40]

# correlator bank, west
[[timing.port]]
name = "corr_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = "car_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

# direct tracker, south
[[timing.port]]
name = "dir_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

# payload data handler, east
[[timing.port]]
name = "dl_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# one lag per lane per cycle: 384 cycles a dump at four lanes
[[goal]]
figure = "lane_cycles_per_dump"
value = "bench_epoch_cycles * bench_lanes"
max = 1536

# carrier update within 25 cycles of the channel's last lag accepted
[[goal]]
figure = "bench_carrier_latency"
max = 25

# outline at 62% starting utilization, fixed at RTL freeze: 2559.36 x 1708.56 um
[[goal]]
figure = "die_area_um2"
min = 4372000
max = 4373000
