source flow/read_libs.tcl
read_db $::env(IN_DB)
source $::env(LAYOUT_SETUP)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
set_dont_use $::env(DONT_USE)
set out $::env(OUT_DIR)

# first placement, chains by location, then pins toward their cells
global_placement -skip_io -density $::env(PLACE_DENSITY)
source flow/scan_stitch.tcl
source flow/pins_$::env(LEVEL).tcl
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# repair and legalize
# Every port gets a buffer of its own, so that none meets logic directly.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
report_worst_slack -max -digits 1 > $out/slack.rpt
report_tns -digits 1 >> $out/slack.rpt
report_worst_slack -min -digits 1 >> $out/slack.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_design_area > $out/area.rpt
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
report_cell_usage > $out/cells.rpt

# threshold flavours of the logic cells, taps left out
set flavors [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} { dict incr flavors $flavor }
}
set logic [tcl::mathop::+ {*}[dict values $flavors]]
set report [open $out/flavors.rpt w]
dict for {flavor count} $flavors {
    puts $report [format "%-3s %6d %5.1f%%" $flavor $count [expr {100.0 * $count / $logic}]]
}
close $report

source flow/check_placed.tcl

write_db $out/place.odb
write_def $out/place.def
