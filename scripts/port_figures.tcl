# Both the flat timing of the routed block and the timing of its Liberty
# view give each port its figures in the same way: every data port is timed
# against the rising edge of clk_mc at the clk_mc port, with no external
# delay and no clock uncertainty. The setup relation is then one clk_mc
# period for every port, since the edges of clk_dfi and clk_cfg are edges of
# clk_mc, and the hold relation is 0.
#
# An input gets its setup and hold constraint, and an output its latest and
# earliest clock-to-output time, in ps from the edge at the clk_mc port.
proc constrain_ports_at_clk_mc {ports} {
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            set_input_delay 0 -clock clk_mc $port
        } else {
            set_output_delay 0 -clock clk_mc $port
        }
    }
}

proc port_figures {ports period} {
    set figures {}
    foreach port $ports {
        set late [get_property $port slack_max]
        set early [get_property $port slack_min]
        set timed [expr {[string is double -strict $late] && abs($late) < 1e20}]
        set held [expr {[string is double -strict $early] && abs($early) < 1e20}]
        set sign [expr {[get_property $port direction] eq "input" ? -1 : 1}]
        set first [expr {$timed ? $period - $late : "-"}]
        set second [expr {$held ? $sign * $early : "-"}]
        dict set figures [get_full_name $port] [list [get_property $port direction] $first $second]
    }
    return $figures
}

proc write_port_figures {figures path header exceptions} {
    set file [open $path w]
    foreach line $header { puts $file "# $line" }
    puts $file "port\tdirection\tsetup_or_latest_ps\thold_or_earliest_ps\texception"
    dict for {name values} $figures {
        lassign $values direction first second
        set first [expr {$first eq "-" ? "-" : [format %.2f $first]}]
        set second [expr {$second eq "-" ? "-" : [format %.2f $second]}]
        set exception [expr {[dict exists $exceptions $name] ? [join [dict get $exceptions $name] ,] : "-"}]
        puts $file "$name\t$direction\t$first\t$second\t$exception"
    }
    close $file
}
