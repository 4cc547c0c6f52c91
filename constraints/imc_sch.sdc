# units: ps and fF, as the ASAP7 libraries

# mode: func and shift at sign-off; the flow reads neither and leaves
# scan_en and test_mode free, so that their nets are buffered and the
# shift paths get hold repair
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

# write ports and pointer requests to each BNK, and its free pointers,
# levels and credits back
foreach {lane output_budget input_budget} {0 610 290 1 550 190 2 550 200 3 550 320} {
  set bnk_outputs [get_ports "b${lane}_wr0_* b${lane}_wr1_* b${lane}_fp_req*"]
  set_output_delay {*}$outside -max $output_budget $bnk_outputs
  set_output_delay {*}$outside -min 0 $bnk_outputs

  set bnk_inputs [get_ports "b${lane}_fp_valid* b${lane}_fp_addr* b${lane}_fp_level* b${lane}_crd_return*"]
  set_input_delay {*}$outside -max $input_budget $bnk_inputs
  set_input_delay {*}$outside -min 0 $bnk_inputs
}

# ingress cells from the top's south strip
set ingress_inputs [get_ports ing_*]
set_input_delay {*}$outside -max 320 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs

# descriptors to the lane FIFOs, and lane credits back
set descriptor_outputs [get_ports {dsc_valid* dsc_data*}]
set_output_delay {*}$outside -max 500 $descriptor_outputs
set_output_delay {*}$outside -min 0 $descriptor_outputs

set descriptor_inputs [get_ports dsc_credit*]
set_input_delay {*}$outside -max 400 $descriptor_inputs
set_input_delay {*}$outside -min 0 $descriptor_inputs

# counter events
set event_outputs [get_ports evt_*]
set_output_delay {*}$outside -max 120 $event_outputs
set_output_delay {*}$outside -min 0 $event_outputs

# register bus
set register_inputs [get_ports {rb_valid rb_we rb_addr* rb_wdata*}]
set_input_delay {*}$outside -max 430 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs

set register_outputs [get_ports {rb_ack rb_rdata*}]
set_output_delay {*}$outside -max 550 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# reset
set reset_inputs [get_ports rst_n]
set_input_delay {*}$outside -max 260 $reset_inputs
set_input_delay {*}$outside -min 0 $reset_inputs

# test inputs, which come as far as the outer write ports go
set control_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 550 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# flow only: scan_en settles within a shift cycle, as mode shift times it,
# so repair does not chase its fanout at the functional period
if {$mode eq "flow"} {
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

set scan_outputs [get_ports scan_out*]
set_output_delay {*}$outside -max 550 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
