set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }

# With CORNERS set, each corner reads its own cells and the macros' views, from LIB_FILES_<corner>.
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach lib [concat $::env(LIB_FILES_$corner) $::env(MACRO_LIB_FILES_$corner)] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] { read_liberty $lib }
}
