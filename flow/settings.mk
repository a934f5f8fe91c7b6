# synthesis
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG* DHL* DLL*

# floorplan
UTILIZATION = 0.46
CORE_MARGIN = 1.08
MACRO_HALO = 2
MACRO_CHANNEL = 4
MACRO_PIN_KEEPOUT = 4
CHANNEL_WIDTH = 12
HUB_STRIP_MIN = 23

# pins
# The top's mesh pins keep the order that the mesh owner holds.
MESH_PIN_ORDER = doc/pin_order_mesh.csv

# power grid
# pitch of the bank's M5 straps, width and spacing of its M6 straps, which are its supply pins, pitch of the top's
# M5 straps and a band with a second set of them, width, spacing and offset of the top's M7 straps, in um, and
# extra M7 straps at the banks' middles (on or off) with their gap to the other net's strap, in um
BANK_M5_PITCH = 5.4
BANK_M5_BAND =
BANK_M6_STRAP = 0.288 0.096
TOP_M5_PITCH = 5.4
TOP_M5_BAND =
TOP_M7_STRAP = 0.544 0.544 2.92
TOP_M7_BANK_STRAPS = 0
TOP_M7_BANK_GAP = 0.2

# scan
SYNC_FIRST_STAGES = *_sync.stage1*
sag_bank_SCAN_CHAINS = clk {0 1 2 3}
sag_top_SCAN_CHAINS = clk {16 17 18} hclk {19}

# placement
PLACE_DENSITY = 0.60
sag_bank_ROUTING_LAYERS = M2-M6
sag_top_ROUTING_LAYERS = M2-M7

# clock tree
# Clock estimates take M5, on which the tree is routed. The skew bound is the sign-off limit on port registers.
CTS_WIRE_LAYER = M5
CTS_MAX_SKEW = 30
CTS_BUFFERS = BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
CTS_LEAF_BUFFER = BUFx4f_ASAP7_75t_L
sag_bank_CTS_LATE_MACRO_PINS =
sag_top_CTS_LATE_MACRO_PINS = fakeram7_128x64/clk

# timing repair
# The hold margin covers the 4 to 6 ps by which flat timing reads hold inside a bank worse than the bank alone.
HOLD_MARGIN = 10
# The routed A0 top keeps 60 ps of setup slack where it can, so that ECO 2's cells fit into the completion merge's
# paths from the banks, which close with the least slack at the top.
sag_top_SETUP_MARGIN = 60

# finishing
# Each threshold flavour has its own implant, and its rows take fillers of the same flavour.
FILL_CELLS = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
GDS_ALLOW_EMPTY = fake(ram7|regfile)_.*
