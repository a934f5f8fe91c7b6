include = ["signoff/sag_bank.limits.toml", "signoff/sag_bank_bench.toml", "signoff/sag_bank_common.toml"]
design = "designs/sag_bank.json"

[files]
synth = "build/sag_bank/synth/sag_bank.v"
def = "build/sag_bank/final/sag_bank.def"
gds = "build/sag_bank/final/sag_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/sag_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sag_bank.sdc"]

# partition interface: inputs come from top registers and outputs leave bank registers; the top keeps 55% of the
# period before an input and 60% after an output, for the wire across the hub
[[timing.port]]
name = ["*"]
input_pct = [0, 55]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
