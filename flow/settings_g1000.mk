# speed grade 1.0 GHz, over the settings of the 850 MHz grade

# constraints
CLK_PERIOD_PS = 1000
export CLK_PERIOD_PS
# The completion payload meets only the merge's 4:1 choice at the top, so the bank keeps half the period for it.
PAYLOAD_OUTSIDE_PCT = 50
export PAYLOAD_OUTSIDE_PCT

# floorplan
# The grade keeps the chip's slot, the outline of the 850 MHz layouts, so the bank's core keeps its size.
BANK_CORE = 81.162 81.270

# power grid
# The top's worst drop lies under the notch east of the mirrored bank, around the header macros' clock buffers and
# the completion registers, at the dead ends of the M7 straps above their last VSS feed point (y = 120 um). That
# band takes a second set of M5 straps, clear of the notch's inner corner, where the routing pinches.
TOP_M5_BAND = 138 212
# The bank's worst drop lies in a cluster of clock leaf buffers below the line buffer's southwest corner, which
# takes a second set of M5 straps in that band.
BANK_M5_BAND = 42 56
# The drop at the banks' pins: the analysis draws each bank's current at the middle of its M6 pins, and the
# regular M7 straps leave that middle 1.34 um from a VDD strap (west column) and 1.32 um from a VSS strap (the
# mirrored bank), along pins of 0.38 ohm a square. One more strap of that net stands beside the other net's strap
# at each middle.
TOP_M7_BANK_STRAPS = 1

# pins
# The top keeps the pins of the A0 layout, which the directory and mesh owners hold.
TOP_PIN_SOURCE = build/sag_top/final/sag_top.def
export TOP_PIN_SOURCE

# timing repair
# The top's input ports have 495 ps of the period, behind the credit counters' adders, and the repair on the
# routed wires reached only 1.4 ps there, so it keeps a margin at the top.
sag_top_SETUP_MARGIN = 20
