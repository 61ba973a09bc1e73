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

# CLOCK SLEW
# In the 270 um L a gated branch can fan out over most of an arm, and the
# tree builder drives its first level as a star from the gate's buffer or
# from the gate itself. Where a load of such a net sees more than the aim,
# its buffer takes the next larger size. A gate, or a buffer of the largest
# size, gets a buffer of the largest size at the middle of its loads only
# where the constraints' limit is broken, since the new stage adds delay to
# the branch and can leave a far load slower than before (run r23).
set clock_slew_aim 70.0
set clock_slew_limit 74.0
set clock_sizes {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

proc slow_clock_nets {{aim {}}} {
    if {$aim eq ""} { set aim $::clock_slew_aim }
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match clkbuf* [$inst getName]] && ![string match ICG* $master]} continue
        foreach term [$inst getITerms] {
            if {[$term getIoType] ne "OUTPUT" || [$term getNet] eq "NULL"} continue
            set worst 0.0
            foreach load [[$term getNet] getITerms] {
                if {[$load getIoType] ne "INPUT"} continue
                set slew [get_property [get_pins [$load getName]] slew_max]
                if {$slew > $worst} { set worst $slew }
            }
            if {$worst > $aim} { lappend found [list $inst [$term getNet] $worst] }
        }
    }
    return $found
}

proc repair_clock_slew {} {
    upvar #0 clock_sizes sizes
    set db [ord::get_db]
    foreach found [slow_clock_nets] {
        lassign $found inst net worst
        set master [[$inst getMaster] getName]
        set index [lsearch -exact $sizes $master]
        if {$index >= 0 && $index < [llength $sizes] - 1} {
            set larger [lindex $sizes [expr {$index + 1}]]
            $inst swapMaster [$db findMaster $larger]
            puts [format "clock slew: %s %s to %s, load slew %.1f ps" [$inst getName] $master $larger $worst]
            continue
        }
        if {$worst <= $::clock_slew_limit} continue
        set loads [lmap term [$net getITerms] {
            if {[$term getIoType] ne "INPUT"} continue
            set term
        }]
        set x 0
        set y 0
        foreach term $loads {
            set box [[$term getInst] getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set location [list [expr {$x / [llength $loads] / double($dbu)}] [expr {$y / [llength $loads] / double($dbu)}]]
        insert_buffer -buffer_cell [lindex $sizes end] -net [$net getName] -location $location \
            -buffer_name clkbuf_slew -net_name clknet_slew
        puts [format "clock slew: buffered %s after %s at (%.1f, %.1f), load slew %.1f ps" [$net getName] \
            [$inst getName] {*}$location $worst]
    }
}

# VIOLATIONS ON THE ROUTED DATABASE
extract_and_read eco_before
set before [violations]
dict set before test_mode_electrical [test_mode_violations]
write_summary eco_before $before
set clean [expr {[dict get $before electrical] == 0 && [dict get $before test_mode_electrical] == 0
    && [llength [slow_clock_nets]] == 0}]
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
    repair_clock_slew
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
