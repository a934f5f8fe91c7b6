source flow/read_libs.tcl
read_db $::env(IN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
set out $::env(OUT_DIR)
estimate_parasitics -global_routing
source flow/constraints.tcl

# detailed route on the guides of the global route
lassign [split $::env(ROUTING_LAYERS) -] bottom top
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top

# ASAP7's technology LEF has no antenna rules, so this finds nothing by construction
check_antennas -report_file $out/antenna.rpt

# The database is written ahead of extraction, which drops the router's patches.
write_db $out/route.odb
write_def $out/route.def

source flow/extract.tcl
source flow/constraints.tcl
source flow/report.tcl
