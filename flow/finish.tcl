set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

source $flow_dir/libraries.tcl
read_db $results/eco.odb
source $flow_dir/rc.tcl
set ::clock_tree_built 1
source $flow_dir/scenes.tcl

# FILL
# Fillers of both thresholds, and no decap: the kit's decap cells carry
# metal that can break spacing to wires that are already routed.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# FINAL DATABASE
# Both are written before extraction, which drops the router's patches.
write_db $results/final.odb
write_def $results/final.def

# CHECKS
drt::check_drc -output_file $reports/final_drc.rpt
check_antennas -report_file $reports/final_antennas.txt

# REPORTS
extract_routed $results/final.spef
read_spef $results/final.spef
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
set summary [open $reports/final.txt w]
foreach scene $scenes {
    puts $summary [format "%s_setup_wns_ps %.1f" $scene [sta::worst_slack -max -scene $scene]]
    puts $summary [format "%s_setup_tns_ps %.1f" $scene [sta::total_negative_slack -max -scene $scene]]
    puts $summary [format "%s_hold_wns_ps %.1f" $scene [sta::worst_slack -min -scene $scene]]
    puts $summary [format "%s_hold_tns_ps %.1f" $scene [sta::total_negative_slack -min -scene $scene]]
}
close $summary
report_design_area >> $reports/final.txt
