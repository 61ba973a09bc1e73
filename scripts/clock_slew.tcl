proc fail {message} {
    puts stderr "clock_slew: $message"
    exit 2
}

proc require_file {path} {
    if {![file readable $path]} {
        fail "missing file $path"
    }
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

foreach name {PLATFORM_DIR CORNER MODE REPORT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
# TT serves only to compare with the typical-corner figures of sign-off.
if {$corner ni {SS FF TT}} {
    fail "CORNER must be SS, FF or TT, not $corner"
}
if {$mode ni {func shift}} {
    fail "MODE must be func or shift, not $mode"
}
set sdc [setting SDC constraints/lpc_$mode.sdc]
set spef [setting SPEF build/flow/final.spef]

# LIBRARIES OF ONE CORNER
foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        # Where the kit ships two dates of a library, the platform reads the older one.
        set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
        if {[llength $found] == 0} {
            fail "no $group $vt $corner library"
        }
        read_liberty [lindex $found 0]
    }
}

# The macros have a typical view only, which serves both corners.
foreach macro {fakeram7_64x256 fakeregfile_64x64} {
    require_file $platform/lib/NLDM/$macro.lib
    read_liberty $platform/lib/NLDM/$macro.lib
}

# ROUTED DESIGN
if {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
    foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                     fakeram7_64x256.lef fakeregfile_64x64.lef] {
        require_file $platform/lef/$lef
        read_lef $platform/lef/$lef
    }
    set design $::env(DEF)
    require_file $design
    read_def $design
} else {
    set design [setting ODB build/flow/final.odb]
    require_file $design
    read_db $design
}

set ::clock_tree_built 1
require_file $sdc
read_sdc $sdc
require_file $spef
read_spef $spef

set clocks [all_clocks]
if {[llength $clocks] == 0} {
    fail "$sdc defines no clock"
}

# LIMIT FROM THE CONSTRAINTS
# The limit is taken from the constraints as the timer holds them, so the SDC
# alone sets it.
set written [file rootname $::env(REPORT)].sdc
write_sdc $written
set limits [dict create]
set stream [open $written]
foreach line [split [read $stream] \n] {
    if {![string match set_max_transition* $line] || [string match *-data_path* $line]} {
        continue
    }
    if {![regexp {\s([0-9.eE+-]+)\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]} $line -> value names]} {
        continue
    }
    foreach name $names {
        if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
            dict set limits $name $value
        }
    }
}
close $stream
file delete $written

foreach clock $clocks {
    if {![dict exists $limits [get_full_name $clock]]} {
        fail "$sdc sets no clock-path transition limit (set_max_transition -clock_path) for [get_full_name $clock]"
    }
}
set strictest [tcl::mathfunc::min {*}[dict values $limits]]

# CLOCK TREE
# The tree is walked from the clock ports through buffers, inverters, clock
# gates and muxes, and ends at register and macro clock pins.
set block [ord::get_db_block]
set tree [dict create]
set nets {}
foreach clock $clocks {
    if {[get_property $clock is_generated]} {
        continue
    }
    foreach source [get_property $clock sources] {
        set name [get_full_name $source]
        set port [$block findBTerm $name]
        if {$port ne "NULL"} {
            dict set tree $name [list $source port port]
            lappend nets [get_nets [[$port getNet] getName]]
        } else {
            dict set tree $name [list $source source [get_property [get_cells -of_objects $source] ref_name]]
            lappend nets [get_nets -of_objects $source]
        }
    }
}

set visited [dict create]
while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    set net_name [get_full_name $net]
    if {[dict exists $visited $net_name]} {
        continue
    }
    dict set visited $net_name 1

    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "output"} {
            dict set tree [get_full_name $port] [list $port port port]
        }
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set instance [get_cells -of_objects $pin]
        set cell [get_property $instance ref_name]
        # Not every macro clock pin is marked as a clock in the macro's view.
        if {[get_property $instance is_memory]} {
            dict set tree [get_full_name $pin] [list $pin macro $cell]
            continue
        }
        if {[get_property $pin is_register_clock]} {
            dict set tree [get_full_name $pin] [list $pin register $cell]
            continue
        }
        set outputs {}
        foreach edge [get_timing_edges -from $pin] {
            set to [get_property $edge to_pin]
            if {[get_property $to direction] eq "output" && [lsearch -exact $outputs $to] < 0} {
                lappend outputs $to
            }
        }
        if {[llength $outputs] == 0} {
            dict set tree [get_full_name $pin] [list $pin other $cell]
            continue
        }
        if {[get_property $instance is_buffer] || [get_property $instance is_inverter]} {
            set kind buffer
        } elseif {[get_property $instance is_clock_gate]} {
            set kind gate
        } else {
            set kind logic
        }
        dict set tree [get_full_name $pin] [list $pin $kind $cell]
        foreach output $outputs {
            dict set tree [get_full_name $output] [list $output $kind $cell]
            lappend nets [get_nets -of_objects $output]
        }
    }
}

# COMPLETENESS
# Every register and macro clock pin must lie on the walked tree, and so must
# every pin that the timer counts as part of the clock network.
set missed_registers {}
set missed_network {}
set spare_clocks 0
foreach pin [get_pins -hierarchical *] {
    set name [get_full_name $pin]
    if {[dict exists $tree $name]} {
        continue
    }
    if {[get_property $pin is_register_clock] && [regexp {^spare_([0-9]+_[0-9]+|gap_[0-9]+)_flop_[0-9]+/CLK$} $name]} {
        # a spare flop, its clock pin tied low
        incr spare_clocks
    } elseif {[get_property $pin is_register_clock]} {
        lappend missed_registers $name
    } elseif {[sta::is_clock $pin]} {
        lappend missed_network $name
    }
}
if {[llength $missed_registers] > 0} {
    fail "[llength $missed_registers] register or macro clock pins are not reached from the clock sources,\
          such as [lrange $missed_registers 0 4]"
}
if {[llength $missed_network] > 0} {
    fail "[llength $missed_network] clock network pins are not on the walked tree, such as\
          [lrange $missed_network 0 4]"
}

# Every net of the tree must carry the routed parasitics.
set unannotated_report [file rootname $::env(REPORT)].unannotated
report_parasitic_annotation -report_unannotated > $unannotated_report
set stream [open $unannotated_report]
set unannotated [dict create]
foreach line [split [read $stream] \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        dict set unannotated $name 1
    }
}
close $stream
file delete $unannotated_report
set bare {}
dict for {name entry} $tree {
    set object [lindex $entry 0]
    set kind [lindex $entry 1]
    if {($kind eq "port" || [get_property $object direction] eq "output") && [dict exists $unannotated $name]} {
        lappend bare $name
    }
}
if {[llength $bare] > 0} {
    fail "[llength $bare] clock tree drivers have no parasitics in $spef, such as [lrange $bare 0 4]"
}

# SLEWS
set counts [dict create port 0 source 0 buffer 0 gate 0 logic 0 register 0 macro 0 other 0]
set entries {}
set over {}
dict for {name entry} $tree {
    lassign $entry object kind cell
    dict incr counts $kind
    set slew [get_property $object slew_max]
    if {![string is double -strict $slew]} {
        fail "$name has no slew ($slew)"
    }
    set limit $strictest
    if {$kind ne "port"} {
        set pin_limits {}
        foreach clock [get_property $object clocks] {
            if {[dict exists $limits [get_full_name $clock]]} {
                lappend pin_limits [dict get $limits [get_full_name $clock]]
            }
        }
        if {[llength $pin_limits] > 0} {
            set limit [tcl::mathfunc::min {*}$pin_limits]
        }
    }
    set row [list $slew $limit $name $kind $cell]
    lappend entries $row
    if {$slew > $limit} {
        lappend over $row
    }
}
set total [dict size $tree]
if {[dict get $counts register] == 0} {
    fail "no register clock pins found on the clock tree"
}

# REPORT
set kind_names {
    port     "clock ports"
    source   "other clock sources"
    buffer   "buffer and inverter pins"
    gate     "clock gate pins"
    logic    "clock mux and logic pins"
    register "register clock pins"
    macro    "macro clock pins"
    other    "other loads on clock nets"
}
set lines {}
lappend lines "Clock slew at $corner in $mode mode (ps)"
lappend lines "Database $design"
lappend lines "Parasitics $spef"
lappend lines "Constraints $sdc"
dict for {name value} $limits {
    lappend lines [format "Limit %-10s %7.1f" $name $value]
}
lappend lines ""
lappend lines "Pins checked"
if {$spare_clocks > 0} {
    lappend lines [format "    %-28s %7d" "spare flops, tied (left out)" $spare_clocks]
}
foreach {kind label} $kind_names {
    lappend lines [format "    %-28s %7d" $label [dict get $counts $kind]]
}
lappend lines [format "    %-28s %7d" total $total]
lappend lines ""
lappend lines "Worst slews"
lappend lines [format "    %7s %7s  %-9s %-26s %s" slew limit kind cell pin]
foreach row [lrange [lsort -real -decreasing -index 0 $entries] 0 9] {
    lassign $row slew limit name kind cell
    lappend lines [format "    %7.1f %7.1f  %-9s %-26s %s" $slew $limit $kind $cell $name]
}
lappend lines ""
lappend lines "Macro clock pins"
lappend lines [format "    %7s %7s  %-26s %-26s %s" slew limit driver cell pin]
foreach row [lsort -index 2 $entries] {
    lassign $row slew limit name kind cell
    if {$kind ne "macro"} continue
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] 0]
    set driver_cell [expr {$driver eq "" ? "port" : [get_property [get_cells -of_objects $driver] ref_name]}]
    lappend lines [format "    %7.1f %7.1f  %-26s %-26s %s" $slew $limit $driver_cell $cell $name]
}
if {[llength $over] > 0} {
    lappend lines ""
    lappend lines "Pins over the limit (worst 50)"
    lappend lines [format "    %7s %7s %6s  %-9s %-26s %s" slew limit over kind cell pin]
    foreach row [lrange [lsort -real -decreasing -index 0 $over] 0 49] {
        lassign $row slew limit name kind cell
        lappend lines [format "    %7.1f %7.1f %+6.1f  %-9s %-26s %s" $slew $limit [expr {$slew - $limit}] $kind \
                           $cell $name]
    }
    lappend lines "FAIL clock_slew $corner $mode: [llength $over] of $total pins over the limit"
} else {
    lappend lines "PASS clock_slew $corner $mode: $total pins within the limit"
}

set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
exit [expr {[llength $over] == 0 ? 0 : 1}]
