set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }

# clocks
# Scan shift runs both clocks at 10 ns from their own pins. The speed grade sets the core clock's period in ps
# (CLK_PERIOD_PS). Without it, the period is that of the 850 MHz grade.
set clk_func_period 1176
if {[info exists ::env(CLK_PERIOD_PS)]} { set clk_func_period $::env(CLK_PERIOD_PS) }
if {[info exists ::CLK_PERIOD_PS]} { set clk_func_period $::CLK_PERIOD_PS }
if {$mode eq "shift"} {
    set clk_period 10000
    set hclk_period 10000
} else {
    set clk_period $clk_func_period
    set hclk_period 4000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# mode
# scan_en and test_mode are static in each mode, so their paths are not timed.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the header macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# drivers and loads
if {![info exists ::env(SDC_NO_DRIVER)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_hclk [at_mean_arrival hclk]

# ports
# The top's own scan chains are bits 16 to 19, and bit 19 is the hclk chain.
set hclk_chain 19
set clk_scan_in {}
set clk_scan_out {}
for {set bit 0} {$bit < 20} {incr bit} {
    if {$bit == $hclk_chain} continue
    lappend clk_scan_in "scan_in\[$bit\]"
    lappend clk_scan_out "scan_out\[$bit\]"
}
set clk_scan_in [get_ports $clk_scan_in]
set clk_scan_out [get_ports $clk_scan_out]
set hclk_scan_in [get_ports "scan_in\[$hclk_chain\]"]
set hclk_scan_out [get_ports "scan_out\[$hclk_chain\]"]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set mesh_inputs [get_ports {rsp_valid rsp_flit[*] rsp_sender_ready dat_valid dat_header[*] dat_data[*] dat_sender_ready snp_credit}]
set mesh_outputs [get_ports {rsp_credit dat_credit snp_valid snp_flit[*] snp_sender_ready}]
set directory_inputs [get_ports {alloc_valid alloc_req[*] cpl_credit}]
set directory_outputs [get_ports {alloc_ready cpl_valid cpl_header[*] cpl_data[*] cpl_sender_ready}]

if {$mode eq "shift"} {
    # tester budget, 3 ns of the shift period
    set clk_inputs [concat $mesh_inputs $directory_inputs $clk_scan_in [get_ports {rst_n scan_en test_mode}]]
    set clk_outputs [concat $mesh_outputs $directory_outputs $clk_scan_out]
    set_input_delay {*}$at_clk -max 3000 $clk_inputs
    set_input_delay {*}$at_clk -min 0 $clk_inputs
    set_output_delay {*}$at_clk -max 3000 $clk_outputs
    set_output_delay {*}$at_clk -min 0 $clk_outputs
    set_input_delay {*}$at_hclk -max 3000 [concat $ahb_inputs $hclk_scan_in [get_ports hresetn]]
    set_input_delay {*}$at_hclk -min 0 [concat $ahb_inputs $hclk_scan_in [get_ports hresetn]]
    set_output_delay {*}$at_hclk -max 3000 [concat $ahb_outputs $hclk_scan_out]
    set_output_delay {*}$at_hclk -min 0 [concat $ahb_outputs $hclk_scan_out]
} else {
    # mesh
    set_input_delay {*}$at_clk -max 470 $mesh_inputs
    set_input_delay {*}$at_clk -min 0 $mesh_inputs
    set_output_delay {*}$at_clk -max 530 $mesh_outputs
    set_output_delay {*}$at_clk -min 0 $mesh_outputs

    # directory
    set_input_delay {*}$at_clk -max 420 $directory_inputs
    set_input_delay {*}$at_clk -min 0 $directory_inputs
    set_output_delay {*}$at_clk -max 420 $directory_outputs
    set_output_delay {*}$at_clk -min 0 $directory_outputs

    # AHB-Lite
    set_input_delay {*}$at_hclk -max 2000 $ahb_inputs
    set_input_delay {*}$at_hclk -min 0 $ahb_inputs
    set_output_delay {*}$at_hclk -max 2000 $ahb_outputs
    set_output_delay {*}$at_hclk -min 0 $ahb_outputs

    # scan ports, where only the chain ends can toggle
    set_input_delay {*}$at_clk -max [expr {0.4 * $clk_period}] [concat $clk_scan_in [get_ports {scan_en test_mode}]]
    set_input_delay {*}$at_clk -min 0 [concat $clk_scan_in [get_ports {scan_en test_mode}]]
    set_output_delay {*}$at_clk -max [expr {0.4 * $clk_period}] $clk_scan_out
    set_output_delay {*}$at_clk -min 0 $clk_scan_out
    set_input_delay {*}$at_hclk -max [expr {0.4 * $hclk_period}] $hclk_scan_in
    set_input_delay {*}$at_hclk -min 0 $hclk_scan_in
    set_output_delay {*}$at_hclk -max [expr {0.4 * $hclk_period}] $hclk_scan_out
    set_output_delay {*}$at_hclk -min 0 $hclk_scan_out

    # resets
    # Both resets assert asynchronously at the reset synchronizers, which release them a clock later. The assertion
    # is bounded to one period of its clock and has no hold check. In shift mode the synchronizers are bypassed and
    # the resets are timed as inputs.
    set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
    set_false_path -hold -from [get_ports rst_n]
    set_max_delay -ignore_clock_latency -from [get_ports hresetn] $hclk_period
    set_false_path -hold -from [get_ports hresetn]
}

# settings and counters exchange
# The two clocks are asynchronous. Data that crosses is held stable in its register while a toggle passes a
# two-flop synchronizer, so the data path is bounded to one functional clk period, in both modes, and has no hold
# check.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $clk_func_period
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $clk_func_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
