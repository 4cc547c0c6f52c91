# units: ps and fF, as the ASAP7 libraries

# mode: func and shift at sign-off; the flow reads neither and leaves
# scan_en and test_mode free, so that their nets are buffered and the
# shift paths get hold repair
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clocks
set clock_period 943
set reg_clock_period 4000
if {$mode eq "shift"} {
  set clock_period 10000
  set reg_clock_period 10000
}
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name reg_clk -period $reg_clock_period [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test mode
if {$mode eq "func"} {
  # functional mode: scan shift is off and the clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
  # functional mode: test_mode is held low, so both resets pass their synchronizers
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # shift mode: test_mode is high throughout a scan test and bypasses the reset synchronizers
  set_case_analysis 1 [get_ports test_mode]
  # shift mode: scan_en is left free, so that its paths into the scan flops
  # and clock gates are timed at the shift period from its input delay
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]

# ingress, south edge
set ingress_inputs [get_ports ing_*]
set_input_delay {*}$outside -max 380 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs

# egress reads and frees, north edge
set egress_inputs [get_ports {egr_rd_valid* egr_rd_addr* egr_free_valid* egr_free_addr*}]
set_input_delay {*}$outside -max 425 $egress_inputs
set_input_delay {*}$outside -min 0 $egress_inputs

set egress_outputs [get_ports {egr_rd_data_valid* egr_rd_data* egr_rd_link*}]
set_output_delay {*}$outside -max 425 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs

# descriptors, east edge
# dsc_ready has no edge register: it drives the lane FIFO pop and the output
# register enable directly, so its path inside is about 445 ps
set descriptor_outputs [get_ports {dsc_valid* dsc_data*}]
set_output_delay {*}$outside -max 470 $descriptor_outputs
set_output_delay {*}$outside -min 0 $descriptor_outputs

set descriptor_inputs [get_ports dsc_ready*]
set_input_delay {*}$outside -max 470 $descriptor_inputs
set_input_delay {*}$outside -min 0 $descriptor_inputs

# header bus, west in and east out
set header_inputs [get_ports {hdr_in_valid hdr_in_data*}]
set_input_delay {*}$outside -max 380 $header_inputs
set_input_delay {*}$outside -min 0 $header_inputs

set header_outputs [get_ports {hdr_out_valid hdr_out_data*}]
set_output_delay {*}$outside -max 380 $header_outputs
set_output_delay {*}$outside -min 0 $header_outputs

# register port, east edge, on reg_clk
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$reg_outside -max 2000 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs

set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_outside -max 2000 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# test inputs and scan chains, south edge
# Chain 23 holds the reg_clk registers, so its pins are timed on reg_clk.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set test_inputs [get_ports [concat scan_en test_mode $clk_scan_in]]
set_input_delay {*}$outside -max 380 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_input_delay {*}$reg_outside -max 380 [get_ports {scan_in[23]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[23]}]

# functional mode: scan_en is 0, so no scan input reaches a captured value;
# the equivalence check, which compares every level's netlist at scan_en = 0
# with RTL that has no scan, passes on that. Setup from the scan inputs is
# taken in mode shift alone, and their hold check stays.
if {$mode eq "func"} {
  set_false_path -setup -from [get_ports scan_in*]
}

set scan_outputs [get_ports $clk_scan_out]
set_output_delay {*}$outside -max 380 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
set_output_delay {*}$reg_outside -max 380 [get_ports {scan_out[23]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[23]}]

# asynchronous resets
# rst_n and reg_rst_n are asserted at any time and released through the
# reset synchronizers, so they get no input delay. Each path is bounded to
# one period of its clock and has no hold check.
set_max_delay $clock_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $reg_clock_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
# In mode shift test_mode bypasses the clk reset synchronizer, so rst_n
# reaches u_reset.partition_rst_n directly; the tester holds it like the
# other test inputs, and it gets their input delay, without which that
# register has no clocked path (flat-15, mode shift)
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 380 [get_ports rst_n]
  set_input_delay {*}$outside -min 0 [get_ports rst_n]
}

# register port request into clk
# The request is taken by a two-flop synchronizer. Its delay is bounded to one
# clk period, so that the synchronizer sees it no later than one edge after a
# direct wire would, and the hold check between unrelated clocks is removed.
set request_source [get_cells u_reg_front.request*]
set_max_delay $clock_period -ignore_clock_latency -from $request_source -to [get_clocks clk]
set_false_path -hold -from $request_source -to [get_clocks clk]

# held access into clk
# Write flag, address and data stay stable from before the request rises until
# the acknowledge, and clk samples them only after the synchronized request, at
# least two clk edges later. One clk period bounds them, and hold is not checked.
set access_source [get_cells {u_reg_front.write* u_reg_front.address* u_reg_front.write_data*}]
set_max_delay $clock_period -ignore_clock_latency -from $access_source -to [get_clocks clk]
set_false_path -hold -from $access_source -to [get_clocks clk]

# register port completion into reg_clk
# done is taken by a two-flop synchronizer on reg_clk. It is bounded to one clk
# period like the request, and the hold check is removed.
set done_source [get_cells u_reg_back.done*]
set_max_delay $clock_period -ignore_clock_latency -from $done_source -to [get_clocks reg_clk]
set_false_path -hold -from $done_source -to [get_clocks reg_clk]

# held read data into reg_clk
# read_data is loaded at the clk edge that sets done and stays until the next
# access. reg_clk loads reg_rdata only after done has passed its two-flop
# synchronizer, at least two reg_clk periods after that edge. One clk period
# bounds it, and hold is not checked.
set read_source [get_cells u_reg_back.read_data*]
set_max_delay $clock_period -ignore_clock_latency -from $read_source -to [get_clocks reg_clk]
set_false_path -hold -from $read_source -to [get_clocks reg_clk]

# flow only: scan_en and test_mode reach reg_clk registers too, which are
# asynchronous to the clock of their input delay, so those paths are bounded.
# The input delay counts from a register about 700 ps down the tree, which
# -ignore_clock_latency leaves in, so these lead the flow's setup list
# (-499.2 ps in top-flow-14) and take its 300 repair iterations. Bounded by
# reg_clk's period instead, they left the repair to the real paths, and hold
# repair after the tree then took 7,600 buffers against 3,497 (scratch runs
# t17 and t16, cause not traced), so the bound stays at one clk period.
# Within clk, scan_en settles within a shift cycle, as mode shift times it,
# so repair does not chase its fanout at the functional period.
if {$mode eq "flow"} {
  set_multicycle_path -setup 10 -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path -hold 9 -from [get_ports scan_en] -to [get_clocks clk]
  set_max_delay $clock_period -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks reg_clk]
  set_false_path -hold -from [get_ports {scan_en test_mode}] -to [get_clocks reg_clk]
}

# slew limit on every pin
# The partitions' timing views carry no limit on their pins, so without it
# the top's repair left each net between two partitions a single wire of
# about 400 um (1.33 ns of slew at u_bnk3's write port in flat-17).
set_max_transition 320 [current_design]
