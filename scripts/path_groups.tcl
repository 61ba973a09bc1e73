set clocks {clk_mc clk_dfi clk_cfg}
set corners {SS FF}

proc fail {message} {
    puts stderr "path_groups: $message"
    exit 2
}

proc require_file {path} {
    if {![file readable $path]} {
        fail "missing file $path"
    }
}

proc require_env {names} {
    foreach name $names {
        if {![info exists ::env($name)]} {
            fail "$name is not set"
        }
    }
}

# Run in the timer, the script measures one corner. Run in tclsh, it joins the corners into the table.
if {[llength [info commands find_timing_paths]] == 0} {
    set mode table
} else {
    set mode measure
}

# MEASURE ONE CORNER
if {$mode eq "measure"} {
    require_env {PLATFORM_DIR SDC CORNER OUT}
    set platform $::env(PLATFORM_DIR)
    set corner $::env(CORNER)
    if {$corner ni $corners} {
        fail "CORNER must be one of $corners"
    }

    foreach vt {LVT SLVT RVT} {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            # Where the kit ships two dates of a library, the platform reads the older one.
            set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
            if {[llength $found] == 0} {
                fail "no $group $vt $corner library"
            }
            read_liberty [lindex $found 0]
        }
    }
    foreach macro {fakeram7_64x256 fakeregfile_64x64} {
        require_file $platform/lib/NLDM/$macro.lib
        read_liberty $platform/lib/NLDM/$macro.lib
    }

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

    file mkdir $::env(OUT)
    set ::clock_tree_built 1
    foreach sdc $::env(SDC) {
        require_file $sdc
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]

    if {[info exists ::env(SPEF)]} {
        require_file $::env(SPEF)
        read_spef $::env(SPEF)
    } else {
        # Parasitics go through a SPEF file, so that the timer reads them as it reads sign-off's.
        require_file $platform/rcx_patterns.rules
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        set spef $::env(OUT)/extracted_$corner.spef
        write_spef $spef
        read_spef $spef
    }

    foreach clock $clocks {
        if {[llength [get_clocks -quiet $clock]] != 1} {
            fail "the constraints define no clock $clock"
        }
    }

    set tsv [open $::env(OUT)/path_groups_$corner.tsv w]
    foreach from $clocks {
        foreach to $clocks {
            set row [list $from $to]
            foreach delay {max min} {
                set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                               -group_path_count 1 -sort_by_slack]
                if {[llength $paths] == 0} {
                    lappend row none -
                    continue
                }
                set path [lindex $paths 0]
                set slack [get_property $path slack]
                if {![string is double -strict $slack]} {
                    fail "$from to $to ($delay) has no slack: $slack"
                }
                # A path that starts or ends at a macro pin rests on the macros' typical view.
                set macro 0
                foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
                    set cells [get_cells -quiet -of_objects $pin]
                    if {[llength $cells] == 1 && [string match fake* [get_property $cells ref_name]]} {
                        set macro 1
                    }
                }
                lappend row [format %.1f $slack][expr {$macro ? "*" : ""}] [get_full_name [get_property $path endpoint]]
            }
            puts $tsv [join $row \t]
        }
    }
    close $tsv
    exit 0
}

# TABLE OF BOTH CORNERS
require_env {SDC OUT}

set slack [dict create]
foreach corner $corners {
    set path $::env(OUT)/path_groups_$corner.tsv
    require_file $path
    set handle [open $path]
    set rows 0
    while {[gets $handle line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 6} {
            fail "$path: unparsed line: $line"
        }
        lassign $fields from to setup setup_end hold hold_end
        if {$from ni $clocks || $to ni $clocks} {
            fail "$path: unknown clock in: $line"
        }
        dict set slack $from $to $corner [list $setup $setup_end $hold $hold_end]
        incr rows
    }
    close $handle
    if {$rows != [llength $clocks] * [llength $clocks]} {
        fail "$path: $rows clock pairs, expected [expr {[llength $clocks] * [llength $clocks]}]"
    }
}

# Exceptions are read with the comment lines right above them, or a comment at the end of the command.
set exceptions {}
foreach sdc $::env(SDC) {
    require_file $sdc
    set handle [open $sdc]
    set comment {}
    set command ""
    set first_line 0
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        set text [string trim $line]
        if {$command eq ""} {
            if {[string index $text 0] eq "#"} {
                set words [string trim [string range $text 1 end]]
                # Section labels in capitals are no reason.
                if {![regexp {^[A-Z0-9 _/-]*$} $words]} {
                    lappend comment $words
                }
                continue
            }
            if {$text eq ""} {
                set comment {}
                continue
            }
            set first_line $number
        }
        append command " " [string trimright $text \\]
        if {[string index $text end] eq "\\"} {
            continue
        }
        regsub -all {\s+} [string trim $command] " " command
        if {[regexp {^(set_multicycle_path|set_false_path|set_max_delay|set_min_delay)\M} $command -> kind]} {
            set reason [join $comment " "]
            if {[regexp {;\s*#\s*(.*)$} $command -> trailing]} {
                set reason [string trim "$reason $trailing"]
                regsub {\s*;\s*#.*$} $command "" command
            }
            lappend exceptions [list $kind "[file tail $sdc]:$first_line" $command $reason]
        }
        set command ""
        set comment {}
    }
    close $handle
}

set lines {}
lappend lines "Path groups among the functional clocks (worst slack in ps)"
lappend lines [format "%-8s %-8s %10s %10s %10s %10s  %s" from to "SS setup" "SS hold" "FF setup" "FF hold" "worst setup endpoint (SS)"]
foreach from $clocks {
    foreach to $clocks {
        set cells {}
        foreach corner $corners {
            lassign [dict get $slack $from $to $corner] setup setup_end hold hold_end
            lappend cells $setup $hold
        }
        set endpoint [lindex [dict get $slack $from $to SS] 1]
        lappend lines [format "%-8s %-8s %10s %10s %10s %10s  %s" $from $to {*}$cells $endpoint]
    }
}

lappend lines "A slack marked * is an estimate: its path starts or ends at an SRAM or register-file pin, whose view is"
lappend lines "typical only. The constraints stand in for the missing corners with a derate of 0.90 and 1.10 on the macros'"
lappend lines "delays and 1.10 on their setup and hold checks."

set missing 0
lappend lines ""
lappend lines "Multicycle paths"
set multicycles 0
foreach exception $exceptions {
    lassign $exception kind place command reason
    if {$kind ne "set_multicycle_path"} {
        continue
    }
    incr multicycles
    if {$reason eq ""} {
        set reason "NO WRITTEN REASON"
        incr missing
    }
    lappend lines "  $place  $command"
    lappend lines "      $reason"
}
if {$multicycles == 0} {
    lappend lines "  none"
}

lappend lines ""
lappend lines "Other exceptions"
set others 0
foreach exception $exceptions {
    lassign $exception kind place command reason
    if {$kind eq "set_multicycle_path"} {
        continue
    }
    incr others
    lappend lines "  $place  $command"
    lappend lines "      [expr {$reason eq {} ? {NO WRITTEN REASON} : $reason}]"
}
if {$others == 0} {
    lappend lines "  none"
}

if {$missing == 0} {
    lappend lines "PASS path_groups: $multicycles multicycle paths, each with its reason"
} else {
    lappend lines "FAIL path_groups: $missing multicycle paths without a written reason"
}
set report [open $::env(OUT)/path_groups.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
exit [expr {$missing == 0 ? 0 : 1}]
