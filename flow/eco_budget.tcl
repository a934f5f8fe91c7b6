source flow/read_libs.tcl
read_db $::env(IN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(START_SPEF) }
set ::env(SIGNOFF_MODE) func
source flow/constraints.tcl
set block [ord::get_db_block]

# timing of the start layout at the patch's pins, at the slow corner
# Each read signal gives its latest arrival, and each replaced signal the time by which its loads need it.
set instances {}
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] [$inst getName]
}

proc sta_pin {name pin} {
    if {![dict exists $::instances $name]} { error "eco: no instance $name in the start layout" }
    return [get_pins "[dict get $::instances $name]/$pin"]
}

set list [open $::env(PORT_LIST)]
set budget [open $::env(BUDGET_FILE) w]
while {[gets $list line] >= 0} {
    lassign $line direction bit kind name pin
    if {$kind eq "port"} {
        set object [get_ports $name]
    } elseif {$kind eq "pin"} {
        set object [sta_pin $name $pin]
    } else {
        continue
    }
    set arrival [get_property $object arrival_max]
    if {$direction eq "input"} {
        puts $budget [list input $bit $arrival]
    } else {
        puts $budget [list output $bit [expr {$arrival + [get_property $object slack_max]}]]
    }
}
close $list

# mean clock arrival at the registers of the clock, for registers of the patch
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
}
if {[llength $arrivals]} {
    puts $budget [list latency clk [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}

# slack of the start layout in both modes, for the record of the change
# Scan shift is read last, because a mode's constraints leave the other mode's port delays in place. The first
# mode named anew drops every constraint, and shift is then read alone.
proc record_slack {mode} {
    foreach corner $::env(CORNERS) {
        puts $::budget [list slack "$mode setup $corner" [sta::worst_slack -max -scene $corner]]
        puts $::budget [list slack "$mode hold $corner" [sta::worst_slack -min -scene $corner]]
    }
}
record_slack func
set_mode shift
set ::env(SIGNOFF_MODE) shift
source flow/constraints.tcl
record_slack shift
close $budget
