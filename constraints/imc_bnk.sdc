# units: ps and fF, as the ASAP7 libraries

# mode: func or shift at sign-off. The flow sets neither and leaves scan_en
# and test_mode free, which keeps shift paths in its hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clock
set clock_period 943
if {$mode eq "shift"} {
  set clock_period 10000
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have only a typical view, so they get twice the derate
set memory_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells

# test mode
if {$mode eq "func"} {
  # functional mode: scan shift is off and the clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
  # functional mode: test_mode is held low in the application
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # shift mode: test_mode is high throughout a scan test
  set_case_analysis 1 [get_ports test_mode]
  # shift mode: scan_en is left free, so that its paths into the scan flops
  # and clock gates are timed at the shift period from its input delay
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# port budgets as revised from the first flat timing (specification,
# Timing budgets). Groups whose flat paths missed keep their initial
# budget, since a revised one would not fit with the inside.

# write ports and reset from the south
set south_inputs [get_ports {wr0_* wr1_* rst_n}]
set_input_delay {*}$outside -max 550 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs

# pointer requests from SCH
set request_inputs [get_ports fp_req*]
set_input_delay {*}$outside -max 290 $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs

# free pointers, levels and credits to SCH
set south_outputs [get_ports {fp_valid* fp_addr* fp_level* crd_return*}]
set_output_delay {*}$outside -max 470 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# test ports, south
# scan_en reaches every scan flop, so the test ports take the smallest budget outside
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 300 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs

# flow only: scan_en settles within a shift cycle, as mode shift times it,
# so repair does not chase its fanout at the functional period
if {$mode eq "flow"} {
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

set test_outputs [get_ports scan_out*]
set_output_delay {*}$outside -max 300 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# read requests and frees from egress
set north_inputs [get_ports {rd_valid rd_addr* free_valid free_addr*}]
set_input_delay {*}$outside -max 200 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs

# read data and dropped frees to egress
set north_outputs [get_ports {rd_data* free_drop}]
set_output_delay {*}$outside -max 590 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# header bus, in from the west and out to the east
set header_inputs [get_ports {hdr_in_valid hdr_in_data*}]
set_input_delay {*}$outside -max 340 $header_inputs
set_input_delay {*}$outside -min 0 $header_inputs

set header_outputs [get_ports {hdr_out_valid hdr_out_data*}]
set_output_delay {*}$outside -max 540 $header_outputs
set_output_delay {*}$outside -min 0 $header_outputs
