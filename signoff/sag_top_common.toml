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

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macro_models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macro_models/fakeregfile_32x46.sv"]
