set name "clock report $::env(REVISION) $::env(LEVEL) $::env(CORNER)"
set clocks $::env(CLOCKS)

proc fail {reason} {
    puts "$::name: FAIL ($reason)"
    exit 1
}

foreach file [list $::env(IN_DEF) $::env(SPEF) $::env(SDC_FILE)] {
    if {![file readable $file]} { fail "no file $file" }
}

# layout, constraints of mode func, parasitics
# The constraints come first, because a load set after the parasitics is timed wrongly until they are read again.
source flow/read_libs.tcl
read_def $::env(IN_DEF)
set ::SIGNOFF_MODE func
source flow/constraints.tcl
read_spef $::env(SPEF)

# propagated clocks
foreach clock $clocks {
    set found [get_clocks -quiet $clock]
    if {$found ne "" && ![get_property $found is_propagated]} { fail "$clock is not propagated" }
}

# clock nets without parasitics
set clock_drivers {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { dict set clock_drivers [get_full_name $source] 1 }
}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
    if {[sta::is_clock $pin]} { dict set clock_drivers [get_full_name $pin] 1 }
}
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $text \n] {
    set driver [string trim $line]
    if {[string match " *" $line] && [dict exists $clock_drivers $driver]} { lappend bare $driver }
}
if {[llength $bare]} { fail "[llength $bare] clock drivers without parasitics, [lindex $bare 0] first" }

# early and late arrival of each clock's rising edge at a pin, in ps
# A register on an inverted clock has no rising arrival here, so it counts as one without an arrival.
proc arrivals {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set found {}
    foreach {-> clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
        dict set found $clock [list $early $late]
    }
    return $found
}

# masters of the banks and SRAMs
set blocks {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} { lappend blocks [$master getName] }
    }
}

# register clock pins, without the blocks and clock gates
set registers {}
foreach clock $clocks { dict set registers $clock {} }
set missing {}
foreach pin [all_registers -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell ref_name] in $blocks} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    set reached 0
    dict for {clock times} [arrivals $pin] {
        if {$clock ni $clocks} continue
        dict lappend registers $clock [list [get_full_name $pin] {*}$times]
        set reached 1
    }
    if {!$reached} { lappend missing [get_full_name $pin] }
}

# Earliest is the least early arrival and latest the greatest late one, so the skew holds the spread of the derates.
# The mean is that of the midpoints between early and late, as the port budgets take it.
set out $::env(OUT_DIR)/$::env(LEVEL)_$::env(CORNER)
set report [open $out.rpt w]
puts $report "$name, mode func"
puts $report "layout $::env(IN_DEF)"
puts $report "parasitics $::env(SPEF)"
puts $report "constraints $::env(SDC_FILE)\n"
set pin_list [open ${out}_pins.rpt w]
set failures {}
set summary {}
set means {}
foreach clock $clocks {
    set pins [dict get $registers $clock]
    if {![llength $pins]} {
        lappend failures "$clock reaches no register"
        continue
    }
    set first [lindex [lsort -real -index 1 $pins] 0]
    set by_late [lsort -real -index 2 $pins]
    set last [lindex $by_late end]
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $pins { expr {([lindex $entry 1] + [lindex $entry 2]) / 2} }]] \
        / [llength $pins]}]
    dict set means $clock $mean
    set skew [expr {[lindex $last 2] - [lindex $first 1]}]
    puts $report [format "%s period %.0f ps, registers %d: earliest %.1f mean %.1f latest %.1f skew %.1f ps" $clock \
        [get_property [get_clocks $clock] period] [llength $pins] [lindex $first 1] $mean [lindex $last 2] $skew]
    puts $report "  earliest at [lindex $first 0], latest at [lindex $last 0]"
    set least [lindex $by_late 0]
    puts $report [format "  late arrivals alone: %.1f at %s to %.1f at %s, skew %.1f ps" [lindex $least 2] \
        [lindex $least 0] [lindex $last 2] [lindex $last 0] [expr {[lindex $last 2] - [lindex $least 2]}]]
    lappend summary [format "%s %d registers, earliest %.1f, mean %.1f, latest %.1f, skew %.1f ps" $clock \
        [llength $pins] [lindex $first 1] $mean [lindex $last 2] $skew]
    foreach entry $by_late { puts $pin_list [format "%s %s early %.3f late %.3f" $clock {*}$entry] }
}
close $pin_list
if {[llength $missing]} {
    lappend failures "[llength $missing] register clock pins without an arrival of [join $clocks " or "],\
        [lindex $missing 0] first"
}

# clock pins of the blocks, by master
set lines {}
set unclocked {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master ni $blocks} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![get_property $pin is_clock]} continue
        set reached 0
        dict for {clock times} [arrivals $pin] {
            if {$clock ni $clocks} continue
            lassign $times early late
            set offset [expr {[dict exists $means $clock] ? ($early + $late) / 2 - [dict get $means $clock] : 0}]
            dict lappend lines $master \
                [format "  %s %s: early %.1f late %.1f ps, mid %+.1f ps from the registers' mean" \
                [get_full_name $pin] $clock $early $late $offset]
            set reached 1
        }
        if {!$reached} { lappend unclocked [get_full_name $pin] }
    }
}
foreach master [lsort [dict keys $lines]] {
    puts $report "\n$master clock pins"
    foreach line [lsort [dict get $lines $master]] { puts $report $line }
}
if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] block clock pins without an arrival of [join $clocks " or "],\
        [lindex $unclocked 0] first"
}
close $report

if {[llength $failures]} { fail [join $failures "; "] }
puts "$name: PASS ([join $summary "; "])"
