# speed grade 1.0 GHz, over the settings of the 850 MHz grade

# constraints
CLK_PERIOD_PS = 1000
export CLK_PERIOD_PS
# The completion payload meets only the merge's 4:1 choice at the top, so the bank keeps half the period for it.
PAYLOAD_OUTSIDE_PCT = 50
export PAYLOAD_OUTSIDE_PCT

# floorplan
# The grade keeps the chip's slot, the outline of the 850 MHz layouts, so the bank's core keeps its size.
BANK_CORE = 80.946 81.000
