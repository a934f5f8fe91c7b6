source flow/read_libs.tcl
read_db $::env(IN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(SPEF) }
source flow/constraints.tcl

# early and late arrival of the rising clock edge at a pin, in ps
proc edge_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        error "macro_clock: no rising clk arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

# SRAM clock pins
set macro_pins {}
foreach pattern $::env(MACRO_PINS) {
    lassign [split $pattern /] master pin_name
    foreach cell [get_cells -filter "ref_name == $master" *] {
        lappend macro_pins [get_pins -of_objects $cell -filter "name == $pin_name"]
    }
}

# registers of clk, without the macros, the banks and clock gates
set registers {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {$pin in $macro_pins || [get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    lappend registers $pin
}
if {![llength $registers] || ![llength $macro_pins]} { error "macro_clock: no registers or no macro clock pins" }

# Mean is the registers' mean of the midpoint between early and late, as the port budgets take it.
set report [open $::env(OUT_DIR)/macro_clock.rpt w]
foreach corner $::env(CORNERS) {
    set earliest ""
    set latest ""
    set sum 0.0
    foreach pin $registers {
        lassign [edge_arrival $pin $corner] early late
        if {$earliest eq "" || $early < $earliest} { set earliest $early }
        if {$latest eq "" || $late > $latest} { set latest $late }
        set sum [expr {$sum + ($early + $late) / 2}]
    }
    set mean [expr {$sum / [llength $registers]}]
    puts $report [format "%s registers %d: earliest %.1f mean %.1f latest %.1f ps" $corner [llength $registers] \
        $earliest $mean $latest]
    foreach pin $macro_pins {
        lassign [edge_arrival $pin $corner] early late
        puts $report [format "%s %s: early %.1f mid %.1f late %.1f ps, mid %+.1f ps from the mean, late %+.1f ps from the latest" \
            $corner [get_full_name $pin] $early [expr {($early + $late) / 2}] $late \
            [expr {($early + $late) / 2 - $mean}] [expr {$late - $latest}]]
    }
}
close $report
