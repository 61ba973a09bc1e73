# Timing of the nets that a metal-only patch added or joined, at one corner in
# one mode: the worst setup and hold paths through them, and the largest slew
# and load on their pins and nets against the limits.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

proc fail {message} {
    puts stderr "patch_report: $message"
    exit 2
}

proc require_file {path} {
    if {![file readable $path]} {
        fail "missing file $path"
    }
}

foreach name {PLATFORM_DIR SDC CORNER REPORT NETS} {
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

# PATCH NETS
require_file $::env(NETS)
set names {}
set file [open $::env(NETS)]
while {[gets $file name] >= 0} { lappend names $name }
close $file
set nets {}
foreach name $names {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} { fail "no net $name" }
    lappend nets $net
}

set lines {}
set failures 0
lappend lines "Patch of [llength $nets] nets at $corner in $mode mode (ps, fF)"
foreach {kind min_max} {setup max hold min} {
    set paths [find_timing_paths -through $nets -path_delay $min_max -group_path_count 1]
    if {[llength $paths] == 0} { fail "no $kind path through the patch" }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set verdict [expr {$slack >= 0 ? "ok" : "violated"}]
    if {$slack < 0} { incr failures }
    lappend lines [format "%-6s worst slack %8.1f  %s to %s  %s" $kind $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $verdict]
}

set worst_slew 0.0
set worst_slew_pin ""
set worst_cap 0.0
set worst_cap_net ""
foreach net $nets {
    set cap [get_property $net capacitance]
    if {$cap > $worst_cap} {
        set worst_cap $cap
        set worst_cap_net [get_full_name $net]
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $worst_slew} {
            set worst_slew $slew
            set worst_slew_pin [get_full_name $pin]
        }
    }
}
lappend lines [format "slew   largest %8.1f  at %s" $worst_slew $worst_slew_pin]
lappend lines [format "load   largest %8.2f  on %s" $worst_cap $worst_cap_net]

# Limits of the library and the constraints on the patch's pins.
set pins {}
foreach net $nets { lappend pins {*}[get_pins -quiet -of_objects $net] }
set checks [report_check_types -max_slew -max_capacitance -violators -format end]
if {[string trim $checks] ne ""} {
    foreach line [split $checks \n] {
        foreach pin $pins {
            if {[string first "[get_full_name $pin] " $line] >= 0} {
                lappend lines "over a limit: $line"
                incr failures
            }
        }
    }
}
if {$failures == 0} {
    lappend lines "PASS patch_report $corner $mode"
} else {
    lappend lines "FAIL patch_report $corner $mode: $failures misses"
}
set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
exit [expr {$failures == 0 ? 0 : 1}]
