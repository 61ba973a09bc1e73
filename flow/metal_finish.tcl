set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# FINAL DATABASE
source $flow_dir/libraries.tcl
read_def $results/final.def
set block [ord::get_db_block]
source $flow_dir/rc.tcl
set ::clock_tree_built 1
source $flow_dir/scenes.tcl

set wiring_faults [check_wiring -verbose]
if {$wiring_faults > 0} {
    error "metal: $wiring_faults wiring faults after the route"
}
write_db $results/final.odb

# CHECKS AND TIMING
drt::check_drc -output_file $reports/final_drc.rpt
check_antennas -report_file $reports/final_antennas.txt
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt

# NEW PATHS
# Every path through a net of the patch, and the slew and load of its pins,
# at each scene.
set patch_nets [get_nets {metal_* spare_*_one}]
set patch_pins [get_pins -of_objects $patch_nets]
set summary [open $reports/final.txt w]
foreach scene $scenes {
    puts $summary [format "%s_setup_wns_ps %.1f" $scene [sta::worst_slack -max -scene $scene]]
    puts $summary [format "%s_hold_wns_ps %.1f" $scene [sta::worst_slack -min -scene $scene]]
    foreach {kind min_max} {setup max hold min} {
        set path [find_timing_paths -through $patch_nets -path_delay $min_max -scene $scene]
        if {[llength $path] == 0} { error "metal: no $kind path through the patch at $scene" }
        puts $summary [format "%s_patch_%s_ps %.1f" $scene $kind [get_property [lindex $path 0] slack]]
        report_checks -through $patch_nets -path_delay $min_max -scene $scene -fields {slew cap fanout} \
            > $reports/metal_${scene}_${kind}.txt
    }
}
report_check_types -max_slew -max_capacitance -max_fanout > $reports/metal_electrical.txt
close $summary
