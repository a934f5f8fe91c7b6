source flow/read_libs.tcl
read_db $::env(IN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
set_dont_use $::env(DONT_USE)
set out $::env(OUT_DIR)

estimate_parasitics -placement
source flow/constraints.tcl

# global route, timed on its wires
global_route -guide_file $out/route.guide -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
source flow/constraints.tcl

# repair on the routes, then route again what the repair touched
# The scan enable's buffer tree is repaired with its case analysis released, as after the clock tree.
unset_case_analysis [get_ports scan_en]
repair_design
source flow/constraints.tcl
set setup_margin {}
if {[info exists ::env(SETUP_MARGIN)] && $::env(SETUP_MARGIN) ne ""} { set setup_margin [list -setup_margin $::env(SETUP_MARGIN)] }
repair_timing -setup -skip_pin_swap {*}$setup_margin
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$setup_margin
detailed_placement
check_placement -verbose
global_route -guide_file $out/route.guide -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
source flow/constraints.tcl

source flow/report.tcl

write_db $out/grt.odb
write_def $out/grt.def
