set flow_dir flow
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

source $flow_dir/libraries.tcl
read_db $results/route.odb
source $flow_dir/rc.tcl
set ::clock_tree_built 1
source $flow_dir/scenes.tcl

# CELLS
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*}
set_dont_touch [get_cells {u_clocking.u_*_mux.u_*}]
set hold_cells [get_lib_cells {*/HB*_ASAP7_75t_L}]
set_routing_layers -signal M2-M7 -clock M5-M7

proc extract_and_read {name} {
    upvar #0 results results rules rules
    extract_parasitics -ext_model_file $rules
    write_spef $results/$name.spef
    read_spef $results/$name.spef
}

proc violations {} {
    upvar #0 scenes scenes
    set found [dict create]
    foreach scene $scenes {
        dict set found ${scene}_setup [sta::worst_slack -max -scene $scene]
        dict set found ${scene}_hold [sta::worst_slack -min -scene $scene]
    }
    with_output_to_variable electrical {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    dict set found electrical [regexp -all {VIOLATED} $electrical]
    return $found
}

proc write_summary {name figures} {
    upvar #0 reports reports
    set summary [open $reports/$name.txt w]
    dict for {figure value} $figures {
        puts $summary [format "%s %s" $figure $value]
    }
    close $summary
}

# test_mode is constant in both modes, so the timer gives the nets behind it no
# slew and no repair sees them, while sign-off still bounds their slew. In r17
# the inverter that synthesis shared among the six reset and hold bypasses
# reached 325 ps at SS. These nets are checked and repaired in functional mode
# with test_mode left free.
proc test_mode_violations {} {
    set_mode func
    unset_case_analysis [get_ports test_mode]
    with_output_to_variable electrical {
        report_check_types -max_slew -max_capacitance -violators
    }
    set_case_analysis 0 [get_ports test_mode]
    return [regexp -all {VIOLATED} $electrical]
}

# VIOLATIONS ON THE ROUTED DATABASE
extract_and_read eco_before
set before [violations]
dict set before test_mode_electrical [test_mode_violations]
write_summary eco_before $before
set clean [expr {[dict get $before electrical] == 0 && [dict get $before test_mode_electrical] == 0}]
foreach scene $scenes {
    foreach check {setup hold} {
        if {[dict get $before ${scene}_$check] < 0} { set clean 0 }
    }
}

# REPAIR
# Cells are sized or added on the extracted wires, only the nets that
# changed are routed again, and the rest of the wiring stays.
if {!$clean} {
    global_route -start_incremental
    set_mode func
    unset_case_analysis [get_ports test_mode]
    repair_design
    set_case_analysis 0 [get_ports test_mode]
    repair_design
    repair_timing -setup -setup_margin 0
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin 5
    set_dont_use $hold_cells
    # A hold buffer can land far from its load, so slew and load are repaired
    # once more after it.
    repair_design
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
}

global_connect
write_db $results/eco.odb
write_def $results/eco.def

# REPORTS
if {!$clean} {
    extract_and_read eco
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/eco_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/eco_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
set after [violations]
dict set after test_mode_electrical [test_mode_violations]
write_summary eco $after
