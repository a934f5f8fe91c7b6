include = ["signoff/sag_bank_g1000.limits.toml", "signoff/sag_bank_bench.toml", "signoff/sag_bank_common.toml"]
design = "build/eco/g1000/tree/designs/sag_bank.json"

[files]
synth = "build/g1000/sag_bank/synth/sag_bank.v"
def = "build/g1000/sag_bank/final/sag_bank.def"
gds = "build/g1000/sag_bank/final/sag_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/sag_bank.sdc"]
vars = { CLK_PERIOD_PS = "1000", PAYLOAD_OUTSIDE_PCT = "50" }

[[mode]]
name = "shift"
sdc = ["constraints/sag_bank.sdc"]
vars = { CLK_PERIOD_PS = "1000", PAYLOAD_OUTSIDE_PCT = "50" }

# partition interface: inputs come from top registers and outputs leave bank registers; the top keeps 55% of the
# period before an input and 60% after an output, for the wire across the hub, and half the period after the
# completion payload, which meets only the merge's 4:1 choice
[[timing.port]]
name = ["cpl_tag*", "cpl_tracker*", "cpl_status*", "cpl_last", "cpl_nack_count*", "cpl_data*"]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
input_pct = [0, 55]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# the workload at the grade's period
[power]
workload = "test=workload +period_ns=1.0"
