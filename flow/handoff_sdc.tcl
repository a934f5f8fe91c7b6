# The port budgets name the register nearest the mean clock arrival, which the extracted tree decides, so the
# constraints are read on the routed layout with its parasitics before they are written out for one mode.
source flow/read_libs.tcl
read_db $::env(IN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF_FILE)
source flow/constraints.tcl
write_sdc -digits 3 $::env(OUT_SDC)
