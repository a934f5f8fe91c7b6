include = ["signoff/sag_top.limits.toml", "signoff/sag_top_bench.toml", "signoff/sag_top_common.toml", "signoff/sag_top_850.toml"]
design = "build/eco/b0/tree/design.json"
patience = 3

[files]
synth = "build/eco/b0/synth/sag_top.v"
def = "build/eco/b0/layout/sag_top.def"
gds = "build/eco/b0/layout/sag_top.gds"

# ECO 2 is held to its start, the layout of ECO 1. Partitions, clock tree, pins and outline stay as they are.
[frozen]
start = "build/eco/eco1/layout/sag_top.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The patch adds combinational cells and no register, and an added cell changes none of these, so nothing is
# excepted.

# The requirements allow 300 top-level cells added or moved over both ECOs, and ECO 1 added 107.
[[goal]]
figure = "cells_added"
max = 193

[[goal]]
figure = "cells_moved"
max = 193

[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 193
