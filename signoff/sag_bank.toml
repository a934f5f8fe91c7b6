include = "signoff/sag_bank.limits.toml"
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

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macro_models/fakeregfile_32x46.sv"]
