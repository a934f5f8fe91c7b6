include = ["signoff/sag_top.limits.toml", "signoff/sag_top_bench.toml"]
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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are chained by place after the first placement"

# fields that the specification leaves unused
[[allow]]
what = "unread_input"
names = ["rsp_flit[16]", "rsp_flit[17]", "rsp_flit[18]", "rsp_flit[19]", "rsp_flit[20]", "rsp_flit[21]",
    "rsp_flit[22]", "rsp_flit[23]", "rsp_flit[24]", "rsp_flit[25]", "rsp_flit[26]", "rsp_flit[27]", "rsp_flit[28]",
    "rsp_flit[29]", "rsp_flit[30]", "rsp_flit[31]", "rsp_flit[32]", "rsp_flit[33]", "rsp_flit[34]", "rsp_flit[35]",
    "rsp_flit[36]", "rsp_flit[37]", "rsp_flit[38]", "rsp_flit[39]", "rsp_flit[40]", "rsp_flit[41]", "rsp_flit[42]",
    "rsp_flit[43]", "rsp_flit[44]", "rsp_flit[45]", "rsp_flit[46]", "rsp_flit[47]", "rsp_flit[48]", "rsp_flit[49]",
    "rsp_flit[50]", "rsp_flit[51]", "rsp_flit[52]", "rsp_flit[53]", "rsp_flit[54]", "rsp_flit[55]", "rsp_flit[56]",
    "rsp_flit[57]", "rsp_flit[58]", "rsp_flit[59]", "rsp_flit[60]", "rsp_flit[61]", "rsp_flit[62]", "rsp_flit[63]",
    "dat_header[8]", "dat_header[9]", "dat_header[10]", "dat_header[11]", "dat_header[12]", "dat_header[13]",
    "dat_header[14]", "dat_header[15]", "dat_header[16]", "dat_header[17]", "dat_header[18]", "dat_header[19]",
    "dat_header[20]", "dat_header[21]", "dat_header[22]", "dat_header[23]", "dat_header[24]", "dat_header[25]",
    "dat_header[26]", "dat_header[27]", "dat_header[28]", "dat_header[29]", "dat_header[30]", "dat_header[31]",
    "haddr[0]", "haddr[1]", "htrans[0]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]",
    "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]",
    "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]",
    "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "reserved flit and header fields, word-aligned AHB addresses, htrans[0] (SEQ and NONSEQ are alike) and the upper halves of the 8-bit settings are not read"

[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "every AHB transfer completes in one cycle with OKAY, so hreadyout is always 1 and hresp always 0"

# resets: each pin asserts asynchronously at its two-flop reset synchronizer and is released by it
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each reset reaches only its own reset synchronizer, which releases it in its own clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in scan shift, so the reset pins drive the resets directly and are timed as inputs"

# settings and counters exchange between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.request$*", "u_csr.acknowledge$*", "u_csr.core_running$*"]
reason = "toggle handshake of the settings and counter exchange, and the core's running flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr.settings_hold*"]
gated_by = ["u_csr.u_request_sync.stage2*"]
reason = "the held settings stay stable until the core takes them through its clock gate, enabled by the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_csr.snapshot*"]
gated_by = ["u_csr.u_acknowledge_sync.stage2*"]
reason = "the counter snapshot stays stable until the AHB side copies it through its clock gate, enabled by the synchronized acknowledge toggle"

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
gds = "build/sag_bank/final/sag_bank.gds"
lib = { slow = "build/sag_bank/views/sag_bank_slow.lib", typical = "build/sag_bank/views/sag_bank_typical.lib", fast = "build/sag_bank/views/sag_bank_fast.lib" }

# The chip's M8 straps feed the top's M7 straps where they cross, at a 20 um pitch for each net (flow/power_sources.py
# lists the crossings of the final layout). The banks are fed through the top's grid.
[power]
sources.VDD = [
    ["M7", 3.168, 10.000], ["M7", 3.168, 30.000], ["M7", 3.168, 50.000], ["M7", 3.168, 70.000],
    ["M7", 3.168, 90.000], ["M7", 3.168, 110.000], ["M7", 3.168, 130.000], ["M7", 3.168, 150.000],
    ["M7", 3.168, 170.000], ["M7", 3.168, 190.000], ["M7", 3.168, 210.000], ["M7", 3.168, 230.000],
    ["M7", 3.168, 250.000], ["M7", 3.168, 270.000], ["M7", 13.968, 10.000], ["M7", 13.968, 30.000],
    ["M7", 13.968, 50.000], ["M7", 13.968, 70.000], ["M7", 13.968, 90.000], ["M7", 13.968, 110.000],
    ["M7", 13.968, 130.000], ["M7", 13.968, 150.000], ["M7", 13.968, 170.000], ["M7", 13.968, 190.000],
    ["M7", 13.968, 210.000], ["M7", 13.968, 230.000], ["M7", 13.968, 250.000], ["M7", 13.968, 270.000],
    ["M7", 24.768, 10.000], ["M7", 24.768, 30.000], ["M7", 24.768, 50.000], ["M7", 24.768, 70.000],
    ["M7", 24.768, 90.000], ["M7", 24.768, 110.000], ["M7", 24.768, 130.000], ["M7", 24.768, 150.000],
    ["M7", 24.768, 170.000], ["M7", 24.768, 190.000], ["M7", 24.768, 210.000], ["M7", 24.768, 230.000],
    ["M7", 24.768, 250.000], ["M7", 24.768, 270.000], ["M7", 35.568, 10.000], ["M7", 35.568, 30.000],
    ["M7", 35.568, 50.000], ["M7", 35.568, 70.000], ["M7", 35.568, 90.000], ["M7", 35.568, 110.000],
    ["M7", 35.568, 130.000], ["M7", 35.568, 150.000], ["M7", 35.568, 170.000], ["M7", 35.568, 190.000],
    ["M7", 35.568, 210.000], ["M7", 35.568, 230.000], ["M7", 35.568, 250.000], ["M7", 35.568, 270.000],
    ["M7", 46.368, 10.000], ["M7", 46.368, 30.000], ["M7", 46.368, 50.000], ["M7", 46.368, 70.000],
    ["M7", 46.368, 90.000], ["M7", 46.368, 110.000], ["M7", 46.368, 130.000], ["M7", 46.368, 150.000],
    ["M7", 46.368, 170.000], ["M7", 46.368, 190.000], ["M7", 46.368, 210.000], ["M7", 46.368, 230.000],
    ["M7", 46.368, 250.000], ["M7", 46.368, 270.000], ["M7", 57.168, 10.000], ["M7", 57.168, 30.000],
    ["M7", 57.168, 50.000], ["M7", 57.168, 70.000], ["M7", 57.168, 90.000], ["M7", 57.168, 110.000],
    ["M7", 57.168, 130.000], ["M7", 57.168, 150.000], ["M7", 57.168, 170.000], ["M7", 57.168, 190.000],
    ["M7", 57.168, 210.000], ["M7", 57.168, 230.000], ["M7", 57.168, 250.000], ["M7", 57.168, 270.000],
    ["M7", 67.968, 10.000], ["M7", 67.968, 30.000], ["M7", 67.968, 50.000], ["M7", 67.968, 70.000],
    ["M7", 67.968, 90.000], ["M7", 67.968, 110.000], ["M7", 67.968, 130.000], ["M7", 67.968, 150.000],
    ["M7", 67.968, 170.000], ["M7", 67.968, 190.000], ["M7", 67.968, 210.000], ["M7", 67.968, 230.000],
    ["M7", 67.968, 250.000], ["M7", 67.968, 270.000], ["M7", 78.768, 10.000], ["M7", 78.768, 30.000],
    ["M7", 78.768, 50.000], ["M7", 78.768, 70.000], ["M7", 78.768, 90.000], ["M7", 78.768, 110.000],
    ["M7", 78.768, 130.000], ["M7", 78.768, 150.000], ["M7", 78.768, 170.000], ["M7", 78.768, 190.000],
    ["M7", 78.768, 210.000], ["M7", 78.768, 230.000], ["M7", 78.768, 250.000], ["M7", 78.768, 270.000],
    ["M7", 89.568, 10.000], ["M7", 89.568, 30.000], ["M7", 89.568, 50.000], ["M7", 89.568, 70.000],
    ["M7", 89.568, 90.000], ["M7", 89.568, 110.000], ["M7", 89.568, 130.000], ["M7", 89.568, 150.000],
    ["M7", 89.568, 170.000], ["M7", 89.568, 190.000], ["M7", 89.568, 210.000], ["M7", 89.568, 230.000],
    ["M7", 89.568, 250.000], ["M7", 89.568, 270.000], ["M7", 100.368, 10.000], ["M7", 100.368, 30.000],
    ["M7", 100.368, 50.000], ["M7", 100.368, 70.000], ["M7", 100.368, 90.000], ["M7", 100.368, 110.000],
    ["M7", 100.368, 130.000], ["M7", 100.368, 150.000], ["M7", 100.368, 170.000], ["M7", 100.368, 190.000],
    ["M7", 100.368, 210.000], ["M7", 100.368, 230.000], ["M7", 100.368, 250.000], ["M7", 100.368, 270.000],
    ["M7", 111.168, 10.000], ["M7", 111.168, 30.000], ["M7", 111.168, 50.000], ["M7", 111.168, 70.000],
    ["M7", 111.168, 90.000], ["M7", 111.168, 110.000], ["M7", 111.168, 130.000], ["M7", 121.968, 10.000],
    ["M7", 121.968, 30.000], ["M7", 121.968, 50.000], ["M7", 121.968, 70.000], ["M7", 121.968, 90.000],
    ["M7", 121.968, 110.000], ["M7", 121.968, 130.000], ["M7", 132.768, 10.000], ["M7", 132.768, 30.000],
    ["M7", 132.768, 50.000], ["M7", 132.768, 70.000], ["M7", 132.768, 90.000], ["M7", 132.768, 110.000],
    ["M7", 132.768, 130.000], ["M7", 143.568, 10.000], ["M7", 143.568, 30.000], ["M7", 143.568, 50.000],
    ["M7", 143.568, 70.000], ["M7", 143.568, 90.000], ["M7", 143.568, 110.000], ["M7", 143.568, 130.000],
    ["M7", 154.368, 10.000], ["M7", 154.368, 30.000], ["M7", 154.368, 50.000], ["M7", 154.368, 70.000],
    ["M7", 154.368, 90.000], ["M7", 154.368, 110.000], ["M7", 154.368, 130.000], ["M7", 165.168, 10.000],
    ["M7", 165.168, 30.000], ["M7", 165.168, 50.000], ["M7", 165.168, 70.000], ["M7", 165.168, 90.000],
    ["M7", 165.168, 110.000], ["M7", 165.168, 130.000], ["M7", 175.968, 10.000], ["M7", 175.968, 30.000],
    ["M7", 175.968, 50.000], ["M7", 175.968, 70.000], ["M7", 175.968, 90.000], ["M7", 175.968, 110.000],
    ["M7", 175.968, 130.000], ["M7", 186.768, 10.000], ["M7", 186.768, 30.000], ["M7", 186.768, 50.000],
    ["M7", 186.768, 70.000], ["M7", 186.768, 90.000], ["M7", 186.768, 110.000], ["M7", 186.768, 130.000],
    ["M7", 197.568, 10.000], ["M7", 197.568, 30.000], ["M7", 197.568, 50.000], ["M7", 197.568, 70.000],
    ["M7", 197.568, 90.000], ["M7", 197.568, 110.000], ["M7", 197.568, 130.000], ["M7", 208.368, 10.000],
    ["M7", 208.368, 30.000], ["M7", 208.368, 50.000], ["M7", 208.368, 70.000], ["M7", 208.368, 90.000],
    ["M7", 208.368, 110.000], ["M7", 208.368, 130.000],
]
sources.VSS = [
    ["M7", 2.080, 20.000], ["M7", 2.080, 40.000], ["M7", 2.080, 60.000], ["M7", 2.080, 80.000],
    ["M7", 2.080, 100.000], ["M7", 2.080, 120.000], ["M7", 2.080, 140.000], ["M7", 2.080, 160.000],
    ["M7", 2.080, 180.000], ["M7", 2.080, 200.000], ["M7", 2.080, 220.000], ["M7", 2.080, 240.000],
    ["M7", 2.080, 260.000], ["M7", 12.880, 20.000], ["M7", 12.880, 40.000], ["M7", 12.880, 60.000],
    ["M7", 12.880, 80.000], ["M7", 12.880, 100.000], ["M7", 12.880, 120.000], ["M7", 12.880, 140.000],
    ["M7", 12.880, 160.000], ["M7", 12.880, 180.000], ["M7", 12.880, 200.000], ["M7", 12.880, 220.000],
    ["M7", 12.880, 240.000], ["M7", 12.880, 260.000], ["M7", 23.680, 20.000], ["M7", 23.680, 40.000],
    ["M7", 23.680, 60.000], ["M7", 23.680, 80.000], ["M7", 23.680, 100.000], ["M7", 23.680, 120.000],
    ["M7", 23.680, 140.000], ["M7", 23.680, 160.000], ["M7", 23.680, 180.000], ["M7", 23.680, 200.000],
    ["M7", 23.680, 220.000], ["M7", 23.680, 240.000], ["M7", 23.680, 260.000], ["M7", 34.480, 20.000],
    ["M7", 34.480, 40.000], ["M7", 34.480, 60.000], ["M7", 34.480, 80.000], ["M7", 34.480, 100.000],
    ["M7", 34.480, 120.000], ["M7", 34.480, 140.000], ["M7", 34.480, 160.000], ["M7", 34.480, 180.000],
    ["M7", 34.480, 200.000], ["M7", 34.480, 220.000], ["M7", 34.480, 240.000], ["M7", 34.480, 260.000],
    ["M7", 45.280, 20.000], ["M7", 45.280, 40.000], ["M7", 45.280, 60.000], ["M7", 45.280, 80.000],
    ["M7", 45.280, 100.000], ["M7", 45.280, 120.000], ["M7", 45.280, 140.000], ["M7", 45.280, 160.000],
    ["M7", 45.280, 180.000], ["M7", 45.280, 200.000], ["M7", 45.280, 220.000], ["M7", 45.280, 240.000],
    ["M7", 45.280, 260.000], ["M7", 56.080, 20.000], ["M7", 56.080, 40.000], ["M7", 56.080, 60.000],
    ["M7", 56.080, 80.000], ["M7", 56.080, 100.000], ["M7", 56.080, 120.000], ["M7", 56.080, 140.000],
    ["M7", 56.080, 160.000], ["M7", 56.080, 180.000], ["M7", 56.080, 200.000], ["M7", 56.080, 220.000],
    ["M7", 56.080, 240.000], ["M7", 56.080, 260.000], ["M7", 66.880, 20.000], ["M7", 66.880, 40.000],
    ["M7", 66.880, 60.000], ["M7", 66.880, 80.000], ["M7", 66.880, 100.000], ["M7", 66.880, 120.000],
    ["M7", 66.880, 140.000], ["M7", 66.880, 160.000], ["M7", 66.880, 180.000], ["M7", 66.880, 200.000],
    ["M7", 66.880, 220.000], ["M7", 66.880, 240.000], ["M7", 66.880, 260.000], ["M7", 77.680, 20.000],
    ["M7", 77.680, 40.000], ["M7", 77.680, 60.000], ["M7", 77.680, 80.000], ["M7", 77.680, 100.000],
    ["M7", 77.680, 120.000], ["M7", 77.680, 140.000], ["M7", 77.680, 160.000], ["M7", 77.680, 180.000],
    ["M7", 77.680, 200.000], ["M7", 77.680, 220.000], ["M7", 77.680, 240.000], ["M7", 77.680, 260.000],
    ["M7", 88.480, 20.000], ["M7", 88.480, 40.000], ["M7", 88.480, 60.000], ["M7", 88.480, 80.000],
    ["M7", 88.480, 100.000], ["M7", 88.480, 120.000], ["M7", 88.480, 140.000], ["M7", 88.480, 160.000],
    ["M7", 88.480, 180.000], ["M7", 88.480, 200.000], ["M7", 88.480, 220.000], ["M7", 88.480, 240.000],
    ["M7", 88.480, 260.000], ["M7", 99.280, 20.000], ["M7", 99.280, 40.000], ["M7", 99.280, 60.000],
    ["M7", 99.280, 80.000], ["M7", 99.280, 100.000], ["M7", 99.280, 120.000], ["M7", 99.280, 140.000],
    ["M7", 99.280, 160.000], ["M7", 99.280, 180.000], ["M7", 99.280, 200.000], ["M7", 99.280, 220.000],
    ["M7", 99.280, 240.000], ["M7", 99.280, 260.000], ["M7", 110.080, 20.000], ["M7", 110.080, 40.000],
    ["M7", 110.080, 60.000], ["M7", 110.080, 80.000], ["M7", 110.080, 100.000], ["M7", 110.080, 120.000],
    ["M7", 120.880, 20.000], ["M7", 120.880, 40.000], ["M7", 120.880, 60.000], ["M7", 120.880, 80.000],
    ["M7", 120.880, 100.000], ["M7", 120.880, 120.000], ["M7", 131.680, 20.000], ["M7", 131.680, 40.000],
    ["M7", 131.680, 60.000], ["M7", 131.680, 80.000], ["M7", 131.680, 100.000], ["M7", 131.680, 120.000],
    ["M7", 142.480, 20.000], ["M7", 142.480, 40.000], ["M7", 142.480, 60.000], ["M7", 142.480, 80.000],
    ["M7", 142.480, 100.000], ["M7", 142.480, 120.000], ["M7", 153.280, 20.000], ["M7", 153.280, 40.000],
    ["M7", 153.280, 60.000], ["M7", 153.280, 80.000], ["M7", 153.280, 100.000], ["M7", 153.280, 120.000],
    ["M7", 164.080, 20.000], ["M7", 164.080, 40.000], ["M7", 164.080, 60.000], ["M7", 164.080, 80.000],
    ["M7", 164.080, 100.000], ["M7", 164.080, 120.000], ["M7", 174.880, 20.000], ["M7", 174.880, 40.000],
    ["M7", 174.880, 60.000], ["M7", 174.880, 80.000], ["M7", 174.880, 100.000], ["M7", 174.880, 120.000],
    ["M7", 185.680, 20.000], ["M7", 185.680, 40.000], ["M7", 185.680, 60.000], ["M7", 185.680, 80.000],
    ["M7", 185.680, 100.000], ["M7", 185.680, 120.000], ["M7", 196.480, 20.000], ["M7", 196.480, 40.000],
    ["M7", 196.480, 60.000], ["M7", 196.480, 80.000], ["M7", 196.480, 100.000], ["M7", 196.480, 120.000],
    ["M7", 207.280, 20.000], ["M7", 207.280, 40.000], ["M7", 207.280, 60.000], ["M7", 207.280, 80.000],
    ["M7", 207.280, 100.000], ["M7", 207.280, 120.000],
]
