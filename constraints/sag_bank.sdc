set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }

# clk
# The speed grade sets the core clock's period in ps (CLK_PERIOD_PS). Without it, the period is that of the
# 850 MHz grade.
set func_period 1176
if {[info exists ::env(CLK_PERIOD_PS)]} { set func_period $::env(CLK_PERIOD_PS) }
if {[info exists ::CLK_PERIOD_PS]} { set func_period $::CLK_PERIOD_PS }
if {$mode eq "shift"} {
    set period 10000
} else {
    set period $func_period
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# scan_en is static in each mode, so its paths are not timed. test_mode drives nothing inside the bank.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_en]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_32x46}]

# drivers and loads
# The timing views are written without the driver, since the top's own cell drives each pin there.
if {![info exists ::env(SDC_NO_DRIVER)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# partition interface
# Inputs come from top registers and outputs leave bank registers. The bank keeps 45% of the period behind an
# input and 40% before an output, and the top the rest, including the wire across the hub. The outputs need the
# 40% because one select register drives the two-way choice of all 290 completion bits. The speed grade can give
# the completion payload, which meets only the merge's 4:1 choice at the top, a larger share of its own
# (PAYLOAD_OUTSIDE_PCT, the top's part in percent).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max [expr {0.55 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.60 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
set payload_outside 60
if {[info exists ::env(PAYLOAD_OUTSIDE_PCT)]} { set payload_outside $::env(PAYLOAD_OUTSIDE_PCT) }
if {[info exists ::PAYLOAD_OUTSIDE_PCT]} { set payload_outside $::PAYLOAD_OUTSIDE_PCT }
if {$payload_outside != 60} {
    set payload [get_ports {cpl_tag* cpl_tracker* cpl_status* cpl_last cpl_nack_count* cpl_data*}]
    set_output_delay {*}$outside -max [expr {$payload_outside / 100.0 * $period}] $payload
}
