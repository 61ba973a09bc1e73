proc fail {message} {
    puts stderr "path_classes: $message"
    exit 2
}

foreach name {PLATFORM_DIR ODB SDC REPORT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set platform $::env(PLATFORM_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 3}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set check [expr {[info exists ::env(CHECK)] ? $::env(CHECK) : "setup"}]
if {$corner ni {SS FF} || $check ni {setup hold}} {
    fail "CORNER must be SS or FF and CHECK setup or hold, not $corner and $check"
}
set path_delay [expr {$check eq "setup" ? "max" : "min"}]

# DESIGN AT ONE CORNER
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
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(ODB)
source $platform/setRC.tcl

# Before the tree the clocks are ideal. Once it stands, the constraints read
# the mean arrivals for the port budgets and the clocks are propagated.
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
switch $stage {
    place - cts { estimate_parasitics -placement }
    global_route { estimate_parasitics -global_routing }
    routed {
        if {![info exists ::env(SPEF)]} {
            fail "STAGE routed needs SPEF"
        }
        read_spef $::env(SPEF)
    }
    default { fail "unknown STAGE $stage" }
}

# ENDPOINT SETS
set macros [get_cells -quiet -filter "ref_name =~ fake*" *]
if {[llength $macros] != 16} {
    fail "[llength $macros] macros, expected 16"
}
set flops {}
foreach cell [all_registers -cells] {
    if {![string match fake* [get_property $cell ref_name]]} {
        lappend flops $cell
    }
}
proc clock_flops {clock} {
    set found {}
    foreach cell [all_registers -cells -clock $clock] {
        if {![string match fake* [get_property $cell ref_name]]} {
            lappend found $cell
        }
    }
    return $found
}
set mc_flops [clock_flops clk_mc]
set host_in [get_ports host_* -filter "direction == input"]
set host_out [get_ports host_* -filter "direction == output"]
set sch_in [get_ports sch_* -filter "direction == input"]
set sch_out [get_ports sch_* -filter "direction == output"]
set reg_in [get_ports reg_* -filter "direction == input"]
set reg_out [get_ports reg_* -filter "direction == output"]

# Release 2.1 clocks each macro pin through a gate of its own in the macro's wrapper.
set macro_gate_enables {}
foreach macro $macros {
    set wrapper [string range [get_full_name $macro] 0 end-[string length ".u_macro"]]
    foreach gate {u_clock_gate u_write_gate u_read_gate} {
        lappend macro_gate_enables {*}[get_pins -quiet $wrapper.$gate.u_icg/ENA]
    }
}

# CLASSES
# Each class is a name and the arguments that select its paths.
set classes [list \
    "clk_mc register to register" [list -from $mc_flops -to $mc_flops] \
    "from SRAM and register-file outputs" [list -from $macros] \
    "to SRAM and register-file inputs" [list -to $macros] \
    "host inputs" [list -from $host_in] \
    "host outputs" [list -to $host_out] \
    "scheduler inputs" [list -from $sch_in] \
    "scheduler outputs" [list -to $sch_out] \
    "register port inputs" [list -from $reg_in] \
    "register port outputs" [list -to $reg_out] \
    "clk_mc to clk_dfi" [list -from [get_clocks clk_mc] -to [get_clocks clk_dfi]] \
    "clk_mc to clk_cfg" [list -from [get_clocks clk_mc] -to [get_clocks clk_cfg]] \
    "clk_dfi to clk_mc" [list -from [get_clocks clk_dfi] -to [get_clocks clk_mc]] \
    "clk_cfg to clk_mc" [list -from [get_clocks clk_cfg] -to [get_clocks clk_mc]] \
    "clk_dfi to clk_dfi" [list -from [get_clocks clk_dfi] -to [get_clocks clk_dfi]] \
]
if {[llength $macro_gate_enables] > 0} {
    lappend classes "to macro clock gate enables" [list -to $macro_gate_enables]
}

# SLACK BY CLASS
set report [open $::env(REPORT).new w]
puts $report [format "stage %s, worst %s slack at %s by path class (ps); %d worst endpoints each" $stage $check \
    $corner $count]
puts $report [format "%-38s %9s %8s  %s" class slack failing "worst paths (start -> end)"]
foreach {name selection} $classes {
    set paths [find_timing_paths {*}$selection -path_delay $path_delay -group_path_count 100000 -endpoint_path_count 1 \
                   -sort_by_slack]
    if {[llength $paths] == 0} {
        fail "no path in class $name"
    }
    set failing 0
    foreach path $paths {
        if {[get_property $path slack] < 0} { incr failing }
    }
    set worst [get_property [lindex $paths 0] slack]
    if {![string is double -strict $worst]} {
        fail "class $name has no slack: $worst"
    }
    set shown {}
    foreach path [lrange $paths 0 [expr {$count - 1}]] {
        lappend shown [format "%.1f %s -> %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    puts $report [format "%-38s %9.1f %8d  %s" $name $worst $failing [lindex $shown 0]]
    foreach line [lrange $shown 1 end] {
        puts $report [format "%-38s %9s %8s  %s" "" "" "" $line]
    }
}
puts $report [format "%-38s %9.1f" "all paths" [sta::worst_slack -$path_delay]]
close $report
file rename -force $::env(REPORT).new $::env(REPORT)
