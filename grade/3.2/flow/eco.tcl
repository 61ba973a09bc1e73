# RELEASE 3.2: TIMING ECO
# 3.1's timing ECO, with two changes: each round extracts by extract_routed,
# which for 3.2 counts the kit's via resistance (grade/3.2/flow/extraction.tcl),
# and a tree buffer that is the far load of a driver of the largest size is
# moved towards that driver (CLOCK SLEW, below).
set flow_dir flow
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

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
    upvar #0 results results
    extract_routed $results/$name.spef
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
# its buffer takes the next larger size. A buffer of the largest size that
# still breaks the constraints' limit is split as a leaf is below (run r28),
# unless every load over the limit is a buffer of the tree that drives only
# other buffers of the tree: such a load sits at the end of a long wire,
# which a split only moves onto the net above (run r35), so the buffer itself
# is moved towards its driver. A leaf buffer is never moved, since its output
# net carries the registers.
# A gate gets a buffer of the largest size at the middle of its loads only
# where the limit is broken, since the new stage adds delay to the branch and
# can leave a far load slower than before (run r23).
set clock_slew_aim 70.0
set clock_slew_limit 74.0
set clock_sizes {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# Sign-off holds register clock pins to 60 ps at TT. Where a long leaf wire
# sets the slew, TT is 0.9 of SS (68.5 ps at SS read 61.4 ps at TT, run
# r24), so leaves aim at 64 ps at SS. A leaf whose buffer has the largest
# size and still misses is split: a copy of the buffer on the same input net
# takes the half of the registers away from it, so no stage is added.
set leaf_slew_aim 64.0
set split_count 0

proc is_register_clock {term} {
    set inst [$term getInst]
    expr {[[$term getMTerm] getName] eq "CLK" && ![$inst isBlock]
        && ![string match ICG* [[$inst getMaster] getName]]}
}

# Worst slew of the net's loads, and of its register clock pins, in ps.
proc load_slews {net} {
    set worst 0.0
    set worst_register 0.0
    foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT"} continue
        set slew [get_property [get_pins [$load getName]] slew_max]
        if {$slew > $worst} { set worst $slew }
        if {[is_register_clock $load] && $slew > $worst_register} { set worst_register $slew }
    }
    list $worst $worst_register
}

proc slow_clock_nets {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match clkbuf* [$inst getName]] && ![string match ICG* $master]} continue
        foreach term [$inst getITerms] {
            if {[$term getIoType] ne "OUTPUT" || [$term getNet] eq "NULL"} continue
            lassign [load_slews [$term getNet]] worst worst_register
            if {$worst > $::clock_slew_aim || $worst_register > $::leaf_slew_aim} {
                lappend found [list $inst [$term getNet] $worst $worst_register]
            }
        }
    }
    return $found
}

proc centre {terms} {
    set x 0
    set y 0
    foreach term $terms {
        set box [[$term getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / [llength $terms]}] [expr {$y / [llength $terms]}]
}

proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The loads are halved across the longer side of their bounding box, and the
# copy takes the half whose centre lies further from the buffer.
proc split_leaf {inst net} {
    set block [ord::get_db_block]
    set loads [lmap term [$net getITerms] {
        if {[$term getIoType] ne "INPUT"} continue
        set term
    }]
    set points [lmap term $loads { list $term {*}[centre [list $term]] }]
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 0 }]
    set half [expr {[llength $sorted] / 2}]
    set first [lrange $sorted 0 [expr {$half - 1}]]
    set second [lrange $sorted $half end]
    set box [$inst getBBox]
    set here [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[manhattan [centre $first] $here] > [manhattan [centre $second] $here]} {
        set moved $first
    } else {
        set moved $second
    }
    # A driver can be split again in a later round, so each copy is numbered.
    set suffix _split[incr ::split_count]
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]$suffix"]
    set copy_net [odb::dbNet_create $block "[$net getName]$suffix"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach term $moved {
        $term disconnect
        $term connect $copy_net
    }
    lassign [centre $moved] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    puts [format "clock slew: split %s, %d of its %d loads to %s at (%.1f, %.1f)" [$inst getName] \
        [llength $moved] [llength $loads] [$copy getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# A point of the placement rows, so that a moved buffer lands in the core,
# outside the notch and outside every macro and its halo.
proc in_rows {x y} {
    set margin [[ord::get_db_block] getDbUnitsPerMicron]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] + $margin && $x <= [$box xMax] - $margin && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

# Each load of the net over the limit, a buffer of the tree that drives only
# buffers of the tree, is moved to
# the point of the rows where the longer of its two wires is shortest: the
# Manhattan distances from the driver and to the centre of the buffer's own
# loads, on a grid of 2 um over the box that they span. It takes the largest
# size, since its output wire grows. No stage is added and the net above
# takes no load. Returns the number moved, and moves none where a load over
# the limit is not such a buffer.
proc move_far_buffers {inst net} {
    set over {}
    foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT"} continue
        set slew [get_property [get_pins [$load getName]] slew_max]
        if {$slew <= $::clock_slew_limit} continue
        set buffer [$load getInst]
        set output [$buffer findITerm Y]
        if {![string match clkbuf* [$buffer getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
            return 0
        }
        foreach term [[$output getNet] getITerms] {
            if {[$term getIoType] eq "INPUT" && ![string match clkbuf* [[$term getInst] getName]]} {
                return 0
            }
        }
        lappend over [list $buffer $slew]
    }
    set db [ord::get_db]
    set step [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set box [$inst getBBox]
    set from [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach entry $over {
        lassign $entry buffer slew
        set loads [lmap term [[[$buffer findITerm Y] getNet] getITerms] {
            if {[$term getIoType] ne "INPUT"} continue
            set term
        }]
        set to [centre $loads]
        set best {}
        set best_cost {}
        set x_low [tcl::mathfunc::min [lindex $from 0] [lindex $to 0]]
        set x_high [tcl::mathfunc::max [lindex $from 0] [lindex $to 0]]
        set y_low [tcl::mathfunc::min [lindex $from 1] [lindex $to 1]]
        set y_high [tcl::mathfunc::max [lindex $from 1] [lindex $to 1]]
        for {set x $x_low} {$x <= $x_high} {incr x $step} {
            for {set y $y_low} {$y <= $y_high} {incr y $step} {
                set point [list $x $y]
                set longer [tcl::mathfunc::max [manhattan $from $point] [manhattan $point $to]]
                set cost [list $longer [expr {[manhattan $from $point] + [manhattan $point $to]}]]
                if {$best ne "" && ([lindex $cost 0] > [lindex $best_cost 0] || ([lindex $cost 0] == [lindex $best_cost 0]
                    && [lindex $cost 1] >= [lindex $best_cost 1]))} continue
                if {![in_rows $x $y]} continue
                set best $point
                set best_cost $cost
            }
        }
        if {$best eq ""} {
            error "clock slew: no row between [$inst getName] and the loads of [$buffer getName]"
        }
        set kept [$buffer isDoNotTouch]
        $buffer setDoNotTouch 0
        set master [[$buffer getMaster] getName]
        $buffer swapMaster [$db findMaster [lindex $::clock_sizes end]]
        set width [[$buffer getMaster] getWidth]
        set height [[$buffer getMaster] getHeight]
        $buffer setLocation [expr {[lindex $best 0] - $width / 2}] [expr {[lindex $best 1] - $height / 2}]
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch $kept
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        puts [format "clock slew: moved %s (%s to %s), a load of %s at %.1f ps, to (%.1f, %.1f), %.1f um from the driver and %.1f um from its loads' centre" \
            [$buffer getName] $master [lindex $::clock_sizes end] [$inst getName] $slew \
            [expr {[lindex $best 0] / double($dbu)}] [expr {[lindex $best 1] / double($dbu)}] \
            [expr {[manhattan $from $best] / double($dbu)}] [expr {[manhattan $best $to] / double($dbu)}]]
    }
    return [llength $over]
}

proc repair_clock_slew {} {
    upvar #0 clock_sizes sizes
    set db [ord::get_db]
    foreach found [slow_clock_nets] {
        # An earlier repair of the pass can change this driver's net, so the
        # net and its slews are read again.
        set inst [lindex $found 0]
        set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
        if {$net eq "NULL"} continue
        lassign [load_slews $net] worst worst_register
        if {$worst <= $::clock_slew_aim && $worst_register <= $::leaf_slew_aim} continue
        set master [[$inst getMaster] getName]
        set index [lsearch -exact $sizes $master]
        while {$index >= 0 && $index < [llength $sizes] - 1
               && ($worst > $::clock_slew_aim || $worst_register > $::leaf_slew_aim)} {
            incr index
            # A gate's buffer is kept from the tree builder, not from sizing.
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst swapMaster [$db findMaster [lindex $sizes $index]]
            $inst setDoNotTouch $kept
            puts [format "clock slew: %s %s to %s, load slew %.1f ps, register clock pins %.1f ps" \
                [$inst getName] $master [lindex $sizes $index] $worst $worst_register]
            set master [lindex $sizes $index]
            lassign [load_slews $net] worst worst_register
        }
        if {$index >= 0 && $worst_register <= $::leaf_slew_aim && $worst > $::clock_slew_limit
            && [move_far_buffers $inst $net] > 0} {
            continue
        }
        if {$index >= 0 && ($worst_register > $::leaf_slew_aim || $worst > $::clock_slew_limit)} {
            split_leaf $inst $net
            continue
        }
        if {$worst <= $::clock_slew_limit} continue
        set loads [lmap term [$net getITerms] {
            if {[$term getIoType] ne "INPUT"} continue
            set term
        }]
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set location [lmap value [centre $loads] { expr {$value / double($dbu)} }]
        insert_buffer -buffer_cell [lindex $sizes end] -net [$net getName] -location $location \
            -buffer_name clkbuf_slew -net_name clknet_slew
        puts [format "clock slew: buffered %s after %s at (%.1f, %.1f), load slew %.1f ps" [$net getName] \
            [$inst getName] {*}$location $worst]
    }
}

# VIOLATIONS ON THE ROUTED DATABASE
proc is_clean {figures} {
    upvar #0 scenes scenes
    if {[dict get $figures electrical] > 0 || [dict get $figures test_mode_electrical] > 0
        || [llength [slow_clock_nets]] > 0} {
        return 0
    }
    foreach scene $scenes {
        foreach check {setup hold} {
            if {[dict get $figures ${scene}_$check] < 0} { return 0 }
        }
    }
    return 1
}

extract_and_read eco_before
set before [violations]
dict set before test_mode_electrical [test_mode_violations]
write_summary eco_before $before

# REPAIR
# Cells are sized or added on the extracted wires, only the nets that
# changed are routed again, and the rest of the wiring stays. A split or a
# new clock buffer loads the net above it, which only the routed wires show,
# so the database is extracted and repaired again, in three rounds at most
# (run r28).
set figures $before
set round 0
while {![is_clean $figures] && $round < 3} {
    incr round
    global_route -start_incremental
    if {[catch repair_clock_slew message]} {
        puts $::errorInfo
        error $message
    }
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
    extract_and_read eco
    set figures [violations]
    dict set figures test_mode_electrical [test_mode_violations]
    puts [format "eco round %d: %d electrical, %d in test mode, %d clock nets above the aim" $round \
        [dict get $figures electrical] [dict get $figures test_mode_electrical] [llength [slow_clock_nets]]]
}

global_connect
write_db $results/eco.odb
write_def $results/eco.def

# REPORTS
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/eco_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/eco_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
set after [violations]
dict set after test_mode_electrical [test_mode_violations]
write_summary eco $after
