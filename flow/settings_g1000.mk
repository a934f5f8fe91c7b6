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

# power grid
# The top's drop is highest where a bank's current leaves its M6 pin straps for the top's M7 straps, along the M6
# strap and in its V6 cuts, so the bank's M6 straps are wider. The widest width of the kit's M6 width table (0.544 um) left
# too few pin slots on the bank's east edge between the straps, so they take the next, 0.416 um.
BANK_M6_STRAP = 0.416 0.096

# At 1.0 GHz the bank's worst drop lies in the M1 and M2 rails and the M5 straps around a cluster of clock leaf
# buffers, where a cell is up to 2.7 um along its rails from an M5 strap, so its M5 straps stand at half the
# 850 MHz pitch. The same at the top took the tracks at the notch's inner corner, and its route did not converge.
BANK_M5_PITCH = 2.7

# The top's worst drop lies under the notch east of the mirrored bank, around the header macros' clock buffers and
# the completion registers, at the dead end of the M7 straps above their last feed point (VSS at y = 120 um). That
# band takes a second set of M5 straps, which keeps clear of the notch's inner corner.
TOP_M5_BAND = 138 212

# pins
# The top keeps the pins of the A0 layout, which the directory and mesh owners hold.
TOP_PIN_SOURCE = build/sag_top/final/sag_top.def
export TOP_PIN_SOURCE

# timing repair
# The top's input ports have 495 ps of the period, behind the credit counters' adders, and the repair on the
# routed wires reached only 1.4 ps there, so it keeps a margin at the top.
sag_top_SETUP_MARGIN = 20
