# hand-off views as a chip's timing run reads them
foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

puts "readback: sdc"
read_sdc $::env(SDC_FILE)

puts "readback: spef"
read_spef $::env(SPEF_FILE)
report_parasitic_annotation
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

puts "readback: views"
read_liberty $::env(OWN_LIB)
read_lef $::env(OWN_LEF)
puts "readback: done"
