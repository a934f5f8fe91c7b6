source flow/read_libs.tcl
read_db $::env(IN_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um, and M5, on which the tree is routed, has 19.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the registers. Their clock
# pins are taken off the net for the tree and hung on the register tree afterwards.
set late_pins {}
foreach pattern $::env(CTS_LATE_MACRO_PINS) {
    lassign [split $pattern /] master_pattern pin_name
    foreach inst [$block getInsts] {
        if {![string match $master_pattern [[$inst getMaster] getName]]} continue
        set iterm [$inst findITerm $pin_name]
        lappend late_pins $iterm
        $iterm disconnect
    }
}

# tree
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) {*}$::env(CTS_TOOL_ARGS)

# A gated clock with few registers can be left without a buffer, and then has no tree. Each gets one.
set mended 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set direct 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { incr direct }
    }
    if {$direct == 0} continue
    insert_buffer -net [$net getName] -buffer_cell $::env(CTS_LEAF_BUFFER) \
        -buffer_name [$inst getName]_clock_leaf -net_name [$net getName]_leaf
    incr mended
}
puts "cts: $mended gated clocks given a leaf buffer"

# Each SRAM clock pin gets a buffer of its own beside it, fed from a net of the tree. Only nets whose way up to the
# clock port passes buffers and inverters alone may feed it, because a net behind a clock gate would gate the SRAM's
# clock too.
proc ungated {inst} {
    while 1 {
        set net [[$inst findITerm A] getNet]
        if {[llength [$net getBTerms]]} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} { return 0 }
        set inst $driver
    }
}
set feeds {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [concat $::env(CTS_BUFFERS) $::env(CTS_ROOT_BUFFER)]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [ungated $inst]} { lappend feeds $output }
}
set leaf_master [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER)]
set macro_buffers {}
foreach iterm $late_pins {
    lassign [$iterm getAvgXY] found x y
    set name [[$iterm getInst] getName]_clock
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set pin_net [odb::dbNet_create $block ${name}_net]
    $pin_net setSigType CLOCK
    [$buffer findITerm Y] connect $pin_net
    $iterm connect $pin_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend macro_buffers $buffer [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
if {[llength $macro_buffers]} { detailed_placement }

# The leaves lie tens of microns from the macros, and the wire from the nearest one clocked the SRAMs about 30 ps
# after the registers. Of the twelve tree nets nearest to each buffer and the tree's buffer sizes, the pair that
# brings the SRAM's arrival at the slow corner closest to the registers' mean is kept.
set ::clock_tree_built 1
set slow [lindex $::env(CORNERS) 0]
proc gap_to_mean {pin corner} {
    estimate_parasitics -placement
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
    if {![regexp {\((\S+) \^\) r ([0-9.]+):([0-9.]+)} $text -> clock early late]} { error "cts: no clock reaches $pin" }
    expr {($early + $late) / 2 - [mean_clock_arrival $clock $corner]}
}
foreach {buffer pin} $macro_buffers {
    set input [$buffer findITerm A]
    lassign [$buffer getLocation] x y
    set ranked {}
    foreach net $feeds {
        set distance ""
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] cell_x cell_y
            set reach [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
            if {$distance eq "" || $reach < $distance} { set distance $reach }
        }
        lappend ranked [list $distance $net]
    }
    if {![llength $ranked]} { error "cts: no ungated tree net for $pin" }
    set best_gap ""
    foreach entry [lrange [lsort -integer -index 0 $ranked] 0 11] {
        set net [lindex $entry 1]
        $input connect $net
        foreach master $::env(CTS_BUFFERS) {
            $buffer swapMaster [[ord::get_db] findMaster $master]
            set gap [gap_to_mean $pin $slow]
            if {$best_gap eq "" || abs($gap) < abs($best_gap)} { lassign [list $gap $net $master] best_gap best_net best_master }
        }
        $input disconnect
    }
    $input connect $best_net
    $buffer swapMaster [[ord::get_db] findMaster $best_master]
    puts [format "cts: %s fed from %s by %s, %+.1f ps from the registers' mean at %s" $pin [$best_net getName] \
        $best_master $best_gap $slow]
}
global_connect

# constraints again with the tree built, so that port budgets count from the mean clock arrival
estimate_parasitics -placement
source flow/constraints.tcl

# The scan enable is held by case analysis, which repair_design skips. It is released for the repair, so that its
# net gets a buffer tree, and held again for timing.
unset_case_analysis [get_ports scan_en]
repair_design
estimate_parasitics -placement
source flow/constraints.tcl

# setup at the slow corner and hold at the fast one
# A level's setup margin (SETUP_MARGIN, ps) holds in hold repair too, so that hold buffers go on branches that
# keep it and stay off the paths that ECO logic may lengthen.
set setup_margin {}
if {[info exists ::env(SETUP_MARGIN)] && $::env(SETUP_MARGIN) ne ""} { set setup_margin [list -setup_margin $::env(SETUP_MARGIN)] }
repair_timing -setup -skip_pin_swap {*}$setup_margin
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
source flow/constraints.tcl

source flow/report.tcl
report_cts -out_file $::env(OUT_DIR)/cts.rpt

write_db $::env(OUT_DIR)/cts.odb
write_def $::env(OUT_DIR)/cts.def
