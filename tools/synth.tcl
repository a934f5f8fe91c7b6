lassign $argv top out_dir
set_thread_count $::env(THREADS)

foreach lib $::env(LIB_FILES) { read_liberty $lib }
foreach lib $::env(MACRO_LIB_FILES) { read_liberty $lib }
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }

# cells
set_dont_use $::env(DONT_USE)

# registers pair by name with the RTL, for the equivalence check and the sign-off rtl check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# every clock gate is a sag_icg of the RTL; inferred ones would tie their test enable low
set_clock_gating -off

# hardened partitions stay instances, timed by their views
set boxes {}
foreach box $::env(BLACKBOXES) { lappend boxes -blackbox $box }
read_rtl -top $top -include rtl {*}$boxes {*}$::env(RTL_FILES)
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -effort high
report_results
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/$top.v
