# LIMITS (ps)
# Shift mode has one clock, clk_scan, with no insertion target; its skew is
# held to the functional domains' limit.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set skew_limit 80
if {$mode eq "func"} {
    set insertion_limit [dict create clk_mc 350 clk_dfi 420 clk_cfg 420]
    set clocks {clk_mc clk_dfi clk_cfg}
    set joint_clocks {clk_mc clk_dfi}
    set root clk_mc
} elseif {$mode eq "shift"} {
    set insertion_limit [dict create clk_scan ""]
    set clocks {clk_scan}
    set joint_clocks {}
    set root clk_scan
} else {
    puts stderr "clock_report: MODE must be func or shift, not $mode"
    exit 2
}
set macro_clock_pins {fakeram7_64x256 {clk} fakeregfile_64x64 {rclk wclk}}

proc fail {message} {
    puts stderr "clock_report: $message"
    exit 2
}

proc require_file {path} {
    if {![file readable $path]} {
        fail "missing file $path"
    }
}

foreach name {PLATFORM_DIR SDC CORNER REPORT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
if {$corner ni {SS FF}} {
    fail "CORNER must be SS or FF, not $corner"
}

# LIBRARIES OF ONE CORNER
set libraries {}
foreach vt {LVT SLVT RVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        # Where the kit ships two dates of a library, the platform reads the older one.
        set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
        if {[llength $found] == 0} {
            fail "no $group $vt $corner library"
        }
        lappend libraries [lindex $found 0]
    }
}
lappend libraries $platform/lib/NLDM/fakeram7_64x256.lib $platform/lib/NLDM/fakeregfile_64x64.lib
foreach library $libraries {
    require_file $library
    read_liberty $library
}

# ROUTED DESIGN
if {[info exists ::env(ODB)]} {
    require_file $::env(ODB)
    read_db $::env(ODB)
} elseif {[info exists ::env(DEF)]} {
    foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                     asap7sc7p5t_28_R_1x_220121a.lef fakeram7_64x256.lef fakeregfile_64x64.lef] {
        require_file $platform/lef/$lef
        read_lef $platform/lef/$lef
    }
    require_file $::env(DEF)
    read_def $::env(DEF)
} else {
    fail "give the routed design as ODB or DEF"
}

set ::clock_tree_built 1
require_file $::env(SDC)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(SPEF)]} {
    require_file $::env(SPEF)
    read_spef $::env(SPEF)
} else {
    # Parasitics go through a SPEF file, so that the timer reads them as it reads sign-off's.
    require_file $platform/rcx_patterns.rules
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file dirname $::env(REPORT)]/extracted_$corner.spef
    write_spef $spef
    read_spef $spef
}

# The tree is reported as built, without the OCV derates that the constraints add for sign-off.
unset_timing_derate

foreach clock $clocks {
    if {[llength [get_clocks -quiet $clock]] != 1} {
        fail "the constraints define no clock $clock"
    }
}

# SINKS
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
foreach instance [get_cells *] {
    set master [get_property $instance ref_name]
    if {[dict exists $macro_clock_pins $master]} {
        foreach pin_name [dict get $macro_clock_pins $master] {
            set pin [get_pins -quiet [get_full_name $instance]/$pin_name]
            if {$pin eq ""} {
                fail "macro [get_full_name $instance] has no pin $pin_name"
            }
            dict set sinks [get_full_name $pin] $pin
        }
    }
}

set arrivals [dict create]
foreach clock $clocks {
    dict set arrivals $clock {}
}
set unclocked 0
set spares 0
dict for {name pin} $sinks {
    set pin_clocks {}
    foreach clock [get_property $pin clocks] {
        lappend pin_clocks [get_full_name $clock]
    }
    # Spare flops have their clock pins tied low.
    if {[llength $pin_clocks] == 0 && [regexp {^spare_([0-9]+_[0-9]+|gap_[0-9]+)_flop_[0-9]+/CLK$} $name]} {
        incr spares
        continue
    }
    if {[llength $pin_clocks] == 0} {
        incr unclocked
        continue
    }
    if {[llength $pin_clocks] > 1} {
        fail "$name is reached by several clocks: $pin_clocks"
    }
    set clock [lindex $pin_clocks 0]
    if {$clock ni $clocks} {
        fail "$name is clocked by $clock"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        fail "$name has no clock arrival ($arrival)"
    }
    dict lappend arrivals $clock [list $arrival $name]
}
if {$unclocked > 0} {
    fail "$unclocked register or macro clock pins have no clock"
}

# REPORT
proc summary {entries} {
    set sorted [lsort -real -index 0 $entries]
    set sum 0.0
    foreach entry $sorted {
        set sum [expr {$sum + [lindex $entry 0]}]
    }
    set earliest [lindex $sorted 0]
    set latest [lindex $sorted end]
    return [list [llength $sorted] [lindex $earliest 0] [expr {$sum / [llength $sorted]}] [lindex $latest 0] \
                [expr {[lindex $latest 0] - [lindex $earliest 0]}] [lindex $earliest 1] [lindex $latest 1]]
}

set failures 0
set lines {}
lappend lines "Clock tree at $corner in $mode mode (ps, from the $root port)"
if {$spares > 0} {
    lappend lines "Spare flops with tied clock pins, not counted: $spares"
}
lappend lines [format "%-16s %7s %8s %8s %8s %7s %9s %7s %s" group sinks earliest mean latest skew insertion skew verdict]
lappend lines [format "%-16s %7s %8s %8s %8s %7s %9s %7s" "" "" "" "" "" "" limit limit]

proc add_row {group entries insertion_max} {
    upvar lines lines failures failures skew_limit skew_limit
    if {[llength $entries] == 0} {
        fail "no sinks of $group"
    }
    lassign [summary $entries] count earliest mean latest skew first last
    set verdict ok
    if {$insertion_max ne "" && $latest > $insertion_max} {
        set verdict "insertion over"
        incr failures
    }
    if {$skew > $skew_limit} {
        set verdict [expr {$verdict eq "ok" ? "skew over" : "$verdict, skew over"}]
        incr failures
    }
    if {$insertion_max eq ""} {
        set insertion_max "-"
    }
    lappend lines [format "%-16s %7d %8.1f %8.1f %8.1f %7.1f %9s %7s %s" $group $count $earliest $mean $latest $skew \
                       $insertion_max $skew_limit $verdict]
    lappend lines "    earliest $first"
    lappend lines "    latest   $last"
}

foreach clock $clocks {
    add_row $clock [dict get $arrivals $clock] [dict get $insertion_limit $clock]
}
if {[llength $joint_clocks] > 0} {
    set joint {}
    foreach clock $joint_clocks {
        lappend joint {*}[dict get $arrivals $clock]
    }
    add_row [join $joint_clocks +] $joint ""
}

set macro_lines {}
foreach clock $clocks {
    foreach entry [dict get $arrivals $clock] {
        if {[regexp {/(clk|rclk|wclk)$} [lindex $entry 1]] && [string match *u_macro/* [lindex $entry 1]]} {
            lappend macro_lines [format "    %-48s %-8s %8.1f" [lindex $entry 1] $clock [lindex $entry 0]]
        }
    }
}
lappend lines "Macro clock pins (estimates: their loads come from the macros' typical views)"
lappend lines {*}[lsort $macro_lines]

# Sinks that a change adds, each with the leaf net that it joined.
if {[info exists ::env(NAMED_SINKS)] && [string trim $::env(NAMED_SINKS)] ne ""} {
    foreach inst_name $::env(NAMED_SINKS) {
        set pin [get_pins -quiet $inst_name/CLK]
        if {[llength $pin] == 0} {
            fail "named sink $inst_name has no clock pin"
        }
        set leaf [get_nets -of_objects $pin]
        set pin_clocks {}
        foreach clock [get_property $pin clocks] {
            lappend pin_clocks [get_full_name $clock]
        }
        if {[llength $pin_clocks] == 0} {
            fail "named sink $inst_name/CLK has no clock"
        }
        lappend lines [format "Named sink %s/CLK on leaf %s (%d pins), %s, arrival %.1f" $inst_name \
                           [get_full_name $leaf] [llength [get_pins -of_objects $leaf]] [join $pin_clocks] \
                           [get_property $pin arrival_max_rise]]
    }
}

if {$failures == 0} {
    lappend lines "PASS clock_report $corner $mode"
} else {
    lappend lines "FAIL clock_report $corner $mode: $failures limits over"
}

set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
exit [expr {$failures == 0 ? 0 : 1}]
