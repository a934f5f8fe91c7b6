source flow/read_libs.tcl
read_db $::env(IN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
set_dont_use $::env(DONT_USE)
set out $::env(OUT_DIR)

# Hold read from the routed wires misses where the global route's estimate met it. The misses are repaired on the
# extracted parasitics, and only the nets that the repair touched are routed again.
source flow/extract.tcl
global_route -start_incremental

# The scan enable is held by case analysis, which repair_design skips, but sign-off holds its slews to the limits
# on the routed wires. It is released for a repair of its buffer tree.
set ::env(SIGNOFF_MODE) func
source flow/constraints.tcl
unset_case_analysis [get_ports scan_en]
repair_design

# Hold is repaired in the functional mode, then in scan shift, which times the reset pins as inputs, with removal
# checks at the reset synchronizers. The functional mode's hold exceptions on inputs are taken back before scan
# shift is read, and the functional constraints are read again for the rest.
# A level may ask for setup margin (SETUP_MARGIN, ps), where sign-off's extraction reads its paths a little slower
# or ECO logic will lengthen them. Hold repair keeps it too.
set setup_margin {}
if {[info exists ::env(SETUP_MARGIN)] && $::env(SETUP_MARGIN) ne ""} { set setup_margin [list -setup_margin $::env(SETUP_MARGIN)] }
set ::env(SIGNOFF_MODE) func
source flow/constraints.tcl
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$setup_margin
unset_path_exceptions -hold -from [all_inputs]
set ::env(SIGNOFF_MODE) shift
source flow/constraints.tcl
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$setup_margin
set ::env(SIGNOFF_MODE) func
source flow/constraints.tcl

# Hold repair sizes cells where it reads setup slack, and scan shift reads plenty, so setup is repaired last.
repair_timing -skip_pin_swap -hold_margin $::env(HOLD_MARGIN) {*}$setup_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

lassign [split $::env(ROUTING_LAYERS) -] bottom top
detailed_route -output_drc $out/fix_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top

# Where a call leaves violations, a further one goes on from its wires.
proc route_violations {report} {
    set file [open $report]
    set count [regexp -all {violation type:} [read $file]]
    close $file
    return $count
}
for {set call 1} {$call < 3 && [route_violations $out/fix_drc.rpt] > 0} {incr call} {
    detailed_route -output_drc $out/fix_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
}
check_antennas -report_file $out/antenna.rpt

write_db $out/fix.odb
write_def $out/fix.def

source flow/extract.tcl
source flow/constraints.tcl
source flow/report.tcl
