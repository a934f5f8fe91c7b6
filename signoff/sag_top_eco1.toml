include = ["signoff/sag_top.limits.toml", "signoff/sag_top_bench.toml", "signoff/sag_top_common.toml", "signoff/sag_top_850.toml"]
design = "build/eco/eco1/tree/design.json"
patience = 3

[files]
synth = "build/eco/eco1/synth/sag_top.v"
def = "build/eco/eco1/layout/sag_top.def"
gds = "build/eco/eco1/layout/sag_top.gds"

# ECO 1 is made on the routed A0 top, whose partitions, clock tree, pins and outline stay as they are.
[frozen]
start = "build/sag_top/final/sag_top.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The patches add combinational cells and no register, and an added cell changes none of these, so nothing is
# excepted.

# The requirements allow 300 top-level cells added or moved over both ECOs.
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 300

[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 300
