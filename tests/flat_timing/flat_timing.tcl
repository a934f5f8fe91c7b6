set out $::env(OUT_DIR)
set name "flat timing $::env(SIGNOFF_MODE) $::env(SIGNOFF_ROLE)"

proc fail {reason} {
    puts "$::name: FAIL ($reason)"
    exit 1
}

# inputs
set top_spef $::env(TOP_SPEF)
set bank_spef $::env(BANK_SPEF)
foreach file [list $::env(TOP_NETLIST) $::env(BANK_NETLIST) $top_spef $bank_spef $::env(SDC_FILE)] {
    if {![file readable $file]} { fail "no file $file" }
}

# netlists, the banks kept as instances of the top
source flow/read_libs.tcl
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier sag_top
foreach instance $::env(BANK_INSTANCES) {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1 || ![string match sag_bank* [get_property $cell ref_name]]} { fail "no bank $instance in the top" }
    if {[llength [get_cells -quiet $instance/*]] == 0} { fail "bank $instance is empty" }
}

# constraints
# The port budgets count from the registers' mean clock arrival, which the constraints take from the built tree.
# Flattened, the banks' registers would join that mean and move the reference about 60 ps later than in the top's
# own sign-off, where each bank is a block. So the reference is taken over the top's own registers, as there, by the
# sign-off library's own arrival procedures.
proc top_reference {command code result op} {
    if {![string match */sdc.tcl [lindex $command end]]} return
    proc ::at_mean_arrival {clock} {
        set gaps {}
        dict for {corner pins} [::clock_arrival::sinks $clock] {
            set top {}
            dict for {pin time} $pins {
                set bank [lindex [split [get_full_name $pin] /] 0]
                if {[lsearch -exact $::env(BANK_INSTANCES) $bank] < 0} { dict set top $pin $time }
            }
            if {![dict size $top]} { fail "no register of the top's own on $clock" }
            set mean [::clock_arrival::mean $top]
            dict for {pin time} $top { dict lappend gaps $pin [expr {abs($time - $mean)}] }
        }
        if {![dict size $gaps]} { return [list -clock $clock] }
        set ranked [lmap {pin gap} $gaps { list [tcl::mathfunc::max {*}$gap] [get_full_name $pin] $pin }]
        set reference [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
        puts "$::name: $clock budgets count from [lindex $reference 1]"
        list -clock $clock -reference_pin [lindex $reference 2]
    }
}
trace add execution source leave top_reference

set propagated [expr {$::env(CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
read_sdc $::env(SDC_FILE)
if {$propagated} { set_propagated_clock [all_clocks] }

# parasitics
# The constraints come first, because a load set after the parasitics is timed wrongly until they are read again.
# A file that leaves most drivers of its level bare belongs to another layout.
proc unannotated {} {
    report_parasitic_annotation -report_unannotated > $::out/annotation.rpt
    set report [open $::out/annotation.rpt]
    set names {}
    while {[gets $report line] >= 0} {
        if {[string match " *" $line]} { lappend names [string trim $line] }
    }
    close $report
    return $names
}

# count of the bare drivers of one level
proc bare_in {level names} {
    if {$level ne "sag_top"} { return [llength [lsearch -all -glob $names $level/*]] }
    set count 0
    foreach name $names {
        if {[lsearch -exact $::env(BANK_INSTANCES) [lindex [split $name /] 0]] < 0} { incr count }
    }
    return $count
}

set files [list sag_top $top_spef]
foreach instance $::env(BANK_INSTANCES) { lappend files $instance $bank_spef }
foreach {level file} $files {
    set before [bare_in $level [unannotated]]
    set path [expr {$level eq "sag_top" ? {} : [list -path $level]}]
    if {[catch { read_spef {*}$path $file } message]} { fail "$file not read in $level: $message" }
    if {2 * [bare_in $level [unannotated]] > $before} { fail "$file leaves most of $level without parasitics" }
}

# drivers whose nets have loads but no parasitics
set missing 0
foreach driver [unannotated] {
    set pin [get_pins -quiet $driver]
    set net [expr {$pin eq "" ? [get_nets -quiet $driver] : [get_nets -quiet -of_objects $pin]}]
    if {$net eq ""} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction==input"] \
        [get_ports -quiet -of_objects $net -filter "direction==output"]]
    if {[llength $loads] > 0} { incr missing }
}

# reports
report_checks -path_delay max -group_path_count 5 -digits 3 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $out/hold_paths.rpt

set figures {}
set negative 0
foreach {side check} {max setup min hold} {
    set wns [worst_slack -$side]
    set tns [total_negative_slack -$side]
    if {$wns eq "" || ![string is double $wns] || ![string is double $tns]} { fail "no $check slack" }
    if {$wns < 0} { set negative 1 }
    lappend figures [format "%s WNS %.1f TNS %.1f" $check $wns $tns]
}
set summary "[join $figures {, }] ps"
set report [open $out/slack.rpt w]
puts $report $summary
close $report

if {$missing > 0} { fail "$summary, $missing loaded nets without parasitics, see $out/annotation.rpt" }
if {$negative} { fail $summary }
puts "$name: PASS ($summary)"
