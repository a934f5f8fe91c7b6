include = ["signoff/sag_top_g1000.limits.toml", "signoff/sag_top_bench.toml", "signoff/sag_top_common.toml"]
design = "build/eco/g1000/tree/design.json"
patience = 3

[files]
synth = "build/g1000/sag_top/synth/sag_top.v"
def = "build/g1000/sag_top/final/sag_top.def"
gds = "build/g1000/sag_top/final/sag_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/sag_top.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/sag_top.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[macro]]
name = "sag_bank"
lef = "build/g1000/sag_bank/views/sag_bank.lef"
gds = "build/g1000/sag_bank/final/sag_bank.gds"
lib = { slow = "build/g1000/sag_bank/views/sag_bank_slow.lib", typical = "build/g1000/sag_bank/views/sag_bank_typical.lib", fast = "build/g1000/sag_bank/views/sag_bank_fast.lib" }

# The chip's M8 straps feed the top's M7 straps where they cross, at a 20 um pitch for each net (flow/power_sources.py
# lists the crossings of the final layout). The banks are fed through the top's grid.
[power]
workload = "test=workload +period_ns=1.0"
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
    ["M7", 37.488, 250.000], ["M7", 37.488, 270.000], ["M7", 41.056, 10.000], ["M7", 41.056, 30.000],
    ["M7", 41.056, 50.000], ["M7", 41.056, 70.000], ["M7", 41.056, 90.000], ["M7", 41.056, 110.000],
    ["M7", 41.056, 130.000], ["M7", 41.056, 150.000], ["M7", 41.056, 170.000], ["M7", 41.056, 190.000],
    ["M7", 41.056, 210.000], ["M7", 41.056, 230.000], ["M7", 41.056, 250.000], ["M7", 41.056, 270.000],
    ["M7", 42.888, 10.000], ["M7", 42.888, 30.000], ["M7", 42.888, 50.000], ["M7", 42.888, 70.000],
    ["M7", 42.888, 90.000], ["M7", 42.888, 110.000], ["M7", 42.888, 130.000], ["M7", 42.888, 150.000],
    ["M7", 42.888, 170.000], ["M7", 42.888, 190.000], ["M7", 42.888, 210.000], ["M7", 42.888, 230.000],
    ["M7", 42.888, 250.000], ["M7", 42.888, 270.000], ["M7", 48.288, 10.000], ["M7", 48.288, 30.000],
    ["M7", 48.288, 50.000], ["M7", 48.288, 70.000], ["M7", 48.288, 90.000], ["M7", 48.288, 110.000],
    ["M7", 48.288, 130.000], ["M7", 48.288, 150.000], ["M7", 48.288, 170.000], ["M7", 48.288, 190.000],
    ["M7", 48.288, 210.000], ["M7", 48.288, 230.000], ["M7", 48.288, 250.000], ["M7", 48.288, 270.000],
    ["M7", 53.688, 10.000], ["M7", 53.688, 30.000], ["M7", 53.688, 50.000], ["M7", 53.688, 70.000],
    ["M7", 53.688, 90.000], ["M7", 53.688, 110.000], ["M7", 53.688, 130.000], ["M7", 53.688, 150.000],
    ["M7", 53.688, 170.000], ["M7", 53.688, 190.000], ["M7", 53.688, 210.000], ["M7", 53.688, 230.000],
    ["M7", 53.688, 250.000], ["M7", 53.688, 270.000], ["M7", 59.088, 10.000], ["M7", 59.088, 30.000],
    ["M7", 59.088, 50.000], ["M7", 59.088, 70.000], ["M7", 59.088, 90.000], ["M7", 59.088, 110.000],
    ["M7", 59.088, 130.000], ["M7", 59.088, 150.000], ["M7", 59.088, 170.000], ["M7", 59.088, 190.000],
    ["M7", 59.088, 210.000], ["M7", 59.088, 230.000], ["M7", 59.088, 250.000], ["M7", 59.088, 270.000],
    ["M7", 64.488, 10.000], ["M7", 64.488, 30.000], ["M7", 64.488, 50.000], ["M7", 64.488, 70.000],
    ["M7", 64.488, 90.000], ["M7", 64.488, 110.000], ["M7", 64.488, 130.000], ["M7", 64.488, 150.000],
    ["M7", 64.488, 170.000], ["M7", 64.488, 190.000], ["M7", 64.488, 210.000], ["M7", 64.488, 230.000],
    ["M7", 64.488, 250.000], ["M7", 64.488, 270.000], ["M7", 69.888, 10.000], ["M7", 69.888, 30.000],
    ["M7", 69.888, 50.000], ["M7", 69.888, 70.000], ["M7", 69.888, 90.000], ["M7", 69.888, 110.000],
    ["M7", 69.888, 130.000], ["M7", 69.888, 150.000], ["M7", 69.888, 170.000], ["M7", 69.888, 190.000],
    ["M7", 69.888, 210.000], ["M7", 69.888, 230.000], ["M7", 69.888, 250.000], ["M7", 69.888, 270.000],
    ["M7", 75.288, 10.000], ["M7", 75.288, 30.000], ["M7", 75.288, 50.000], ["M7", 75.288, 70.000],
    ["M7", 75.288, 90.000], ["M7", 75.288, 110.000], ["M7", 75.288, 130.000], ["M7", 75.288, 150.000],
    ["M7", 75.288, 170.000], ["M7", 75.288, 190.000], ["M7", 75.288, 210.000], ["M7", 75.288, 230.000],
    ["M7", 75.288, 250.000], ["M7", 75.288, 270.000], ["M7", 80.688, 10.000], ["M7", 80.688, 30.000],
    ["M7", 80.688, 50.000], ["M7", 80.688, 70.000], ["M7", 80.688, 90.000], ["M7", 80.688, 110.000],
    ["M7", 80.688, 130.000], ["M7", 80.688, 150.000], ["M7", 80.688, 170.000], ["M7", 80.688, 190.000],
    ["M7", 80.688, 210.000], ["M7", 80.688, 230.000], ["M7", 80.688, 250.000], ["M7", 80.688, 270.000],
    ["M7", 86.088, 10.000], ["M7", 86.088, 30.000], ["M7", 86.088, 50.000], ["M7", 86.088, 70.000],
    ["M7", 86.088, 90.000], ["M7", 86.088, 110.000], ["M7", 86.088, 130.000], ["M7", 86.088, 150.000],
    ["M7", 86.088, 170.000], ["M7", 86.088, 190.000], ["M7", 86.088, 210.000], ["M7", 86.088, 230.000],
    ["M7", 86.088, 250.000], ["M7", 86.088, 270.000], ["M7", 91.488, 10.000], ["M7", 91.488, 30.000],
    ["M7", 91.488, 50.000], ["M7", 91.488, 70.000], ["M7", 91.488, 90.000], ["M7", 91.488, 110.000],
    ["M7", 91.488, 130.000], ["M7", 91.488, 150.000], ["M7", 91.488, 170.000], ["M7", 91.488, 190.000],
    ["M7", 91.488, 210.000], ["M7", 91.488, 230.000], ["M7", 91.488, 250.000], ["M7", 91.488, 270.000],
    ["M7", 96.888, 10.000], ["M7", 96.888, 30.000], ["M7", 96.888, 50.000], ["M7", 96.888, 70.000],
    ["M7", 96.888, 90.000], ["M7", 96.888, 110.000], ["M7", 96.888, 130.000], ["M7", 96.888, 150.000],
    ["M7", 96.888, 170.000], ["M7", 96.888, 190.000], ["M7", 96.888, 210.000], ["M7", 96.888, 230.000],
    ["M7", 96.888, 250.000], ["M7", 96.888, 270.000], ["M7", 102.288, 10.000], ["M7", 102.288, 30.000],
    ["M7", 102.288, 50.000], ["M7", 102.288, 70.000], ["M7", 102.288, 90.000], ["M7", 102.288, 110.000],
    ["M7", 102.288, 130.000], ["M7", 102.288, 150.000], ["M7", 102.288, 170.000], ["M7", 102.288, 190.000],
    ["M7", 102.288, 210.000], ["M7", 102.288, 230.000], ["M7", 102.288, 250.000], ["M7", 102.288, 270.000],
    ["M7", 107.688, 10.000], ["M7", 107.688, 30.000], ["M7", 107.688, 50.000], ["M7", 107.688, 70.000],
    ["M7", 107.688, 90.000], ["M7", 107.688, 110.000], ["M7", 107.688, 130.000], ["M7", 113.088, 10.000],
    ["M7", 113.088, 30.000], ["M7", 113.088, 50.000], ["M7", 113.088, 70.000], ["M7", 113.088, 90.000],
    ["M7", 113.088, 110.000], ["M7", 113.088, 130.000], ["M7", 118.488, 10.000], ["M7", 118.488, 30.000],
    ["M7", 118.488, 50.000], ["M7", 118.488, 70.000], ["M7", 118.488, 90.000], ["M7", 118.488, 110.000],
    ["M7", 118.488, 130.000], ["M7", 123.888, 10.000], ["M7", 123.888, 30.000], ["M7", 123.888, 50.000],
    ["M7", 123.888, 70.000], ["M7", 123.888, 90.000], ["M7", 123.888, 110.000], ["M7", 123.888, 130.000],
    ["M7", 129.288, 10.000], ["M7", 129.288, 30.000], ["M7", 129.288, 50.000], ["M7", 129.288, 70.000],
    ["M7", 129.288, 90.000], ["M7", 129.288, 110.000], ["M7", 129.288, 130.000], ["M7", 134.688, 10.000],
    ["M7", 134.688, 30.000], ["M7", 134.688, 50.000], ["M7", 134.688, 70.000], ["M7", 134.688, 90.000],
    ["M7", 134.688, 110.000], ["M7", 134.688, 130.000], ["M7", 140.088, 10.000], ["M7", 140.088, 30.000],
    ["M7", 140.088, 50.000], ["M7", 140.088, 70.000], ["M7", 140.088, 90.000], ["M7", 140.088, 110.000],
    ["M7", 140.088, 130.000], ["M7", 145.488, 10.000], ["M7", 145.488, 30.000], ["M7", 145.488, 50.000],
    ["M7", 145.488, 70.000], ["M7", 145.488, 90.000], ["M7", 145.488, 110.000], ["M7", 145.488, 130.000],
    ["M7", 150.888, 10.000], ["M7", 150.888, 30.000], ["M7", 150.888, 50.000], ["M7", 150.888, 70.000],
    ["M7", 150.888, 90.000], ["M7", 150.888, 110.000], ["M7", 150.888, 130.000], ["M7", 156.288, 10.000],
    ["M7", 156.288, 30.000], ["M7", 156.288, 50.000], ["M7", 156.288, 70.000], ["M7", 156.288, 90.000],
    ["M7", 156.288, 110.000], ["M7", 156.288, 130.000], ["M7", 161.688, 10.000], ["M7", 161.688, 30.000],
    ["M7", 161.688, 50.000], ["M7", 161.688, 70.000], ["M7", 161.688, 90.000], ["M7", 161.688, 110.000],
    ["M7", 161.688, 130.000], ["M7", 167.088, 10.000], ["M7", 167.088, 30.000], ["M7", 167.088, 50.000],
    ["M7", 167.088, 70.000], ["M7", 167.088, 90.000], ["M7", 167.088, 110.000], ["M7", 167.088, 130.000],
    ["M7", 172.488, 10.000], ["M7", 172.488, 30.000], ["M7", 172.488, 50.000], ["M7", 172.488, 70.000],
    ["M7", 172.488, 90.000], ["M7", 172.488, 110.000], ["M7", 172.488, 130.000], ["M7", 177.888, 10.000],
    ["M7", 177.888, 30.000], ["M7", 177.888, 50.000], ["M7", 177.888, 70.000], ["M7", 177.888, 90.000],
    ["M7", 177.888, 110.000], ["M7", 177.888, 130.000], ["M7", 183.288, 10.000], ["M7", 183.288, 30.000],
    ["M7", 183.288, 50.000], ["M7", 183.288, 70.000], ["M7", 183.288, 90.000], ["M7", 183.288, 110.000],
    ["M7", 183.288, 130.000], ["M7", 188.688, 10.000], ["M7", 188.688, 30.000], ["M7", 188.688, 50.000],
    ["M7", 188.688, 70.000], ["M7", 188.688, 90.000], ["M7", 188.688, 110.000], ["M7", 188.688, 130.000],
    ["M7", 194.088, 10.000], ["M7", 194.088, 30.000], ["M7", 194.088, 50.000], ["M7", 194.088, 70.000],
    ["M7", 194.088, 90.000], ["M7", 194.088, 110.000], ["M7", 194.088, 130.000], ["M7", 199.488, 10.000],
    ["M7", 199.488, 30.000], ["M7", 199.488, 50.000], ["M7", 199.488, 70.000], ["M7", 199.488, 90.000],
    ["M7", 199.488, 110.000], ["M7", 199.488, 130.000], ["M7", 204.888, 10.000], ["M7", 204.888, 30.000],
    ["M7", 204.888, 50.000], ["M7", 204.888, 70.000], ["M7", 204.888, 90.000], ["M7", 204.888, 110.000],
    ["M7", 204.888, 130.000], ["M7", 210.288, 10.000], ["M7", 210.288, 30.000], ["M7", 210.288, 50.000],
    ["M7", 210.288, 70.000], ["M7", 210.288, 90.000], ["M7", 210.288, 110.000], ["M7", 210.288, 130.000],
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
    ["M7", 173.232, 20.000], ["M7", 173.232, 40.000], ["M7", 173.232, 60.000], ["M7", 173.232, 80.000],
    ["M7", 173.232, 100.000], ["M7", 173.232, 120.000], ["M7", 176.800, 20.000], ["M7", 176.800, 40.000],
    ["M7", 176.800, 60.000], ["M7", 176.800, 80.000], ["M7", 176.800, 100.000], ["M7", 176.800, 120.000],
    ["M7", 182.200, 20.000], ["M7", 182.200, 40.000], ["M7", 182.200, 60.000], ["M7", 182.200, 80.000],
    ["M7", 182.200, 100.000], ["M7", 182.200, 120.000], ["M7", 187.600, 20.000], ["M7", 187.600, 40.000],
    ["M7", 187.600, 60.000], ["M7", 187.600, 80.000], ["M7", 187.600, 100.000], ["M7", 187.600, 120.000],
    ["M7", 193.000, 20.000], ["M7", 193.000, 40.000], ["M7", 193.000, 60.000], ["M7", 193.000, 80.000],
    ["M7", 193.000, 100.000], ["M7", 193.000, 120.000], ["M7", 198.400, 20.000], ["M7", 198.400, 40.000],
    ["M7", 198.400, 60.000], ["M7", 198.400, 80.000], ["M7", 198.400, 100.000], ["M7", 198.400, 120.000],
    ["M7", 203.800, 20.000], ["M7", 203.800, 40.000], ["M7", 203.800, 60.000], ["M7", 203.800, 80.000],
    ["M7", 203.800, 100.000], ["M7", 203.800, 120.000], ["M7", 209.200, 20.000], ["M7", 209.200, 40.000],
    ["M7", 209.200, 60.000], ["M7", 209.200, 80.000], ["M7", 209.200, 100.000], ["M7", 209.200, 120.000],
]
