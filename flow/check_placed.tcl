# placed design held to its constraints, macros and supplies
# Each miss stops the stage, so that the landing checks fail on it.
set faults {}

if {![check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
    lappend faults "constraints leave endpoints unconstrained or clocks undefined"
}

foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        lappend faults "supply $net is not one connected grid"
    }
}

set block [ord::get_db_block]
set die [$block getDieArea]
set unconnected 0
set macros {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {$unconnected > 0} {
    lappend faults "$unconnected supply pins are on no net"
}

# macros inside the die, placed and apart
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
            || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "macro [$inst getName] is not placed inside the die"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend faults "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

if {[llength $faults] > 0} {
    error "placed checks: [join $faults {; }]"
}
puts "placed checks: constraints, [llength $macros] macros and both supplies clean"
