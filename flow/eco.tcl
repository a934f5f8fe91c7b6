source flow/read_libs.tcl
read_db $::env(IN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
set_dont_use $::env(DONT_USE)
set out $::env(OUT_DIR)
set block [ord::get_db_block]

proc plain {name} { string map {\\ {}} $name }

# worst slack of each check at each corner
proc slack_figures {{mode func}} {
    set figures {}
    foreach corner $::env(CORNERS) {
        dict set figures "$mode setup $corner" [sta::worst_slack -max -scene $corner]
        dict set figures "$mode hold $corner" [sta::worst_slack -min -scene $corner]
    }
    return $figures
}

proc electrical_faults {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

proc is_filler {inst} { expr {[[$inst getMaster] getType] eq "CORE_SPACER"} }

proc wire_key {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    set box [$wire getBBox]
    return "[$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# The start's parasitics stay on every net that the edit leaves alone. The start's slack in both modes was read
# with them when the patch was budgeted.
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(START_SPEF) }
set ::env(SIGNOFF_MODE) func
source flow/constraints.tcl
set before {}
set stream [open $::env(START_SLACK)]
while {[gets $stream line] >= 0} {
    if {[lindex $line 0] eq "slack"} { dict set before [lindex $line 1] [lindex $line 2] }
}
close $stream

# places, cells and wires of the start layout
set start_places {}
set start_masters {}
set instances {}
foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    dict set start_places [$inst getName] "[$inst getLocation] [$inst getOrient]"
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
    dict set instances [plain [$inst getName]] $inst
}
set start_wires {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set start_wires [$net getName] [wire_key $net]
}

remove_fillers
global_route -start_incremental

# edit of the patch: eco_inputs, eco_outputs and eco_cells
source $::env(PATCH_TCL)
set changed {}
proc touch {net} { if {$net ne "NULL"} { dict set ::changed [$net getName] $net } }

proc find_instance {name} {
    if {![dict exists $::instances $name]} { error "eco: no instance $name in the start layout" }
    return [dict get $::instances $name]
}

proc pin_net {name pin} {
    set iterm [[find_instance $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: $name/$pin is on no net" }
    return [$iterm getNet]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match BUF* $master] && [$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"}
}

# the signal's own net and the outputs of the buffers below it
proc taps {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_buffer $inst] || [dict exists $::new_cells [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [$output getSigType] ne "CLOCK"} { lappend found {*}[taps $output] }
    }
    return $found
}

proc net_location {net} {
    set driver [driver_of $net]
    if {$driver ne ""} { return [lrange [$driver getAvgXY] 1 2] }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    error "eco: net [$net getName] has no driver"
}

proc has_scan_input {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
        if {![is_buffer $inst]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [has_scan_input $output]} { return 1 }
    }
    return 0
}

# Loads of a replaced signal that are not scan inputs. A buffer whose loads are all functional moves whole, and one
# that also feeds a chain stays, with its functional loads moved past it.
proc functional_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $::new_cells [$inst getName]] || [[$iterm getMTerm] getName] eq "SI"} continue
        set output [expr {[is_buffer $inst] ? [[$inst findITerm Y] getNet] : "NULL"}]
        if {$output ne "NULL" && [has_scan_input $output]} {
            lappend loads {*}[functional_loads $output]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# signals that the patch reads
set clock_inputs {}
set input_nets {}
dict for {bit source} $eco_inputs {
    lassign $source kind name pin
    switch $kind {
        pin { dict set input_nets $bit [pin_net $name $pin] }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "eco: no port net $name" }
            dict set input_nets $bit [$bterm getNet]
        }
        clock { dict set clock_inputs $bit $name }
    }
}

# cells and nets of the patch
set new_cells {}
set new_nets {}
set flops {}
proc new_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        dict set ::new_nets $name $net
    }
    return $net
}

set aliases {}
dict for {bit output} $eco_outputs {
    lassign $output name pin net_name alias
    if {$alias ne ""} { dict set aliases $net_name [dict get $input_nets $alias] }
}

foreach cell $eco_cells {
    lassign $cell name master_name pins
    set name [string map {[ \\[ ] \\]} [plain $name]]
    set scan [regexp {^DFFHQNx(\d)_(.*)$} $master_name -> drive flavor]
    if {$scan} { set master_name SDFHx${drive}_$flavor }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no cell $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    dict set new_cells [$inst getName] $inst
    if {$scan} { lappend flops $inst }
    foreach {pin reference} $pins {
        lassign $reference kind key
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: $master_name has no pin $pin" }
        if {$kind eq "in" && [dict exists $clock_inputs $key]} {
            if {!$scan || $pin ne "CLK"} { error "eco: clock $key reaches $name/$pin, not a register's clock" }
            continue
        }
        if {$kind eq "in"} {
            set net [dict get $input_nets $key]
        } elseif {[dict exists $aliases $key]} {
            set net [dict get $aliases $key]
        } else {
            set net [new_net $key]
        }
        $iterm connect $net
        touch $net
    }
}
global_connect

# every functional load of a replaced signal moves to the patch's output
set moved_loads 0
dict for {bit output} $eco_outputs {
    lassign $output name pin net_name alias
    set root [pin_net $name $pin]
    if {[llength [$root getBTerms]]} { error "eco: $name/$pin drives a port, which stays frozen" }
    set target [expr {[dict exists $aliases $net_name] ? [dict get $aliases $net_name] : [new_net $net_name]}]
    foreach iterm [functional_loads $root] {
        touch [$iterm getNet]
        $iterm disconnect
        $iterm connect $target
        incr moved_loads
    }
    touch $target
}
puts "eco: [dict size $new_cells] cells, [llength $flops] registers, $moved_loads loads moved to the patch"

# first places, in rounds
# Each net of a new cell votes once, with its driver if the cell reads it and with the mean of its loads if the cell
# drives it. The cell takes the median of the votes in x and in y, which gives the least wire, so that it settles
# on the way from its signals to its loads.
proc median {values} {
    set values [lsort -real $values]
    set middle [expr {[llength $values] / 2}]
    if {[llength $values] % 2} { return [lindex $values $middle] }
    return [expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}]
}
proc net_vote {inst iterm} {
    set net [$iterm getNet]
    set points {}
    foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[$iterm isOutputSignal] ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
        set other_name [$other_inst getName]
        if {[dict exists $::new_cells $other_name]} {
            lappend points [dict get $::places $other_name]
        } else {
            lappend points [lrange [$other getAvgXY] 1 2]
        }
    }
    if {[$iterm isInputSignal] && [llength $points] == 0} { set points [list [net_location $net]] }
    if {[llength $points] == 0} { return {} }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
    return [list [list $x $y]]
}

set core [$block getCoreArea]
set places {}
set center [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
dict for {name inst} $new_cells { dict set places $name $center }
for {set round 0} {$round < 40} {incr round} {
    set next {}
    dict for {name inst} $new_cells {
        set votes {}
        set seen {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            lappend votes {*}[net_vote $inst $iterm]
        }
        if {[llength $votes] == 0} { error "eco: $name connects to nothing" }
        set x [median [lmap point $votes { lindex $point 0 }]]
        set y [median [lmap point $votes { lindex $point 1 }]]
        dict set next $name [list $x $y]
    }
    set places $next
}
dict for {name inst} $new_cells {
    lassign [dict get $places $name] x y
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], int($x)))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], int($y)))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# legal places with every other cell held
proc hold_cells {} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::new_cells [$inst getName]]} continue
        lappend ::held [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
proc release_cells {} {
    foreach item $::held { [lindex $item 0] setPlacementStatus [lindex $item 1] }
    set ::held {}
}
set held {}
hold_cells
detailed_placement
release_cells

proc nearest {nets x y} {
    set best ""
    foreach net $nets {
        lassign [net_location $net] net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$best eq "" || $distance < $best_distance} { set best $net; set best_distance $distance }
    }
    return $best
}

# new registers: clock from the nearest leaf whose way up to the clock port has buffers alone, scan enable from the
# nearest buffer of scan_en, and the scan input behind the nearest chain end of that clock
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![is_buffer $inst]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set leaves {}
if {[llength $flops]} {
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { incr sinks }
        }
        set driver [driver_of $net]
        if {$sinks == 0 || $driver eq "" || ![is_buffer [$driver getInst]]} continue
        dict lappend leaves [clock_root $net] $net
    }
}

# The end of a chain is found from its scan output back through buffers and inverters to the last register. The
# new register goes in where that way first leaves a net with other loads, so that no functional load moves.
proc chain_end {bit} {
    set bterm [$::block findBTerm "scan_out\[$bit\]"]
    if {$bterm eq "NULL"} { error "eco: no port scan_out\[$bit\]" }
    set net [$bterm getNet]
    set cut ""
    while 1 {
        set driver [driver_of $net]
        if {$driver eq ""} { error "eco: scan_out\[$bit\] has no chain" }
        set inst [$driver getInst]
        if {[$inst findITerm SI] ne "NULL"} { return [list $inst $net $cut] }
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master] || [$inst findITerm A] eq "NULL"} {
            error "eco: scan_out\[$bit\] is driven by [$inst getName]"
        }
        set input [$inst findITerm A]
        set net [$input getNet]
        if {$cut eq ""} {
            set loads 0
            foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
            set driver [driver_of $net]
            if {$loads > 1 || $driver eq "" || [[$driver getInst] findITerm SI] ne "NULL"} { set cut $input }
        }
    }
}

set scan_enable [[$block findBTerm scan_en] getNet]
set scan_taps [taps $scan_enable]
set chain_bits {}
if {[info exists ::env(SCAN_CHAINS)]} { set chain_bits $::env(SCAN_CHAINS) }
foreach inst $flops {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set clock [lindex [dict values $clock_inputs] 0]
    if {$clock eq "" || ![dict exists $leaves $clock]} { error "eco: no clock leaf of '$clock' for $name" }
    set leaf [nearest [dict get $leaves $clock] $x $y]
    [$inst findITerm CLK] connect $leaf
    touch $leaf

    set tap [nearest $scan_taps $x $y]
    [$inst findITerm SE] connect $tap
    touch $tap

    if {![dict exists $chain_bits $clock]} { error "eco: no scan chain of clock $clock" }
    set best ""
    foreach bit [dict get $chain_bits $clock] {
        lassign [chain_end $bit] last
        lassign [$last getLocation] last_x last_y
        set distance [expr {abs($last_x - $x) + abs($last_y - $y)}]
        if {$best eq "" || $distance < $best_distance} { set best $bit; set best_distance $distance }
    }
    lassign [chain_end $best] last last_net cut
    [$inst findITerm SI] connect $last_net
    touch $last_net
    touch [$cut getNet]
    $cut disconnect
    $cut connect [[$inst findITerm QN] getNet]
    puts "eco: $name on [$leaf getName], appended to chain $best after [$last getName]"
}
global_connect

# repair, only where the patch breaks a limit
# The start's cells keep their place and size, so that repair adds buffers and sizes the patch's own cells. Where
# setup stays inside the margin, the start's logic cells may take another threshold flavour, which keeps their
# footprint and wires. The clock tree takes no part.
set setup_margin $::env(SETUP_MARGIN)
proc limits_broken {} {
    if {[electrical_faults] > 0} { return 1 }
    dict for {check slack} [slack_figures] { if {$slack < 0} { return 1 } }
    return 0
}

proc repair_patch {} {
    set start_cells {}
    set clock_cells {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::new_cells [$inst getName]]} continue
        lappend start_cells $inst
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
            lappend clock_cells $inst
        }
    }
    foreach inst $start_cells { $inst setDoNotTouch 1 }
    unset_case_analysis [get_ports scan_en]
    repair_design
    source flow/constraints.tcl
    if {[sta::worst_slack -min] < 0} { repair_timing -hold -hold_margin $::env(HOLD_MARGIN) }
    if {[sta::worst_slack -max] < 0} {
        repair_timing -setup -skip_pin_swap -setup_margin $::setup_margin -hold_margin $::env(HOLD_MARGIN)
    }
    foreach inst $start_cells { $inst setDoNotTouch 0 }
    if {[sta::worst_slack -max] < $::setup_margin} {
        foreach inst $clock_cells { $inst setDoNotTouch 1 }
        repair_timing -setup -sequence vt_swap -setup_margin $::setup_margin -hold_margin $::env(HOLD_MARGIN)
        foreach inst $clock_cells { $inst setDoNotTouch 0 }
    }
    # repair cells and nets take the patch's prefix too
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_places $name] || [dict exists $::new_cells $name]} continue
        $inst rename "$::eco_prefix$name"
        dict set ::new_cells [$inst getName] $inst
    }
    foreach net [$::block getNets] {
        set name [$net getName]
        if {[dict exists $::start_wires $name] || [string match "$::eco_prefix*" $name] || [$net isSpecial]} continue
        $net rename "$::eco_prefix$name"
    }
    hold_cells
    detailed_placement
    release_cells
}

# Nets that the edit left alone keep the start's parasitics, and the timer estimates the others.
source flow/constraints.tcl
set repairs 0
if {[limits_broken]} {
    puts "eco: placed patch breaks a limit, repairing: [slack_figures]"
    repair_patch
    incr repairs
}

# wires of every net whose pins changed are routed again
set destroyed 0
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: wires of $destroyed nets destroyed, [dict size $changed] nets with new pins"
global_route -end_incremental

lassign [split $::env(ROUTING_LAYERS) -] bottom top
detailed_route -output_drc $out/eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top

# timing of the routed patch
source flow/extract.tcl
source flow/constraints.tcl
foreach corner $::env(CORNERS) {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $out/eco_routed_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 > $out/eco_routed_hold_$corner.rpt
}
if {[limits_broken]} {
    puts "eco: routed patch breaks a limit, repairing: [slack_figures]"
    global_route -start_incremental
    repair_patch
    global_route -end_incremental
    detailed_route -output_drc $out/eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
    source flow/extract.tcl
    source flow/constraints.tcl
    incr repairs
}
check_antennas -report_file $out/antenna.rpt

# fill, then the final stage's database, extraction and reports
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $out/final.odb
write_def $out/$::env(LEVEL).def

source flow/extract.tcl
source flow/constraints.tcl
source flow/report.tcl
write_verilog $out/$::env(LEVEL).v
set after [slack_figures]
set electrical [electrical_faults]

# Scan shift is timed last, because a mode's constraints leave the other mode's port delays in place. The first
# mode named anew drops every constraint, and shift is then read alone.
set_mode shift
set ::env(SIGNOFF_MODE) shift
source flow/constraints.tcl
set shift [slack_figures shift]

# figures of the change against the start layout
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    set name [$inst getName]
    if {![dict exists $start_places $name]} { incr added; continue }
    if {"[$inst getLocation] [$inst getOrient]" ne [dict get $start_places $name]} { incr moved }
    if {[[$inst getMaster] getName] ne [dict get $start_masters $name]} { incr resized }
}
set removed 0
dict for {name place} $start_places { if {[$block findInst $name] eq "NULL"} { incr removed } }
set rerouted 0
set routed_new 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $start_wires $name]} { incr routed_new; continue }
    if {[wire_key $net] ne [dict get $start_wires $name]} { incr rerouted }
}

set lines [list "cells added: $added" "cells moved: $moved" "cells removed: $removed" "cells resized: $resized"]
lappend lines "repair rounds: $repairs"
lappend lines "nets rerouted: [expr {$rerouted + $routed_new}] ($routed_new new, $rerouted of the start layout)"
lappend lines "patch cells: [llength $eco_cells], repair cells: [expr {$added - [llength $eco_cells]}]"
lappend lines "loads moved to the patch: $moved_loads"
lappend lines [format "%-18s %9s %9s" "slack (ps)" before after]
dict for {check slack} [dict merge $after $shift] {
    lappend lines [format "%-18s %9.1f %9.1f" $check [dict get $before $check] $slack]
}
set report [open $out/eco.rpt w]
puts $report [join $lines \n]
close $report
foreach line $lines { puts "eco: $line" }

set faults {}
dict for {check slack} [dict merge $after $shift] { if {$slack < 0} { lappend faults "$check slack $slack" } }
if {$electrical > 0} { lappend faults "$electrical slew, capacitance or fanout violations" }
if {[llength $faults]} { error "eco: [join $faults {; }]" }
