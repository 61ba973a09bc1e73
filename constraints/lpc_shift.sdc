source /opt/signoff/sdc.tcl

# CLOCKS
# In test mode clk_scan drives every register through the root mux, and the
# divider gates pass every pulse, so it is the only clock.
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 27 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# The tree is built at SS, so the 60 ps clock slew bar of the typical corner is scaled by the kit's smallest
# slow-to-typical slew ratio (1.24).
set_max_transition -clock_path 74 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# scan_en stays free so that shift and capture paths are both timed.
set_case_analysis 1 [get_ports test_mode]

# The tester holds clk_mc low in test, and the root mux shuts it out.
set_case_analysis 0 [get_ports clk_mc]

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

# SCAN PORTS
set tester_clock [at_mean_arrival clk_scan]
set scan_inputs [get_ports {scan_in* scan_en}]
set_input_delay {*}$tester_clock -max 2000 $scan_inputs
set_input_delay {*}$tester_clock -min 0 $scan_inputs
set_output_delay {*}$tester_clock -max 2000 [get_ports scan_out*]
set_output_delay {*}$tester_clock -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS IN CAPTURE
# The tester drives and strobes every other pin against clk_scan with the
# same budget. The resets reach the logic directly in test mode and are
# timed as data.
set other_inputs [get_ports {host_* sch_* reg_* div_sync rst_*} -filter "direction == input"]
set other_outputs [get_ports {host_* sch_* reg_*} -filter "direction == output"]
set_input_delay {*}$tester_clock -max 2000 $other_inputs
set_input_delay {*}$tester_clock -min 0 $other_inputs
set_output_delay {*}$tester_clock -max 2000 $other_outputs
set_output_delay {*}$tester_clock -min 0 $other_outputs
