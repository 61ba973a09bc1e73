set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

source $flow_dir/libraries.tcl
read_db $results/place.odb
read_sdc $::env(SDC_FILE)
source $flow_dir/rc.tcl

# CELLS
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*}
set_dont_touch [get_cells {u_clocking.u_*_mux.u_*}]
set clock_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}

# The platform estimates clock wires at 51 ohm/um. The upper levels of the
# tree are routed on M5 and above, at 19 ohm/um or less.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

proc is_register_clock {term} {
    set master [[$term getInst] getMaster]
    expr {[[$term getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]}
}

proc is_macro_clock {term} {
    expr {[[$term getInst] isBlock] && [[$term getMTerm] getName] in {clk rclk wclk}}
}

# MACRO CLOCK GATES
# A gate that clocks a macro pin is moved beside that pin, outside the
# macro's halo, so that the gated net and its buffer stay short.
set gate_offset 3.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    foreach term [$net getITerms] {
        if {![is_macro_clock $term]} continue
        set pin [$term getBBox]
        set macro [[$term getInst] getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {$x < ([$macro xMin] + [$macro xMax]) / 2} {
            set x [expr {$x - int($gate_offset * $dbu) - [[$inst getMaster] getWidth]}]
        } else {
            set x [expr {$x + int($gate_offset * $dbu)}]
        }
        $inst setLocation $x $y
        puts "moved macro clock gate [$inst getName] beside [[$term getInst] getName]/[[$term getMTerm] getName]"
    }
}

# SMALL GATED NETS
# The tree builder leaves a clock gate that drives ten registers or fewer
# with no buffer behind it. Each such gate gets one before the build, kept
# through it, so that the tree is balanced with the buffer in place. A
# macro clock pin counts as a register. A gate alone gives too slow an edge
# into one, so its buffer is larger.
proc small_gated_nets {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set sinks 0
        foreach term [$net getITerms] {
            if {[is_register_clock $term] || [is_macro_clock $term]} { incr sinks }
        }
        if {$sinks > 0 && $sinks <= 10} { lappend found $net }
    }
    return $found
}

proc drives_macro_clock {net} {
    foreach term [$net getITerms] {
        if {[is_macro_clock $term]} { return 1 }
    }
    return 0
}

foreach net [small_gated_nets] {
    set cell [expr {[drives_macro_clock $net] ? "BUFx6f_ASAP7_75t_SL" : "BUFx4f_ASAP7_75t_SL"}]
    set_dont_touch [insert_buffer -buffer_cell $cell -net [$net getName] \
        -buffer_name clkbuf_gate -net_name clknet_gate]
    puts "buffered gated clock net [$net getName] with $cell"
}

# TREE
# The macro clock pins stay on the clock net. The tree builder gives each a
# leaf buffer of its own on the register tree and balances it with the
# registers.
# The tree aims at the constraints' clock-path limit. A lower aim or a
# bound on the distance between buffers gave larger clusters and slower
# edges after routing (run r07).
clock_tree_synthesis -buf_list $clock_buffers -apply_ndr none
if {[llength [small_gated_nets]] > 0} {
    error "clock gates drive registers or macro clock pins with no buffer: [lmap net [small_gated_nets] {$net getName}]"
}

# SCAN ENABLE
# Functional mode holds scan_en by case analysis, so no repair looks at its
# net. The buffer tree that placement gave it must still stand.
set direct 0
foreach term [[$block findNet scan_en] getITerms] {
    if {[[$term getMTerm] getName] eq "SE"} { incr direct }
}
if {$direct > 16} {
    error "scan_en drives $direct scan enable pins with no buffer tree"
}

# TIMING REPAIR
# The tree is built in functional mode at the slow corner alone. The fast
# corner and shift mode join for the repairs. Port budgets count from the
# mean clock arrival, so the constraints are read again once the tree stands.
set ::clock_tree_built 1
source $flow_dir/scenes.tcl
estimate_parasitics -placement
repair_timing -setup -setup_margin 10

# HB delay cells serve hold repair alone.
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells {*/HB*_ASAP7_75t_*}]

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect
write_db $results/cts.odb
write_def $results/cts.def

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_clock_skew > $reports/cts_skew.txt
set summary [open $reports/cts.txt w]
foreach scene $scenes {
    puts $summary [format "%s_setup_wns_ps %.1f" $scene [sta::worst_slack -max -scene $scene]]
    puts $summary [format "%s_setup_tns_ps %.1f" $scene [sta::total_negative_slack -max -scene $scene]]
    puts $summary [format "%s_hold_wns_ps %.1f" $scene [sta::worst_slack -min -scene $scene]]
    puts $summary [format "%s_hold_tns_ps %.1f" $scene [sta::total_negative_slack -min -scene $scene]]
}
foreach clock {clk_mc clk_dfi clk_cfg} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    puts $summary [format "%s_sinks %d" $clock [llength $arrivals]]
    puts $summary [format "%s_insertion_ps %.1f %.1f %.1f" $clock [lindex $arrivals 0] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end]]
}
close $summary
report_design_area >> $reports/cts.txt
