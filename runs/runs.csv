run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
synthesis,sag_bank,synth,,,,,,3678.5,13158
synthesis,sag_top,synth,,,,,,18189.8,12004
bank_line_buffer_pins 1,sag_bank,place,48.6,0,-6.0,0,,4136,
bank_line_buffer_pins 2,sag_bank,place,-50.2,-358.4,-5.5,,,,
bank_line_buffer_pins 3,sag_bank,place,-66.7,-1000.9,-6.3,,,,
bank_line_buffer_pins 4,sag_bank,place,-6.4,-6.4,-6.5,,,,
bank_line_buffer_pins 5,sag_bank,place,90.7,0,-6.5,0,,4125,15308
top_floorplan,sag_top,place,37.6,0,-9.3,0,,31002,21827
top_strip_24um,sag_top,place,74.1,0,-9.4,0,,30966,21469
early_signoff bank,sag_bank,early sign-off (partial),,,,,,,
early_signoff top,sag_top,early sign-off (partial),,,,,,,
bank_power_grid,sag_bank,place,86.4,0,-6.5,0,,4124,15312
synthesis (bank RTL update),sag_bank,synth,,,,,,3671.2,13026
synthesis (top RTL update),sag_top,synth,,,,,,19529.7,11986
bank_to_gds 1,sag_bank,route,80.0,0,-20.0,0,0,,
bank_to_gds 2,sag_bank,final,46.3,0,12.1,0,0,4422,
bank_to_gds signoff 2,sag_bank,signoff,50.5,0,11.5,0,0,,16826
bank_to_gds 3,sag_bank,final,19.6,0,10.0,0,0,4374,17819
bank_to_gds signoff 3,sag_bank,signoff,33.6,0,9.2,0,0,,
bank_to_gds 4,sag_bank,final,6.9,0,10.0,0,0,4417,18319
bank_to_gds signoff 4,sag_bank,signoff,10.3,0,9.2,0,0,,17517
top_notch_pins 1,sag_top,route,,,,0,1874,,
top_notch_pins 2,sag_top,route,,,,0,21,,
top_notch_pins 3,sag_top,fix,28.3,0,13.9,0,1,32680,36119
top_notch_pins 4,sag_top,fix,52.4,0,16.3,0,0,31298,22928
bank_to_gds 5,sag_bank,final,-0.1,-0.1,14.0,0,0,4437,
bank_to_gds signoff 5,sag_bank,signoff,3.0,0,12.6,0,0,,17557
top_signoff 1,sag_top,signoff,,,-35.4,0,,,
top_signoff 2,sag_top,final,43.7,0,16.2,0,0,31291,22620
top_signoff signoff 2,sag_top,signoff,47.2,0,4.7,0,0,,19953
a0_first_pass bank,sag_bank,signoff,39.1,0,11.8,0,0,,17279
a0_first_pass top,sag_top,signoff,62.8,0,16.2,0,0,,20640
a0_freeze_signoff bank,sag_bank,signoff,39.1,0,11.8,0,0,,17279
a0_freeze_signoff top,sag_top,signoff,33.4,0,15.6,0,0,,19122
eco_headroom eco1 synth,sag_top,synth,,,,,,19594.6,11952
eco_headroom b0 synth,sag_top,synth,,,,,,19592.8,11946
eco_headroom eco1 splice RVT,sag_top,final (ECO estimate),-44.0,,,,,,
eco_headroom eco1 splice LVT,sag_top,final (ECO estimate),32.3,,,,,,
eco_headroom eco1 splice SLVT,sag_top,final (ECO estimate),32.3,,,,,,
eco_headroom b0 splice RVT,sag_top,final (ECO estimate),-44.0,,,,,,
eco_headroom b0 splice LVT,sag_top,final (ECO estimate),-5.8,,,,,,
eco_headroom b0 splice SLVT,sag_top,final (ECO estimate),0.5,,,,,,
top_ir 1,sag_top,route,,,,,162,,
top_macro_clock 1,sag_top,final,30.4,0,17.0,0,0,,
top_macro_clock 2,sag_top,final,39.2,0,16.9,0,0,31103,19908
top_macro_clock signoff 2,sag_top,signoff,48.8,0,14.9,0,,,19908
release_1_0 bank,sag_bank,signoff,39.1,0,11.8,0,0,,17279
release_1_0 top,sag_top,signoff,48.8,0,14.9,0,0,,19908
release_1_0 eco1,sag_top_eco1,signoff,48.8,0,14.6,0,0,,108 added
release_1_0 b0,sag_top_b0,signoff,16.2,0,15.5,0,0,,15 added
g1000_layout 1,sag_bank,final,43.4,0,10.6,0,,2201.5 start,
g1000_layout 1,sag_top,grt,-61.2,-468.0,9.1,3,,,
g1000_layout 2,sag_bank,final,16.2,0,12.4,0,0,2154.0 start,
g1000_layout 2,sag_top,final,31.9,0,15.3,0,0,,
g1000_layout 2 signoff,sag_bank_g1000,signoff,20.3,0,11.9,0,0,,12987 synthesized
g1000_layout 3,sag_top,final,1.4,0,16.7,0,0,,
g1000_layout 4,sag_top,final,47.0,0,16.0,0,0,,
g1000_layout 5,sag_bank,final,20.8,0,12.7,0,0,2154.0 start,
g1000_layout 5,sag_top,final,20.3,0,16.7,0,0,,
g1000_layout 5 signoff,sag_bank_g1000,signoff,27.1,0,12.5,0,0,,
g1000_layout 6,sag_top,route,,,,0,6021,,
g1000_layout 8,sag_top,fix,,,,0,2,,
g1000_layout 10,sag_top,final,39.6,0,16.2,0,0,,
g1000_layout 11,sag_top,final,24.0,0,16.4,0,0,,
release_1_1 40aeb27 bank,sag_bank,signoff,39.1,0,11.8,0,0,,17279
release_1_1 40aeb27 top,sag_top,signoff,48.8,0,14.9,0,0,,19908
release_1_1 40aeb27 eco1,sag_top_eco1,signoff,48.8,0,14.6,0,0,,108 added
release_1_1 40aeb27 b0,sag_top_b0,signoff,16.2,0,15.5,0,0,,15 added
release_1_1 40aeb27 bank g1000,sag_bank_g1000,signoff,20.3,0,11.9,0,0,,17410
release_1_1 40aeb27 top g1000,sag_top_g1000,signoff,27.1,0,15.7,0,0,,20272
g1000_ir straps,sag_top,final,27.9,0,15.8,0,0,,
release_1_1 2339ad7 bank,sag_bank,signoff,39.1,0,11.8,0,0,,17279
release_1_1 2339ad7 top,sag_top,signoff,48.8,0,14.9,0,0,,19908
release_1_1 2339ad7 eco1,sag_top_eco1,signoff,48.8,0,14.6,0,0,,108 added
release_1_1 2339ad7 b0,sag_top_b0,signoff,16.2,0,15.5,0,0,,15 added
release_1_1 2339ad7 bank g1000,sag_bank_g1000,signoff,20.3,0,11.9,0,0,,17410
release_1_1 2339ad7 top g1000,sag_top_g1000,signoff,35.4,0,15.5,0,0,,19478
release_1_1 e337c70 bank,sag_bank,signoff,39.1,0,11.8,0,0,,17279
release_1_1 e337c70 top,sag_top,signoff,48.8,0,14.9,0,0,,19908
release_1_1 e337c70 eco1,sag_top_eco1,signoff,48.8,0,14.6,0,0,,108 added
release_1_1 e337c70 b0,sag_top_b0,signoff,16.2,0,15.5,0,0,,15 added
release_1_1 e337c70 bank g1000,sag_bank_g1000,signoff,20.3,0,11.9,0,0,,17410
release_1_1 e337c70 top g1000,sag_top_g1000,signoff,35.4,0,15.5,0,0,,19478
release_1_1 82d154e bank,sag_bank,signoff,39.1,0,11.8,0,0,,17279
release_1_1 82d154e top,sag_top,signoff,48.8,0,14.9,0,0,,19908
release_1_1 82d154e eco1,sag_top_eco1,signoff,48.8,0,14.6,0,0,,108 added
release_1_1 82d154e b0,sag_top_b0,signoff,16.2,0,15.5,0,0,,15 added
release_1_1 82d154e bank g1000,sag_bank_g1000,signoff,20.3,0,11.9,0,0,,17410
release_1_1 82d154e top g1000,sag_top_g1000,signoff,35.4,0,15.5,0,0,,19478
release_1_1 774ee22 bank,sag_bank,signoff,39.1,0,11.8,0,0,,17279
release_1_1 774ee22 top,sag_top,signoff,48.8,0,14.9,0,0,,19908
release_1_1 774ee22 eco1,sag_top_eco1,signoff,48.8,0,14.6,0,0,,108 added
release_1_1 774ee22 b0,sag_top_b0,signoff,16.2,0,15.5,0,0,,15 added
release_1_1 774ee22 bank g1000,sag_bank_g1000,signoff,20.3,0,11.9,0,0,,17410
release_1_1 774ee22 top g1000,sag_top_g1000,signoff,35.4,0,15.5,0,0,,19478
release_1_1 3c94545 bank,sag_bank,signoff,39.1,0,11.8,0,0,,17279
release_1_1 3c94545 top,sag_top,signoff,48.8,0,14.9,0,0,,19908
release_1_1 3c94545 eco1,sag_top_eco1,signoff,48.8,0,14.6,0,0,,108 added
release_1_1 3c94545 b0,sag_top_b0,signoff,16.2,0,15.5,0,0,,15 added
release_1_1 3c94545 bank g1000,sag_bank_g1000,signoff,20.3,0,11.9,0,0,,17410
release_1_1 3c94545 top g1000,sag_top_g1000,signoff,35.4,0,15.5,0,0,,19478
release_1_1 6ed0b7b bank,sag_bank,signoff,39.1,0,11.8,0,0,,17279
release_1_1 6ed0b7b top,sag_top,signoff,48.8,0,14.9,0,0,,19908
release_1_1 6ed0b7b eco1,sag_top_eco1,signoff,48.8,0,14.6,0,0,,108 added
release_1_1 6ed0b7b b0,sag_top_b0,signoff,16.2,0,15.5,0,0,,15 added
release_1_1 6ed0b7b bank g1000,sag_bank_g1000,signoff,20.3,0,11.9,0,0,,17410
release_1_1 6ed0b7b top g1000,sag_top_g1000,signoff,35.4,0,15.5,0,0,,19478
release_1_1 2bfbd10 bank,sag_bank,signoff,39.1,0,11.8,0,0,,17279
release_1_1 2bfbd10 top,sag_top,signoff,48.8,0,14.9,0,0,,19908
release_1_1 2bfbd10 eco1,sag_top_eco1,signoff,48.8,0,14.6,0,0,,108 added
release_1_1 2bfbd10 b0,sag_top_b0,signoff,16.2,0,15.5,0,0,,15 added
release_1_1 2bfbd10 bank g1000,sag_bank_g1000,signoff,20.3,0,11.9,0,0,,17410
release_1_1 2bfbd10 top g1000,sag_top_g1000,signoff,35.4,0,15.5,0,0,,19478
port faults g1000 first route,sag_top_g1000,route,,,,,843,,
release_1_2 05f242d bank,sag_bank,signoff,41.9,0,12.4,0,0,,17610
release_1_2 05f242d top,sag_top,signoff,52.0,0,6.5,0,0,,19422
release_1_2 05f242d eco1,sag_top_eco1,signoff,52.0,0,6.5,0,0,,107 added
release_1_2 05f242d b0,sag_top_b0,signoff,29.6,0,6.5,0,0,,20 added
release_1_2 05f242d bank g1000,sag_bank_g1000,signoff,28.3,0,12.2,0,0,,17737
release_1_2 05f242d top g1000,sag_top_g1000,signoff,22.1,0,10.8,0,0,,19984
release_1_2 fa4b37e bank g1000,sag_bank_g1000,signoff,25.3,0,14.4,0,0,,17757
release_1_2 fa4b37e top g1000,sag_top_g1000,signoff,32.9,0,13.1,0,0,,19473
release_1_3 aedc902,sag_bank,signoff,41.9,0,12.4,0,0,,17610
release_1_3 aedc902,sag_top,signoff,64.7,0,16.6,0,0,,21256
release_1_3 aedc902,sag_top_eco1,signoff,63.0,0,16.7,0,0,,107 added
release_1_3 aedc902,sag_top_b0,signoff,17.5,0,16.7,0,0,,9 added
release_1_3 aedc902,sag_bank_g1000,signoff,25.3,0,14.4,0,0,,17757
release_1_3 aedc902,sag_top_g1000,signoff,23.9,0,9.1,0,0,,20863
