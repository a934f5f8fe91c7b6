# One corner a session, so that each view keeps its own corner's delays.
source flow/read_libs.tcl
read_db $::env(IN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set out $::env(OUT_DIR)
set level [[ord::get_db_block] getName]

source flow/extract.tcl
source flow/constraints.tcl
write_timing_model -library_name ${level}_$::env(CORNER) $out/${level}_$::env(CORNER).lib
if {$::env(CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
