# the bank in every grade

# scan flops are swapped in after the floorplan and chained after the first placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are chained by place after the first placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the bank resets only from its synchronized rst_n, so it has no reset bypass for test_mode to select"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macro_models/fakeregfile_32x46.sv"]

# the header store's macro, in the top's RTL that the bench runs around the bank
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macro_models/fakeram7_128x64.sv"]
