source flow/read_libs.tcl
read_db $::env(IN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# A placed database has no clock tree, so its clocks stay ideal.
if {[info exists ::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
    source flow/constraints.tcl
} else {
    estimate_parasitics -placement
    read_sdc $::env(SDC_FILE)
}
set level [[ord::get_db_block] getName]

# path classes of the speed grade, hardest first by the plan
if {$level eq "sag_top"} {
    set merge_ends [get_cells {u_cpl_merge.merge_* u_cpl_merge.credits* u_cpl_merge.bank_ack* u_cpl_merge.last_take*
        u_cpl_merge.u_merge_icg.*}]
    group_path -name merge_display -through [get_pins {u_bank*/cpl_valid u_bank*/cpl_beat u_bank*/cpl_priority}] \
        -to $merge_ends
    set pick_ends [get_cells {u_retry.entry_valid* u_retry.entry_ready* u_retry.entry_cancel* u_retry.age*
        u_retry.pick_valid* u_retry.pick_tracker* u_retry.pick_bank* u_retry.pick_escalated* u_retry.u_pick_icg.*}]
    group_path -name pick_loop -from [get_cells {u_retry.entry_valid* u_retry.entry_ready* u_retry.entry_cancel*
        u_retry.age* u_retry.g_entry*.escalated_q* u_cpl_merge.merge_valid* u_cpl_merge.merge_beat*
        u_cpl_merge.merge_bank* u_cpl_merge.merge_tracker*}] -to $pick_ends
    group_path -name csr_counters -to [get_cells u_csr.g_counter*.count_q*]
    set groups {merge_display pick_loop csr_counters}
    set interfaces {
        mesh_in {rsp_valid rsp_flit* rsp_sender_ready dat_valid dat_header* dat_data* dat_sender_ready snp_credit}
        mesh_out {rsp_credit dat_credit snp_valid snp_flit* snp_sender_ready}
        directory_in {alloc_valid alloc_req* cpl_credit}
        directory_out {alloc_ready cpl_valid cpl_header* cpl_data* cpl_sender_ready}
        ahb_in {hsel haddr* htrans* hwrite hsize* hwdata* hready}
        ahb_out {hrdata* hreadyout hresp}
    }
} else {
    group_path -name tracker_control -from [get_cells {u_tracker.moving* u_tracker.active* u_tracker.busy*}] \
        -to [get_cells {u_tracker.cpl_pending* u_tracker.moving* u_tracker.active*}]
    set groups {tracker_control}
    set interfaces {
        inputs {alloc_* rsp_* dat_* pick_* sent_* cpl_ack retry_ready esc_threshold*}
        outputs {retry_valid retry_tracker* retry_escalated reply_* cpl_valid cpl_priority cpl_tag* cpl_tracker*
            cpl_status* cpl_beat cpl_last cpl_nack_count* cpl_data* init_done error*}
    }
}
foreach {name ports} $interfaces {
    set objects [get_ports -quiet $ports]
    if {![llength $objects]} { error "path classes: no port for $name" }
    if {[string match *in* $name] || $name eq "inputs"} {
        group_path -name $name -from $objects
    } else {
        group_path -name $name -to $objects
    }
    lappend groups $name
}

# worst path of each class, with its cell and wire delay
set out [open $::env(OUT_FILE) w]
puts $out [format "%-16s %9s %6s %9s %9s  %s" class slack cells cell_ps wire_ps "start -> end"]
foreach group $groups {
    set path_end [lindex [find_timing_paths -path_group $group -path_delay max] 0]
    if {$path_end eq ""} { error "path classes: $group holds no path" }
    set cells 0
    set cell_delay 0.0
    set wire_delay 0.0
    set previous ""
    foreach point [get_property $path_end points] {
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            if {[get_property [get_property $point pin] direction] eq "output"} {
                set cell_delay [expr {$cell_delay + $arrival - $previous}]
                incr cells
            } else {
                set wire_delay [expr {$wire_delay + $arrival - $previous}]
            }
        }
        set previous $arrival
    }
    puts $out [format "%-16s %9.1f %6d %9.1f %9.1f  %s -> %s" $group [get_property $path_end slack] $cells \
        $cell_delay $wire_delay [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
}
close $out
