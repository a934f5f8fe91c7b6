# sag_bank: the tracker-bank partition, one master placed four times

kind = "block"
kit = "asap7"
cells = 44000                  # twice the estimate of 22,000 cells

[limits]
ir_drop_pct = 1.5              # the partition's share of the 3% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_64x256 = 6.0
fakeregfile_32x46 = 1.5

# core clock, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# outline at RTL freeze, from the 46% starting utilization, with 1% for grid alignment
[[goal]]
figure = "die_area_um2"
max = 6980
