# sag_top at the 1.0 GHz speed grade: the top level with its four sag_bank partitions

kind = "block"
kit = "asap7"
cells = 24000                  # twice the top's own estimate of 12,000 cells

[limits]
ir_drop_pct = 1.5              # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# the banks' memories are counted by each bank's own power run; the specification's header macro power at
# 850 MHz, scaled by 1000/850
[power.macro_mw]
fakeram7_128x64 = 3.53

# core clock, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

# AHB-Lite fabric clock, asynchronous to clk
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.035]

# scan shift at 100 MHz on both clock pins
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# mesh: RSP and DAT in, SNP out, and their credits
[[timing.port]]
name = ["rsp_*", "dat_*", "snp_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.530]

# directory: allocation in, completion out, and their handshakes
[[timing.port]]
name = ["alloc_*", "cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# AHB-Lite, half of the 4 ns period outside the block
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan ports in functional mode, where only the chain ends can toggle
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# tester budget in scan shift, 3 ns of the 10 ns period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# outside drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained workload and uncontended latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_rsp_flits_per_kcycle"
min = 1000

[[goal]]
figure = "bench_dat_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_cpl_lines_per_kcycle"
min = 500

[[goal]]
figure = "bench_cpl_latency_cycles"
max = 10

# the outline of the 850 MHz grade: the chip's slot for each copy stays the same
[[goal]]
figure = "die_area_um2"
max = 59130
