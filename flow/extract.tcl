# parasitics of the routed wires, read for each corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(OUT_DIR)/$::env(STAGE).spef
write_spef $spef
if {[info exists ::env(CORNERS)]} {
    foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
} else {
    read_spef $spef
}
