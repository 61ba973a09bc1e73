set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

source $flow_dir/libraries.tcl
read_db $results/cts.odb
source $flow_dir/rc.tcl
set ::clock_tree_built 1
source $flow_dir/scenes.tcl

# CELLS
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*}
set_dont_touch [get_cells {u_clocking.u_*_mux.u_*}]
set hold_cells [get_lib_cells {*/HB*_ASAP7_75t_L}]

proc save_stage {name} {
    upvar #0 results results
    global_connect
    write_db $results/$name.odb
    write_def $results/$name.def
}

proc write_summary {name} {
    upvar #0 reports reports scenes scenes
    set summary [open $reports/$name.txt w]
    foreach scene $scenes {
        puts $summary [format "%s_setup_wns_ps %.1f" $scene [sta::worst_slack -max -scene $scene]]
        puts $summary [format "%s_setup_tns_ps %.1f" $scene [sta::total_negative_slack -max -scene $scene]]
        puts $summary [format "%s_hold_wns_ps %.1f" $scene [sta::worst_slack -min -scene $scene]]
        puts $summary [format "%s_hold_tns_ps %.1f" $scene [sta::total_negative_slack -min -scene $scene]]
    }
    close $summary
}

# LAYERS
# M1 holds the cell pins, and M8 and M9 carry power alone. Clock nets above
# the leaves keep to M5 and up, the least resistive signal layers.
set_routing_layers -signal M2-M7 -clock M5-M7

# GLOBAL ROUTE
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
write_summary route_global_before

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 3

# Delay cells that hold repair left on long wires break the slew limit, so
# the electrical repair runs again and hold is checked once more.
repair_design
repair_timing -hold -hold_margin 3
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
write_summary route_global
save_stage route_global

# ANTENNAS
# The kit's technology LEF states no antenna rule and its libraries have no
# diode, so the check must come out clean and nothing is repaired.
check_antennas -report_file $reports/route_antennas.txt
set antenna_violations [ant::antenna_violation_count]
if {$antenna_violations > 0} {
    error "$antenna_violations antenna violations, and the kit has no diode to repair them"
}

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
save_stage route

# REPORTS
# The database is saved before extraction, which drops the router's patches.
extract_routed $results/route.spef
read_spef $results/route.spef
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/route_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.txt
write_summary route
report_design_area >> $reports/route.txt
