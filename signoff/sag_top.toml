include = ["signoff/sag_top.limits.toml", "signoff/sag_top_bench.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/sag_top/synth/sag_top.v"
def = "build/sag_top/final/sag_top.def"
gds = "build/sag_top/final/sag_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/sag_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sag_top.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macro_models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macro_models/fakeregfile_32x46.sv"]

[[macro]]
name = "sag_bank"
lef = "build/sag_bank/views/sag_bank.lef"
lib = { slow = "build/sag_bank/views/sag_bank_slow.lib", typical = "build/sag_bank/views/sag_bank_typical.lib", fast = "build/sag_bank/views/sag_bank_fast.lib" }
