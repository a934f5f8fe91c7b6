# scan chains by location
# SCAN_CHAINS lists each clock with its chains' port bits, such as {clk {0 1 2 3}}. A chain holds the scan flops of
# one clock, so none mixes clocks, and no chain ends on a flop that matches SYNC_FIRST_STAGES.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {10 * $dbu}]

proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set iterm [$inst findITerm $input]
        if {$iterm eq "NULL"} { return "" }
        set net [$iterm getNet]
    }
    return ""
}

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    global block
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# flops by clock
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend flops [clock_root [[$inst findITerm CLK] getNet]] $inst
}

set first_stages [expr {[info exists ::env(SYNC_FIRST_STAGES)] ? $::env(SYNC_FIRST_STAGES) : {}}]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set report {}
dict for {clock bits} $::env(SCAN_CHAINS) {
    if {![dict exists $flops $clock]} { error "scan: no flops on clock $clock" }
    set members [dict get $flops $clock]
    set count [llength $bits]

    # bands of equal size from south to north, each walked in columns up and down
    set members [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $members]
    set size [expr {int(ceil([llength $members] / double($count)))}]
    for {set chain 0} {$chain < $count} {incr chain} {
        set band [lrange $members [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
        set keyed {}
        foreach inst $band {
            lassign [$inst getLocation] x y
            set column [expr {$x / $column_width}]
            lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
        }
        set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]

        # a synchronizer's first stage is moved off the end
        while {[llength $order] > 1} {
            set last [lindex $order end]
            set match 0
            foreach pattern $first_stages { if {[string match $pattern [$last getName]]} { set match 1 } }
            if {!$match} break
            set order [linsert [lrange $order 0 end-1] 0 $last]
        }

        # stitch
        set bit [lindex $bits $chain]
        set net [port_net "scan_in\[$bit\]"]
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set net [output_net $inst]
        }

        # The RTL drives each scan output low through a buffer. That buffer now takes the chain's end.
        set out_net [port_net "scan_out\[$bit\]"]
        set driver ""
        foreach iterm [$out_net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set input [[$driver getInst] findITerm A]
            $input disconnect
            $input connect $net
        } else {
            if {$driver ne ""} { $driver disconnect }
            set end [odb::dbInst_create $block $buffer "scan_out_buffer_$bit"]
            [$end findITerm A] connect $net
            [$end findITerm Y] connect $out_net
        }
        lappend report "$clock chain $bit: [llength $order] flops"
    }
}

# ties that now drive nothing
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] > 1} { set used 1 }
        if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getBTerms]] > 0} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $inst }
}
foreach line $report { puts "scan: $line" }
