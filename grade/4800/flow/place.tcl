set flow_dir flow
set grade_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

source $flow_dir/libraries.tcl
read_db $results/floorplan.odb
read_sdc $::env(SDC_FILE)
source $flow_dir/rc.tcl

# CELLS
# The weak xp cells, the HB delay cells and the flop without a scan twin stay
# out of placement and repair, as in synthesis.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*}

# The root mux and the divider gates carry the clocks' source pins, so they
# keep their cells and names.
set_dont_touch [get_cells {u_clocking.u_root_mux.u_* u_clocking.u_*_gate.u_icg}]

# ROUTING LAYERS
# M8 and M9 carry power only. Clock nets keep to M5 and above.
set_routing_layers -signal M2-M7 -clock M5-M7

# Cells added since the last stage get their supply pins joined to the grid
# before each save.
proc save_stage {name} {
    upvar #0 results results
    global_connect
    write_db $results/$name.odb
    write_def $results/$name.def
}

# GLOBAL PLACEMENT
set placement_density 0.60
global_placement -timing_driven -density $placement_density
save_stage place_global

# SCAN CHAINS
# Chains are stitched by location once the flops have places, and the new
# nets are placed in again.
if {[file exists $flow_dir/scan_stitch.tcl]} {
    source $flow_dir/scan_stitch.tcl
    global_placement -incremental -timing_driven -density $placement_density
    save_stage place_stitched
}

# PORT BUFFERS
# Each switching port meets a buffer of its own by its pin. Clock ports and
# ports held by case analysis are left out. Later repair must neither size
# nor remove these buffers, which would hand a port to logic again.
set block [ord::get_db_block]
set cells_before {}
foreach inst [$block getInsts] { dict set cells_before [$inst getName] 1 }
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
set port_buffers {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} continue
    lappend port_buffers [$inst getName]
    $inst setDoNotTouch 1
}
puts "port buffers: [llength $port_buffers]"

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
save_stage place_repair

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# SPARE CELLS
# The clusters of release 1.1, placed with the logic so that a later metal-only
# fix finds one within reach everywhere.
source $grade_dir/spares.tcl
save_stage place
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
set summary [open $reports/place.txt w]
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $summary [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
close $summary
report_design_area >> $reports/place.txt
