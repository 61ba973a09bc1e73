source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_mc -period 833 [get_ports clk_mc]

# The divided clocks are the root clock with pulses gated off, so each is a
# generated clock on its gate's output that keeps one pulse in two (or four).
create_generated_clock -name clk_dfi -source [get_ports clk_mc] -edges {1 2 5} \
    [get_pins u_clocking.u_dfi_gate.u_icg/GCLK]
create_generated_clock -name clk_cfg -source [get_ports clk_mc] -edges {1 2 9} \
    [get_pins u_clocking.u_cfg_gate.u_icg/GCLK]

set_clock_uncertainty -setup 27 [get_clocks clk_mc]
set_clock_uncertainty -setup 55 [get_clocks clk_dfi]
set_clock_uncertainty -setup 110 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [all_clocks]

# The tree is built at SS, so the 60 ps clock slew bar of the typical corner is scaled by the kit's smallest
# slow-to-typical slew ratio (1.24).
set_max_transition -clock_path 74 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# In functional mode the root mux selects clk_mc, the divider gates pass one
# root pulse in two or four, and every scan flop loads its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan clock is held low outside test, and the root mux shuts it out.
set_case_analysis 0 [get_ports clk_scan]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM and register file views exist at the typical corner only, so they
# carry twice the derate of the standard cells at every corner. Their setup
# and hold times grow by the same share.
set macros [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros
set_timing_derate -early -cell_check 1.10 $macros
set_timing_derate -late -cell_check 1.10 $macros

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# HOST INTERFACE AND DIVIDER SYNC
set host_clock [at_mean_arrival clk_mc]
set host_in [get_ports {host_* div_sync} -filter "direction == input"]
set host_out [get_ports host_* -filter "direction == output"]
set_input_delay {*}$host_clock -max 410 $host_in
set_input_delay {*}$host_clock -min 0 $host_in
set_output_delay {*}$host_clock -max 410 $host_out
set_output_delay {*}$host_clock -min 0 $host_out

# SCHEDULER INTERFACE
set scheduler_clock [at_mean_arrival clk_dfi]
set scheduler_in [get_ports sch_* -filter "direction == input"]
set scheduler_out [get_ports sch_* -filter "direction == output"]
set_input_delay {*}$scheduler_clock -max 730 $scheduler_in
set_input_delay {*}$scheduler_clock -min 0 $scheduler_in
set_output_delay {*}$scheduler_clock -max 730 $scheduler_out
set_output_delay {*}$scheduler_clock -min 0 $scheduler_out

# REGISTER PORT
set register_clock [at_mean_arrival clk_cfg]
set register_in [get_ports reg_* -filter "direction == input"]
set register_out [get_ports reg_* -filter "direction == output"]
set_input_delay {*}$register_clock -max 2000 $register_in
set_input_delay {*}$register_clock -min 0 $register_in
set_output_delay {*}$register_clock -max 2000 $register_out
set_output_delay {*}$register_clock -min 0 $register_out

# RESETS
# Each reset is asynchronous and meets a three-stage synchronizer of its own
# domain. The input delay only gives the port a clock, the wire to the first
# stage is bounded to one period of that domain, and no hold check applies.
set_input_delay 0 -clock clk_mc [get_ports rst_mc_n]
set_input_delay 0 -clock clk_dfi [get_ports rst_dfi_n]
set_input_delay 0 -clock clk_cfg [get_ports rst_cfg_n]

# rst_mc_n is asynchronous, so its wire to the clk_mc synchronizer is bounded to one clk_mc period
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_mc_n]

# rst_dfi_n is asynchronous, so its wire to the clk_dfi synchronizer is bounded to one clk_dfi period
set_max_delay 1666 -ignore_clock_latency -from [get_ports rst_dfi_n]

# rst_cfg_n is asynchronous, so its wire to the clk_cfg synchronizer is bounded to one clk_cfg period
set_max_delay 3332 -ignore_clock_latency -from [get_ports rst_cfg_n]

# An asynchronous reset has no hold relation to any clock edge, and its first synchronizer stage absorbs it
set_false_path -hold -from [get_ports {rst_mc_n rst_dfi_n rst_cfg_n}]

# SCAN PORTS
# With scan_en at 0 no scan flop loads scan_in, so the inputs are held at 0,
# which also spares the first flop of each chain an unclocked check. Nothing
# samples scan_out in this mode. Its delay only gives the port a clock, and
# the false path takes it out of functional timing. The shift mode times
# both.
set_case_analysis 0 [get_ports scan_in*]
set_output_delay 0 -clock clk_mc [get_ports scan_out*]

# scan_out carries the last flop of a chain, which nothing samples in functional mode
set_false_path -to [get_ports scan_out*]
