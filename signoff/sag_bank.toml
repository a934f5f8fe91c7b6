include = ["signoff/sag_bank.limits.toml", "signoff/sag_bank_bench.toml"]
design = "designs/sag_bank.json"

[files]
synth = "build/sag_bank/synth/sag_bank.v"
def = "build/sag_bank/final/sag_bank.def"
gds = "build/sag_bank/final/sag_bank.gds"

# scan flops are swapped in after the floorplan and chained after the first placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are chained by place after the first placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the bank resets only from its synchronized rst_n, so it has no reset bypass for test_mode to select"

[[mode]]
name = "func"
sdc = ["constraints/sag_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sag_bank.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macro_models/fakeregfile_32x46.sv"]

# the header store's macro, in the top's RTL that the bench runs around the bank
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macro_models/fakeram7_128x64.sv"]

# partition interface: inputs come from top registers and outputs leave bank registers; the top keeps 55% of the
# period before an input and 60% after an output, for the wire across the hub
[[timing.port]]
name = ["*"]
input_pct = [0, 55]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
