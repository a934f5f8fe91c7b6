source flow/read_libs.tcl
read_db $::env(IN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set out $::env(OUT_DIR)

# fill every gap in the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $out/final.odb
write_def $out/$::env(LEVEL).def

# sign-off figures of the final layout
source flow/extract.tcl
source flow/constraints.tcl
source flow/report.tcl
write_verilog $out/$::env(LEVEL).v
