# the top level in every revision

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
    ["M7", 5.088, 10.000], ["M7", 5.088, 30.000], ["M7", 5.088, 50.000], ["M7", 5.088, 70.000],
    ["M7", 5.088, 90.000], ["M7", 5.088, 110.000], ["M7", 5.088, 130.000], ["M7", 5.088, 150.000],
    ["M7", 5.088, 170.000], ["M7", 5.088, 190.000], ["M7", 5.088, 210.000], ["M7", 5.088, 230.000],
    ["M7", 5.088, 250.000], ["M7", 5.088, 270.000], ["M7", 10.488, 10.000], ["M7", 10.488, 30.000],
    ["M7", 10.488, 50.000], ["M7", 10.488, 70.000], ["M7", 10.488, 90.000], ["M7", 10.488, 110.000],
    ["M7", 10.488, 130.000], ["M7", 10.488, 150.000], ["M7", 10.488, 170.000], ["M7", 10.488, 190.000],
    ["M7", 10.488, 210.000], ["M7", 10.488, 230.000], ["M7", 10.488, 250.000], ["M7", 10.488, 270.000],
    ["M7", 15.888, 10.000], ["M7", 15.888, 30.000], ["M7", 15.888, 50.000], ["M7", 15.888, 70.000],
    ["M7", 15.888, 90.000], ["M7", 15.888, 110.000], ["M7", 15.888, 130.000], ["M7", 15.888, 150.000],
    ["M7", 15.888, 170.000], ["M7", 15.888, 190.000], ["M7", 15.888, 210.000], ["M7", 15.888, 230.000],
    ["M7", 15.888, 250.000], ["M7", 15.888, 270.000], ["M7", 21.288, 10.000], ["M7", 21.288, 30.000],
    ["M7", 21.288, 50.000], ["M7", 21.288, 70.000], ["M7", 21.288, 90.000], ["M7", 21.288, 110.000],
    ["M7", 21.288, 130.000], ["M7", 21.288, 150.000], ["M7", 21.288, 170.000], ["M7", 21.288, 190.000],
    ["M7", 21.288, 210.000], ["M7", 21.288, 230.000], ["M7", 21.288, 250.000], ["M7", 21.288, 270.000],
    ["M7", 26.688, 10.000], ["M7", 26.688, 30.000], ["M7", 26.688, 50.000], ["M7", 26.688, 70.000],
    ["M7", 26.688, 90.000], ["M7", 26.688, 110.000], ["M7", 26.688, 130.000], ["M7", 26.688, 150.000],
    ["M7", 26.688, 170.000], ["M7", 26.688, 190.000], ["M7", 26.688, 210.000], ["M7", 26.688, 230.000],
    ["M7", 26.688, 250.000], ["M7", 26.688, 270.000], ["M7", 32.088, 10.000], ["M7", 32.088, 30.000],
    ["M7", 32.088, 50.000], ["M7", 32.088, 70.000], ["M7", 32.088, 90.000], ["M7", 32.088, 110.000],
    ["M7", 32.088, 130.000], ["M7", 32.088, 150.000], ["M7", 32.088, 170.000], ["M7", 32.088, 190.000],
    ["M7", 32.088, 210.000], ["M7", 32.088, 230.000], ["M7", 32.088, 250.000], ["M7", 32.088, 270.000],
    ["M7", 37.488, 10.000], ["M7", 37.488, 30.000], ["M7", 37.488, 50.000], ["M7", 37.488, 70.000],
    ["M7", 37.488, 90.000], ["M7", 37.488, 110.000], ["M7", 37.488, 130.000], ["M7", 37.488, 150.000],
    ["M7", 37.488, 170.000], ["M7", 37.488, 190.000], ["M7", 37.488, 210.000], ["M7", 37.488, 230.000],
    ["M7", 37.488, 250.000], ["M7", 37.488, 270.000], ["M7", 42.888, 10.000], ["M7", 42.888, 30.000],
    ["M7", 42.888, 50.000], ["M7", 42.888, 70.000], ["M7", 42.888, 90.000], ["M7", 42.888, 110.000],
    ["M7", 42.888, 130.000], ["M7", 42.888, 150.000], ["M7", 42.888, 170.000], ["M7", 42.888, 190.000],
    ["M7", 42.888, 210.000], ["M7", 42.888, 230.000], ["M7", 42.888, 250.000], ["M7", 42.888, 270.000],
    ["M7", 48.288, 10.000], ["M7", 48.288, 30.000], ["M7", 48.288, 50.000], ["M7", 48.288, 70.000],
    ["M7", 48.288, 90.000], ["M7", 48.288, 110.000], ["M7", 48.288, 130.000], ["M7", 48.288, 150.000],
    ["M7", 48.288, 170.000], ["M7", 48.288, 190.000], ["M7", 48.288, 210.000], ["M7", 48.288, 230.000],
    ["M7", 48.288, 250.000], ["M7", 48.288, 270.000], ["M7", 53.688, 10.000], ["M7", 53.688, 30.000],
    ["M7", 53.688, 50.000], ["M7", 53.688, 70.000], ["M7", 53.688, 90.000], ["M7", 53.688, 110.000],
    ["M7", 53.688, 130.000], ["M7", 53.688, 150.000], ["M7", 53.688, 170.000], ["M7", 53.688, 190.000],
    ["M7", 53.688, 210.000], ["M7", 53.688, 230.000], ["M7", 53.688, 250.000], ["M7", 53.688, 270.000],
    ["M7", 59.088, 10.000], ["M7", 59.088, 30.000], ["M7", 59.088, 50.000], ["M7", 59.088, 70.000],
    ["M7", 59.088, 90.000], ["M7", 59.088, 110.000], ["M7", 59.088, 130.000], ["M7", 59.088, 150.000],
    ["M7", 59.088, 170.000], ["M7", 59.088, 190.000], ["M7", 59.088, 210.000], ["M7", 59.088, 230.000],
    ["M7", 59.088, 250.000], ["M7", 59.088, 270.000], ["M7", 64.488, 10.000], ["M7", 64.488, 30.000],
    ["M7", 64.488, 50.000], ["M7", 64.488, 70.000], ["M7", 64.488, 90.000], ["M7", 64.488, 110.000],
    ["M7", 64.488, 130.000], ["M7", 64.488, 150.000], ["M7", 64.488, 170.000], ["M7", 64.488, 190.000],
    ["M7", 64.488, 210.000], ["M7", 64.488, 230.000], ["M7", 64.488, 250.000], ["M7", 64.488, 270.000],
    ["M7", 69.888, 10.000], ["M7", 69.888, 30.000], ["M7", 69.888, 50.000], ["M7", 69.888, 70.000],
    ["M7", 69.888, 90.000], ["M7", 69.888, 110.000], ["M7", 69.888, 130.000], ["M7", 69.888, 150.000],
    ["M7", 69.888, 170.000], ["M7", 69.888, 190.000], ["M7", 69.888, 210.000], ["M7", 69.888, 230.000],
    ["M7", 69.888, 250.000], ["M7", 69.888, 270.000], ["M7", 75.288, 10.000], ["M7", 75.288, 30.000],
    ["M7", 75.288, 50.000], ["M7", 75.288, 70.000], ["M7", 75.288, 90.000], ["M7", 75.288, 110.000],
    ["M7", 75.288, 130.000], ["M7", 75.288, 150.000], ["M7", 75.288, 170.000], ["M7", 75.288, 190.000],
    ["M7", 75.288, 210.000], ["M7", 75.288, 230.000], ["M7", 75.288, 250.000], ["M7", 75.288, 270.000],
    ["M7", 80.688, 10.000], ["M7", 80.688, 30.000], ["M7", 80.688, 50.000], ["M7", 80.688, 70.000],
    ["M7", 80.688, 90.000], ["M7", 80.688, 110.000], ["M7", 80.688, 130.000], ["M7", 80.688, 150.000],
    ["M7", 80.688, 170.000], ["M7", 80.688, 190.000], ["M7", 80.688, 210.000], ["M7", 80.688, 230.000],
    ["M7", 80.688, 250.000], ["M7", 80.688, 270.000], ["M7", 86.088, 10.000], ["M7", 86.088, 30.000],
    ["M7", 86.088, 50.000], ["M7", 86.088, 70.000], ["M7", 86.088, 90.000], ["M7", 86.088, 110.000],
    ["M7", 86.088, 130.000], ["M7", 86.088, 150.000], ["M7", 86.088, 170.000], ["M7", 86.088, 190.000],
    ["M7", 86.088, 210.000], ["M7", 86.088, 230.000], ["M7", 86.088, 250.000], ["M7", 86.088, 270.000],
    ["M7", 91.488, 10.000], ["M7", 91.488, 30.000], ["M7", 91.488, 50.000], ["M7", 91.488, 70.000],
    ["M7", 91.488, 90.000], ["M7", 91.488, 110.000], ["M7", 91.488, 130.000], ["M7", 91.488, 150.000],
    ["M7", 91.488, 170.000], ["M7", 91.488, 190.000], ["M7", 91.488, 210.000], ["M7", 91.488, 230.000],
    ["M7", 91.488, 250.000], ["M7", 91.488, 270.000], ["M7", 96.888, 10.000], ["M7", 96.888, 30.000],
    ["M7", 96.888, 50.000], ["M7", 96.888, 70.000], ["M7", 96.888, 90.000], ["M7", 96.888, 110.000],
    ["M7", 96.888, 130.000], ["M7", 96.888, 150.000], ["M7", 96.888, 170.000], ["M7", 96.888, 190.000],
    ["M7", 96.888, 210.000], ["M7", 96.888, 230.000], ["M7", 96.888, 250.000], ["M7", 96.888, 270.000],
    ["M7", 102.288, 10.000], ["M7", 102.288, 30.000], ["M7", 102.288, 50.000], ["M7", 102.288, 70.000],
    ["M7", 102.288, 90.000], ["M7", 102.288, 110.000], ["M7", 102.288, 130.000], ["M7", 102.288, 150.000],
    ["M7", 102.288, 170.000], ["M7", 102.288, 190.000], ["M7", 102.288, 210.000], ["M7", 102.288, 230.000],
    ["M7", 102.288, 250.000], ["M7", 102.288, 270.000], ["M7", 107.688, 10.000], ["M7", 107.688, 30.000],
    ["M7", 107.688, 50.000], ["M7", 107.688, 70.000], ["M7", 107.688, 90.000], ["M7", 107.688, 110.000],
    ["M7", 107.688, 130.000], ["M7", 113.088, 10.000], ["M7", 113.088, 30.000], ["M7", 113.088, 50.000],
    ["M7", 113.088, 70.000], ["M7", 113.088, 90.000], ["M7", 113.088, 110.000], ["M7", 113.088, 130.000],
    ["M7", 118.488, 10.000], ["M7", 118.488, 30.000], ["M7", 118.488, 50.000], ["M7", 118.488, 70.000],
    ["M7", 118.488, 90.000], ["M7", 118.488, 110.000], ["M7", 118.488, 130.000], ["M7", 123.888, 10.000],
    ["M7", 123.888, 30.000], ["M7", 123.888, 50.000], ["M7", 123.888, 70.000], ["M7", 123.888, 90.000],
    ["M7", 123.888, 110.000], ["M7", 123.888, 130.000], ["M7", 129.288, 10.000], ["M7", 129.288, 30.000],
    ["M7", 129.288, 50.000], ["M7", 129.288, 70.000], ["M7", 129.288, 90.000], ["M7", 129.288, 110.000],
    ["M7", 129.288, 130.000], ["M7", 134.688, 10.000], ["M7", 134.688, 30.000], ["M7", 134.688, 50.000],
    ["M7", 134.688, 70.000], ["M7", 134.688, 90.000], ["M7", 134.688, 110.000], ["M7", 134.688, 130.000],
    ["M7", 140.088, 10.000], ["M7", 140.088, 30.000], ["M7", 140.088, 50.000], ["M7", 140.088, 70.000],
    ["M7", 140.088, 90.000], ["M7", 140.088, 110.000], ["M7", 140.088, 130.000], ["M7", 145.488, 10.000],
    ["M7", 145.488, 30.000], ["M7", 145.488, 50.000], ["M7", 145.488, 70.000], ["M7", 145.488, 90.000],
    ["M7", 145.488, 110.000], ["M7", 145.488, 130.000], ["M7", 150.888, 10.000], ["M7", 150.888, 30.000],
    ["M7", 150.888, 50.000], ["M7", 150.888, 70.000], ["M7", 150.888, 90.000], ["M7", 150.888, 110.000],
    ["M7", 150.888, 130.000], ["M7", 156.288, 10.000], ["M7", 156.288, 30.000], ["M7", 156.288, 50.000],
    ["M7", 156.288, 70.000], ["M7", 156.288, 90.000], ["M7", 156.288, 110.000], ["M7", 156.288, 130.000],
    ["M7", 161.688, 10.000], ["M7", 161.688, 30.000], ["M7", 161.688, 50.000], ["M7", 161.688, 70.000],
    ["M7", 161.688, 90.000], ["M7", 161.688, 110.000], ["M7", 161.688, 130.000], ["M7", 167.088, 10.000],
    ["M7", 167.088, 30.000], ["M7", 167.088, 50.000], ["M7", 167.088, 70.000], ["M7", 167.088, 90.000],
    ["M7", 167.088, 110.000], ["M7", 167.088, 130.000], ["M7", 172.488, 10.000], ["M7", 172.488, 30.000],
    ["M7", 172.488, 50.000], ["M7", 172.488, 70.000], ["M7", 172.488, 90.000], ["M7", 172.488, 110.000],
    ["M7", 172.488, 130.000], ["M7", 177.888, 10.000], ["M7", 177.888, 30.000], ["M7", 177.888, 50.000],
    ["M7", 177.888, 70.000], ["M7", 177.888, 90.000], ["M7", 177.888, 110.000], ["M7", 177.888, 130.000],
    ["M7", 183.288, 10.000], ["M7", 183.288, 30.000], ["M7", 183.288, 50.000], ["M7", 183.288, 70.000],
    ["M7", 183.288, 90.000], ["M7", 183.288, 110.000], ["M7", 183.288, 130.000], ["M7", 188.688, 10.000],
    ["M7", 188.688, 30.000], ["M7", 188.688, 50.000], ["M7", 188.688, 70.000], ["M7", 188.688, 90.000],
    ["M7", 188.688, 110.000], ["M7", 188.688, 130.000], ["M7", 194.088, 10.000], ["M7", 194.088, 30.000],
    ["M7", 194.088, 50.000], ["M7", 194.088, 70.000], ["M7", 194.088, 90.000], ["M7", 194.088, 110.000],
    ["M7", 194.088, 130.000], ["M7", 199.488, 10.000], ["M7", 199.488, 30.000], ["M7", 199.488, 50.000],
    ["M7", 199.488, 70.000], ["M7", 199.488, 90.000], ["M7", 199.488, 110.000], ["M7", 199.488, 130.000],
    ["M7", 204.888, 10.000], ["M7", 204.888, 30.000], ["M7", 204.888, 50.000], ["M7", 204.888, 70.000],
    ["M7", 204.888, 90.000], ["M7", 204.888, 110.000], ["M7", 204.888, 130.000], ["M7", 210.288, 10.000],
    ["M7", 210.288, 30.000], ["M7", 210.288, 50.000], ["M7", 210.288, 70.000], ["M7", 210.288, 90.000],
    ["M7", 210.288, 110.000], ["M7", 210.288, 130.000],
]
sources.VSS = [
    ["M7", 4.000, 20.000], ["M7", 4.000, 40.000], ["M7", 4.000, 60.000], ["M7", 4.000, 80.000],
    ["M7", 4.000, 100.000], ["M7", 4.000, 120.000], ["M7", 4.000, 140.000], ["M7", 4.000, 160.000],
    ["M7", 4.000, 180.000], ["M7", 4.000, 200.000], ["M7", 4.000, 220.000], ["M7", 4.000, 240.000],
    ["M7", 4.000, 260.000], ["M7", 9.400, 20.000], ["M7", 9.400, 40.000], ["M7", 9.400, 60.000],
    ["M7", 9.400, 80.000], ["M7", 9.400, 100.000], ["M7", 9.400, 120.000], ["M7", 9.400, 140.000],
    ["M7", 9.400, 160.000], ["M7", 9.400, 180.000], ["M7", 9.400, 200.000], ["M7", 9.400, 220.000],
    ["M7", 9.400, 240.000], ["M7", 9.400, 260.000], ["M7", 14.800, 20.000], ["M7", 14.800, 40.000],
    ["M7", 14.800, 60.000], ["M7", 14.800, 80.000], ["M7", 14.800, 100.000], ["M7", 14.800, 120.000],
    ["M7", 14.800, 140.000], ["M7", 14.800, 160.000], ["M7", 14.800, 180.000], ["M7", 14.800, 200.000],
    ["M7", 14.800, 220.000], ["M7", 14.800, 240.000], ["M7", 14.800, 260.000], ["M7", 20.200, 20.000],
    ["M7", 20.200, 40.000], ["M7", 20.200, 60.000], ["M7", 20.200, 80.000], ["M7", 20.200, 100.000],
    ["M7", 20.200, 120.000], ["M7", 20.200, 140.000], ["M7", 20.200, 160.000], ["M7", 20.200, 180.000],
    ["M7", 20.200, 200.000], ["M7", 20.200, 220.000], ["M7", 20.200, 240.000], ["M7", 20.200, 260.000],
    ["M7", 25.600, 20.000], ["M7", 25.600, 40.000], ["M7", 25.600, 60.000], ["M7", 25.600, 80.000],
    ["M7", 25.600, 100.000], ["M7", 25.600, 120.000], ["M7", 25.600, 140.000], ["M7", 25.600, 160.000],
    ["M7", 25.600, 180.000], ["M7", 25.600, 200.000], ["M7", 25.600, 220.000], ["M7", 25.600, 240.000],
    ["M7", 25.600, 260.000], ["M7", 31.000, 20.000], ["M7", 31.000, 40.000], ["M7", 31.000, 60.000],
    ["M7", 31.000, 80.000], ["M7", 31.000, 100.000], ["M7", 31.000, 120.000], ["M7", 31.000, 140.000],
    ["M7", 31.000, 160.000], ["M7", 31.000, 180.000], ["M7", 31.000, 200.000], ["M7", 31.000, 220.000],
    ["M7", 31.000, 240.000], ["M7", 31.000, 260.000], ["M7", 36.400, 20.000], ["M7", 36.400, 40.000],
    ["M7", 36.400, 60.000], ["M7", 36.400, 80.000], ["M7", 36.400, 100.000], ["M7", 36.400, 120.000],
    ["M7", 36.400, 140.000], ["M7", 36.400, 160.000], ["M7", 36.400, 180.000], ["M7", 36.400, 200.000],
    ["M7", 36.400, 220.000], ["M7", 36.400, 240.000], ["M7", 36.400, 260.000], ["M7", 41.800, 20.000],
    ["M7", 41.800, 40.000], ["M7", 41.800, 60.000], ["M7", 41.800, 80.000], ["M7", 41.800, 100.000],
    ["M7", 41.800, 120.000], ["M7", 41.800, 140.000], ["M7", 41.800, 160.000], ["M7", 41.800, 180.000],
    ["M7", 41.800, 200.000], ["M7", 41.800, 220.000], ["M7", 41.800, 240.000], ["M7", 41.800, 260.000],
    ["M7", 47.200, 20.000], ["M7", 47.200, 40.000], ["M7", 47.200, 60.000], ["M7", 47.200, 80.000],
    ["M7", 47.200, 100.000], ["M7", 47.200, 120.000], ["M7", 47.200, 140.000], ["M7", 47.200, 160.000],
    ["M7", 47.200, 180.000], ["M7", 47.200, 200.000], ["M7", 47.200, 220.000], ["M7", 47.200, 240.000],
    ["M7", 47.200, 260.000], ["M7", 52.600, 20.000], ["M7", 52.600, 40.000], ["M7", 52.600, 60.000],
    ["M7", 52.600, 80.000], ["M7", 52.600, 100.000], ["M7", 52.600, 120.000], ["M7", 52.600, 140.000],
    ["M7", 52.600, 160.000], ["M7", 52.600, 180.000], ["M7", 52.600, 200.000], ["M7", 52.600, 220.000],
    ["M7", 52.600, 240.000], ["M7", 52.600, 260.000], ["M7", 58.000, 20.000], ["M7", 58.000, 40.000],
    ["M7", 58.000, 60.000], ["M7", 58.000, 80.000], ["M7", 58.000, 100.000], ["M7", 58.000, 120.000],
    ["M7", 58.000, 140.000], ["M7", 58.000, 160.000], ["M7", 58.000, 180.000], ["M7", 58.000, 200.000],
    ["M7", 58.000, 220.000], ["M7", 58.000, 240.000], ["M7", 58.000, 260.000], ["M7", 63.400, 20.000],
    ["M7", 63.400, 40.000], ["M7", 63.400, 60.000], ["M7", 63.400, 80.000], ["M7", 63.400, 100.000],
    ["M7", 63.400, 120.000], ["M7", 63.400, 140.000], ["M7", 63.400, 160.000], ["M7", 63.400, 180.000],
    ["M7", 63.400, 200.000], ["M7", 63.400, 220.000], ["M7", 63.400, 240.000], ["M7", 63.400, 260.000],
    ["M7", 68.800, 20.000], ["M7", 68.800, 40.000], ["M7", 68.800, 60.000], ["M7", 68.800, 80.000],
    ["M7", 68.800, 100.000], ["M7", 68.800, 120.000], ["M7", 68.800, 140.000], ["M7", 68.800, 160.000],
    ["M7", 68.800, 180.000], ["M7", 68.800, 200.000], ["M7", 68.800, 220.000], ["M7", 68.800, 240.000],
    ["M7", 68.800, 260.000], ["M7", 74.200, 20.000], ["M7", 74.200, 40.000], ["M7", 74.200, 60.000],
    ["M7", 74.200, 80.000], ["M7", 74.200, 100.000], ["M7", 74.200, 120.000], ["M7", 74.200, 140.000],
    ["M7", 74.200, 160.000], ["M7", 74.200, 180.000], ["M7", 74.200, 200.000], ["M7", 74.200, 220.000],
    ["M7", 74.200, 240.000], ["M7", 74.200, 260.000], ["M7", 79.600, 20.000], ["M7", 79.600, 40.000],
    ["M7", 79.600, 60.000], ["M7", 79.600, 80.000], ["M7", 79.600, 100.000], ["M7", 79.600, 120.000],
    ["M7", 79.600, 140.000], ["M7", 79.600, 160.000], ["M7", 79.600, 180.000], ["M7", 79.600, 200.000],
    ["M7", 79.600, 220.000], ["M7", 79.600, 240.000], ["M7", 79.600, 260.000], ["M7", 85.000, 20.000],
    ["M7", 85.000, 40.000], ["M7", 85.000, 60.000], ["M7", 85.000, 80.000], ["M7", 85.000, 100.000],
    ["M7", 85.000, 120.000], ["M7", 85.000, 140.000], ["M7", 85.000, 160.000], ["M7", 85.000, 180.000],
    ["M7", 85.000, 200.000], ["M7", 85.000, 220.000], ["M7", 85.000, 240.000], ["M7", 85.000, 260.000],
    ["M7", 90.400, 20.000], ["M7", 90.400, 40.000], ["M7", 90.400, 60.000], ["M7", 90.400, 80.000],
    ["M7", 90.400, 100.000], ["M7", 90.400, 120.000], ["M7", 90.400, 140.000], ["M7", 90.400, 160.000],
    ["M7", 90.400, 180.000], ["M7", 90.400, 200.000], ["M7", 90.400, 220.000], ["M7", 90.400, 240.000],
    ["M7", 90.400, 260.000], ["M7", 95.800, 20.000], ["M7", 95.800, 40.000], ["M7", 95.800, 60.000],
    ["M7", 95.800, 80.000], ["M7", 95.800, 100.000], ["M7", 95.800, 120.000], ["M7", 95.800, 140.000],
    ["M7", 95.800, 160.000], ["M7", 95.800, 180.000], ["M7", 95.800, 200.000], ["M7", 95.800, 220.000],
    ["M7", 95.800, 240.000], ["M7", 95.800, 260.000], ["M7", 101.200, 20.000], ["M7", 101.200, 40.000],
    ["M7", 101.200, 60.000], ["M7", 101.200, 80.000], ["M7", 101.200, 100.000], ["M7", 101.200, 120.000],
    ["M7", 101.200, 140.000], ["M7", 101.200, 160.000], ["M7", 101.200, 180.000], ["M7", 101.200, 200.000],
    ["M7", 101.200, 220.000], ["M7", 101.200, 240.000], ["M7", 101.200, 260.000], ["M7", 106.600, 20.000],
    ["M7", 106.600, 40.000], ["M7", 106.600, 60.000], ["M7", 106.600, 80.000], ["M7", 106.600, 100.000],
    ["M7", 106.600, 120.000], ["M7", 106.600, 140.000], ["M7", 106.600, 160.000], ["M7", 106.600, 180.000],
    ["M7", 106.600, 200.000], ["M7", 106.600, 220.000], ["M7", 106.600, 240.000], ["M7", 106.600, 260.000],
    ["M7", 112.000, 20.000], ["M7", 112.000, 40.000], ["M7", 112.000, 60.000], ["M7", 112.000, 80.000],
    ["M7", 112.000, 100.000], ["M7", 112.000, 120.000], ["M7", 117.400, 20.000], ["M7", 117.400, 40.000],
    ["M7", 117.400, 60.000], ["M7", 117.400, 80.000], ["M7", 117.400, 100.000], ["M7", 117.400, 120.000],
    ["M7", 122.800, 20.000], ["M7", 122.800, 40.000], ["M7", 122.800, 60.000], ["M7", 122.800, 80.000],
    ["M7", 122.800, 100.000], ["M7", 122.800, 120.000], ["M7", 128.200, 20.000], ["M7", 128.200, 40.000],
    ["M7", 128.200, 60.000], ["M7", 128.200, 80.000], ["M7", 128.200, 100.000], ["M7", 128.200, 120.000],
    ["M7", 133.600, 20.000], ["M7", 133.600, 40.000], ["M7", 133.600, 60.000], ["M7", 133.600, 80.000],
    ["M7", 133.600, 100.000], ["M7", 133.600, 120.000], ["M7", 139.000, 20.000], ["M7", 139.000, 40.000],
    ["M7", 139.000, 60.000], ["M7", 139.000, 80.000], ["M7", 139.000, 100.000], ["M7", 139.000, 120.000],
    ["M7", 144.400, 20.000], ["M7", 144.400, 40.000], ["M7", 144.400, 60.000], ["M7", 144.400, 80.000],
    ["M7", 144.400, 100.000], ["M7", 144.400, 120.000], ["M7", 149.800, 20.000], ["M7", 149.800, 40.000],
    ["M7", 149.800, 60.000], ["M7", 149.800, 80.000], ["M7", 149.800, 100.000], ["M7", 149.800, 120.000],
    ["M7", 155.200, 20.000], ["M7", 155.200, 40.000], ["M7", 155.200, 60.000], ["M7", 155.200, 80.000],
    ["M7", 155.200, 100.000], ["M7", 155.200, 120.000], ["M7", 160.600, 20.000], ["M7", 160.600, 40.000],
    ["M7", 160.600, 60.000], ["M7", 160.600, 80.000], ["M7", 160.600, 100.000], ["M7", 160.600, 120.000],
    ["M7", 166.000, 20.000], ["M7", 166.000, 40.000], ["M7", 166.000, 60.000], ["M7", 166.000, 80.000],
    ["M7", 166.000, 100.000], ["M7", 166.000, 120.000], ["M7", 171.400, 20.000], ["M7", 171.400, 40.000],
    ["M7", 171.400, 60.000], ["M7", 171.400, 80.000], ["M7", 171.400, 100.000], ["M7", 171.400, 120.000],
    ["M7", 176.800, 20.000], ["M7", 176.800, 40.000], ["M7", 176.800, 60.000], ["M7", 176.800, 80.000],
    ["M7", 176.800, 100.000], ["M7", 176.800, 120.000], ["M7", 182.200, 20.000], ["M7", 182.200, 40.000],
    ["M7", 182.200, 60.000], ["M7", 182.200, 80.000], ["M7", 182.200, 100.000], ["M7", 182.200, 120.000],
    ["M7", 187.600, 20.000], ["M7", 187.600, 40.000], ["M7", 187.600, 60.000], ["M7", 187.600, 80.000],
    ["M7", 187.600, 100.000], ["M7", 187.600, 120.000], ["M7", 193.000, 20.000], ["M7", 193.000, 40.000],
    ["M7", 193.000, 60.000], ["M7", 193.000, 80.000], ["M7", 193.000, 100.000], ["M7", 193.000, 120.000],
    ["M7", 198.400, 20.000], ["M7", 198.400, 40.000], ["M7", 198.400, 60.000], ["M7", 198.400, 80.000],
    ["M7", 198.400, 100.000], ["M7", 198.400, 120.000], ["M7", 203.800, 20.000], ["M7", 203.800, 40.000],
    ["M7", 203.800, 60.000], ["M7", 203.800, 80.000], ["M7", 203.800, 100.000], ["M7", 203.800, 120.000],
    ["M7", 209.200, 20.000], ["M7", 209.200, 40.000], ["M7", 209.200, 60.000], ["M7", 209.200, 80.000],
    ["M7", 209.200, 100.000], ["M7", 209.200, 120.000],
]
