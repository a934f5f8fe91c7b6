source flow/read_libs.tcl

# A routed database is timed with its clock tree and extracted wires, a netlist with ideal clocks and no wires.
if {[info exists ::env(IN_DB)]} {
    read_db $::env(IN_DB)
    source $::env(PLATFORM_DIR)/setRC.tcl
    source flow/constraints.tcl
} else {
    read_verilog $::env(NETLIST)
    link_design sag_top
    read_sdc $::env(SDC_FILE)
}

# With SPLICE set to eco1 or b0, the ECO logic is added to the routed netlist in front of the uses of the signal
# that it replaces, as a timing estimate before the layout change. Its cells (w_*) are placed at the middle of their
# pins and get estimated wires. Where the repair left inverters on a bank pin the spliced function differs from the
# RTL, because only the timing is wanted here.
set splice [expr {[info exists ::env(SPLICE)] ? $::env(SPLICE) : ""}]
set vt [expr {[info exists ::env(SPLICE_VT)] ? $::env(SPLICE_VT) : "R"}]
set block [ord::get_db_block]

proc net_of {pin} {
    get_full_name [get_nets -of_objects [get_pins $pin]]
}

proc loads {net} {
    get_pins -of_objects [get_nets $net] -filter "direction == input"
}

proc gate {name cell connections} {
    make_instance $name ${cell}_ASAP7_75t_$::vt
    foreach {port net} $connections {
        connect_pin $net $name/$port
    }
}

proc place_at {name pins} {
    set xs {}
    set ys {}
    foreach pin $pins {
        set box [[$::block findInst [get_full_name [get_property $pin instance]]] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set inst [$::block findInst $name]
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setPlacementStatus PLACED
}

# the net nearest the logic that a pin drives, past buffers and inverters
proc leaf_net {pin} {
    set net [net_of $pin]
    while 1 {
        set next ""
        foreach load [loads $net] {
            set cell [get_property $load instance]
            if {[regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
                set next [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
            }
        }
        if {$next eq ""} {
            return $net
        }
        set net $next
    }
}

# retry escalation from the registers' inverted outputs: each entry's term is low while it is valid, ready,
# escalated and not cancelled, and ~pick_ready = ~ready | (~escalated & waiting) goes wherever ~ready went.
# The scan input that a register's output also drives keeps its net.
if {$splice in {eco1 b0}} {
    set entries 32
    for {set i 0} {$i < $entries} {incr i} {
        set ready($i) [net_of "u_retry.entry_ready\[$i\]\$_SDFF_PP0_/QN"]
        set uses($i) [lsearch -all -inline -not -glob [lmap pin [loads $ready($i)] {get_full_name $pin}] */SI]
    }
    set terms {}
    for {set i 0} {$i < $entries} {incr i} {
        set valid [net_of "u_retry.entry_valid\[$i\]\$_SDFF_PP0_/QN"]
        set escalated($i) [net_of "u_retry.g_entry\[$i\].escalated_q\$_DFF_P_/QN"]
        set cancel [net_of "u_retry.entry_cancel\[$i\]\$_SDFF_PP0_/QN"]
        make_net w_cancel$i
        gate w_cancel_g$i INVx1 [list A $cancel Y w_cancel$i]
        place_at w_cancel_g$i [get_pins -of_objects [get_nets $cancel] -filter "direction == output"]
        make_net w_term$i
        gate w_term_g$i OR4x1 [list A $valid B $ready($i) C $escalated($i) D w_cancel$i Y w_term$i]
        place_at w_term_g$i [get_pins [list w_cancel_g$i/Y "u_retry.entry_valid\[$i\]\$_SDFF_PP0_/QN"]]
        lappend terms w_term$i
    }
    set level 0
    while {[llength $terms] > 2} {
        set next {}
        foreach {a b c d} $terms {
            set name w_and${level}_[llength $next]
            make_net $name
            gate ${name}_g AND4x1 [list A $a B $b C $c D $d Y $name]
            place_at ${name}_g [lmap net [list $a $b $c $d] {get_pins -of_objects [get_nets $net] -filter "direction == output"}]
            lappend next $name
        }
        set terms $next
        incr level
    }
    make_net w_waiting_root
    gate w_waiting_root_g NAND2x2 [list A [lindex $terms 0] B [lindex $terms 1] Y w_waiting_root]
    place_at w_waiting_root_g [get_pins [lmap net $terms {string cat $net _g/Y}]]
    make_net w_waiting
    gate w_waiting_g BUFx12f [list A w_waiting_root Y w_waiting]
    place_at w_waiting_g [get_pins w_waiting_root_g/Y]
    for {set i 0} {$i < $entries} {incr i} {
        make_net w_ready$i
        foreach use $uses($i) {
            disconnect_pin $ready($i) [get_pins $use]
            connect_pin w_ready$i [get_pins $use]
        }
        gate w_ready_g$i AO21x1 [list A1 $escalated($i) A2 w_waiting B $ready($i) Y w_ready$i]
        place_at w_ready_g$i [get_pins $uses($i)]
    }
}

# completion reserve: credits >= 2 from the inverted outputs, and each bank's valid cut at the merge
if {$splice eq "b0"} {
    make_net w_spare
    gate w_spare_g NAND3x2 [list A [net_of {u_cpl_merge.credits[1]$_SDFF_PP0_/QN}] \
        B [net_of {u_cpl_merge.credits[2]$_SDFF_PP0_/QN}] C [net_of {u_cpl_merge.credits[3]$_SDFF_PP0_/QN}] Y w_spare]
    foreach bank {0 1 2 3} {
        set valid [leaf_net u_bank$bank/cpl_valid]
        set offer_uses [loads $valid]
        make_net w_offer$bank
        foreach use $offer_uses {
            disconnect_pin $valid $use
            connect_pin w_offer$bank $use
        }
        gate w_offer_g$bank OA31x2 [list A1 [leaf_net u_bank$bank/cpl_beat] A2 [leaf_net u_bank$bank/cpl_priority] \
            A3 w_spare B1 $valid Y w_offer$bank]
        place_at w_offer_g$bank $offer_uses
    }
    place_at w_spare_g [get_pins {w_offer_g*/Y u_cpl_merge.credits[1]$_SDFF_PP0_/QN}]
}

# New wires are estimated first, so that the extraction then stands for every wire that it has.
if {[info exists ::env(IN_DB)]} {
    if {$splice ne ""} {
        estimate_parasitics -placement
    }
    read_spef $::env(SPEF_FILE)
}

# retry pick loop
set pick_registers [get_cells {u_retry.entry_valid* u_retry.entry_ready* u_retry.entry_cancel* u_retry.age*
    u_retry.g_entry*.escalated_q*}]
set pick_ends [get_cells {u_retry.entry_valid* u_retry.entry_ready* u_retry.entry_cancel* u_retry.age*
    u_retry.pick_valid* u_retry.pick_tracker* u_retry.pick_bank* u_retry.pick_escalated* u_retry.u_pick_icg.*}]
group_path -name pick_loop -from $pick_registers -to $pick_ends

# The merge register cancels a retry in the cycle of its completion, so it starts paths into the same pick.
set cancel_registers [get_cells {u_cpl_merge.merge_valid* u_cpl_merge.merge_beat* u_cpl_merge.merge_bank*
    u_cpl_merge.merge_tracker*}]
group_path -name pick_cancel -from $cancel_registers -to $pick_ends

# completion merge
set merge_ends [get_cells {u_cpl_merge.merge_* u_cpl_merge.credits* u_cpl_merge.bank_ack* u_cpl_merge.last_take*
    u_cpl_merge.u_merge_icg.*}]
group_path -name merge_credit -from [get_cells u_cpl_merge.credits*] -to $merge_ends

# The banks' displayed valid, beat and class reach the same take, and in A0 they start the top's worst path.
set display_pins [get_pins {u_bank*/cpl_valid u_bank*/cpl_beat u_bank*/cpl_priority}]
group_path -name merge_display -through $display_pins -to $merge_ends

# worst path of each group, with the cells on it
set out $::env(OUT_DIR)
set groups {pick_loop pick_cancel merge_credit merge_display}
set summary [open $out/path_groups.rpt w]
puts $summary [format "%-14s %9s %6s  %s" group slack cells "start -> end"]
foreach group $groups {
    set path_end [lindex [find_timing_paths -path_group $group -path_delay max] 0]
    if {$path_end eq ""} {
        error "path group $group holds no path"
    }
    set outputs 0
    foreach point [get_property $path_end points] {
        if {[get_property [get_property $point pin] direction] eq "output"} {
            incr outputs
        }
    }
    # the first output is the startpoint's own
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    puts $summary [format "%-14s %9.1f %6d  %s -> %s" $group [get_property $path_end slack] [expr {$outputs - 1}] \
        $start $end]
}
puts $summary "new cells [llength [get_cells -quiet w_*]]"
close $summary

close [open $out/path_groups_paths.rpt w]
foreach group $groups {
    report_checks -path_delay max -path_group $group -fields {fanout cap slew} -digits 1 >> $out/path_groups_paths.rpt
}
report_checks -path_delay max -format slack_only -digits 1 >> $out/path_groups.rpt
