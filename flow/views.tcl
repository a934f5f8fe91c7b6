# One corner a session, so that each view keeps its own corner's delays.
source flow/read_libs.tcl
read_db $::env(IN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set out $::env(OUT_DIR)

source flow/extract.tcl
source flow/constraints.tcl
write_timing_model -library_name sag_bank_$::env(CORNER) $out/sag_bank_$::env(CORNER).lib
if {$::env(CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/sag_bank.lef
}
