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
