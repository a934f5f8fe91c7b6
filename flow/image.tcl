set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_liberty [lindex $::env(LIB_FILES) 0]
read_def $::env(IN_DEF)
set out $::env(OUT_DIR)

# layout
save_image -resolution $::env(IMAGE_RESOLUTION) -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $out/layout.png

# congestion of a global route on the placed cells
if {![info exists ::env(ROUTED)]} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal $::env(ROUTING_LAYERS)
    global_route -allow_congestion
    save_image -resolution $::env(IMAGE_RESOLUTION) -display_option {{Heat Maps/Routing Congestion} true} \
        -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/congestion.png
}
