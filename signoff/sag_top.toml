include = ["signoff/sag_top.limits.toml", "signoff/sag_top_bench.toml", "signoff/sag_top_common.toml", "signoff/sag_top_850.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/sag_top/synth/sag_top.v"
def = "build/sag_top/final/sag_top.def"
gds = "build/sag_top/final/sag_top.gds"
