# sag_bank at the 1.0 GHz speed grade: the same partition, one master placed four times

kind = "block"
kit = "asap7"
cells = 44000                  # twice the estimate of 22,000 cells

[limits]
ir_drop_pct = 1.5              # the partition's share of the 3% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# the specification's memory powers at 850 MHz, scaled by 1000/850 for one access a cycle at 1.0 GHz
[power.macro_mw]
fakeram7_64x256 = 7.06
fakeregfile_32x46 = 1.77

# core clock, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

# scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# the outline of the 850 MHz grade: the chip's slot for each copy stays the same
[[goal]]
figure = "die_area_um2"
max = 6980
