# hand-off views as a chip's timing run reads them
foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

puts "readback: sdc"
read_sdc $::env(SDC_FILE)

puts "readback: spef"
read_spef $::env(SPEF_FILE)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts $annotation

# net and loads of each unannotated driver
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {[string match "*partially unannotated*" $name]} { break }
    if {$name == "" || [string match "Found *" $name]} { continue }
    set driver [get_pins -quiet $name]
    set cell port
    if {$driver == ""} {
        set driver [get_ports $name]
    } else {
        set cell [get_property [get_cells -of_objects $driver] ref_name]
    }
    set net [get_nets -quiet -of_objects $driver]
    set loads 0
    set net_name none
    if {$net != ""} {
        set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
        set net_name [get_full_name $net]
    }
    puts "unannotated $name net $net_name loads $loads cell $cell"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

puts "readback: views"
read_liberty $::env(OWN_LIB)
read_lef $::env(OWN_LEF)
puts "readback: done"
