source flow/read_libs.tcl
read_db $::env(IN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS)
set routable [check_routability -report_file $::env(OUT_DIR)/crowded.rpt]
puts "routability: [expr {$routable ? {routes} : {does not route}}]"
