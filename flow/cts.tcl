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

# Each SRAM clock pin gets a buffer of its own beside the leaf buffer nearest to it, fed from the same net, so that
# it is clocked with the registers of that leaf. Only leaves whose way up to the clock port passes buffers and
# inverters alone are taken, because a leaf behind a clock gate would gate the SRAM's clock too.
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
set leaves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [concat $::env(CTS_BUFFERS) $::env(CTS_ROOT_BUFFER)]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { lappend leaves $inst; break }
    }
}
set leaf_master [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER)]
foreach iterm $late_pins {
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
        if {![ungated $leaf]} continue
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} { set best $leaf; set best_distance $distance }
    }
    if {$best eq ""} { error "cts: no ungated leaf for [[$iterm getInst] getName]" }
    set name [[$iterm getInst] getName]_clock
    set buffer [odb::dbInst_create $block $leaf_master $name]
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    set pin_net [odb::dbNet_create $block ${name}_net]
    $pin_net setSigType CLOCK
    [$buffer findITerm Y] connect $pin_net
    $iterm connect $pin_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s hung on the leaf of %s, %.1f um away" [[$iterm getInst] getName] [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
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
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
source flow/constraints.tcl

source flow/report.tcl
report_cts -out_file $::env(OUT_DIR)/cts.rpt

write_db $::env(OUT_DIR)/cts.odb
write_def $::env(OUT_DIR)/cts.def
