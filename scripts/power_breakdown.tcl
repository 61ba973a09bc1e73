proc fail {message} {
    puts stderr "power_breakdown: $message"
    exit 2
}

proc require_file {path} {
    if {![file readable $path]} {
        fail "missing file $path"
    }
}

foreach name {PLATFORM_DIR ODB SPEF SDC ACTIVITY TABLE} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set platform $::env(PLATFORM_DIR)

# TYPICAL LIBRARIES
set libraries {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]]
        if {[llength $found] == 0} {
            fail "no $group $vt TT library"
        }
        lappend libraries [lindex $found 0]
    }
}
lappend libraries $platform/lib/NLDM/fakeram7_64x256.lib $platform/lib/NLDM/fakeregfile_64x64.lib
foreach library $libraries {
    require_file $library
    read_liberty $library
}

# ROUTED DESIGN, CONSTRAINTS AND PARASITICS
foreach name {ODB SDC SPEF ACTIVITY} {
    require_file $::env($name)
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set table [open $::env(TABLE) w]
foreach name {ODB SPEF SDC ACTIVITY} {
    puts $table [join [list input $name $::env($name)] \t]
}
foreach library $libraries {
    puts $table [join [list library $library] \t]
}

# CLOCKS
foreach clock [all_clocks] {
    puts $table [join [list clock [get_full_name $clock] [get_property $clock period]] \t]
}

proc output_pins {instance} {
    return [get_pins -quiet -of_objects $instance -filter "direction == output"]
}

# CLOCK NETWORK
# The walk starts at the clock ports and goes through every cell that a clock net feeds and that drives a clock
# on, ending at register and macro clock pins. Cells without outputs (clock loads) are part of the tree. Each sink
# keeps the nearest clock gate above it.
set roles [dict create]
set gates {}
set sinks {}
set queue {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source is_port]} {
            lappend queue [list [get_nets -of_objects [get_ports [get_full_name $source]]] ""]
        }
    }
}
set seen [dict create]
while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net gate
    if {$net in {"" NULL} || [dict exists $seen [get_full_name $net]]} {
        continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set instance [$pin instance]
        set name [get_full_name $instance]
        if {[string match ICG* [get_property $instance ref_name]]} {
            if {![dict exists $roles $name]} {
                dict set roles $name gate
                set gclk [lindex [output_pins $instance] 0]
                lappend gates [list $instance $gate [get_full_name $pin] [get_full_name $gclk]]
                lappend queue [list [get_nets -of_objects $gclk] $name]
            }
        } elseif {[get_property $pin is_register_clock] || [get_property [$instance liberty_cell] is_memory]} {
            lappend sinks [list $instance $gate [get_full_name $pin] [lmap clock [get_property $pin clocks] {get_full_name $clock}]]
        } elseif {![dict exists $roles $name]} {
            # A cell that takes a clock as data ends the walk and stays with the logic.
            set outputs [output_pins $instance]
            set clock_outputs [lmap output $outputs {expr {[sta::is_clock $output] ? $output : [continue]}}]
            if {[llength $outputs] > 0 && [llength $clock_outputs] == 0} {
                continue
            }
            dict set roles $name tree
            foreach output $clock_outputs {
                lappend queue [list [get_nets -quiet -of_objects $output] $gate]
            }
        }
    }
}
if {[llength $sinks] == 0} {
    fail "no register or macro clock pin is reached from the clock ports"
}

# ACTIVITY
# The timer gives a generated clock's source pin a density of its own and ignores the activity file there, so the
# divided clocks are deleted once their sinks are known, and the gates' outputs take the file's densities.
foreach clock [all_clocks] {
    if {[$clock is_generated]} {
        delete_generated_clock $clock
    }
}
if {[info commands sta::set_power_pin_activity] eq ""} {
    # The activity file calls OpenSTA's setters, which take densities per second. Where the timer lacks them, they
    # are mapped onto set_power_activity, which takes densities per time unit of the command line.
    proc sta::set_power_pin_activity {pin density duty} {
        set_power_activity -pins $pin -density [expr {$density * [sta::time_ui_sta 1]}] -duty $duty
    }
    proc sta::set_power_input_port_activity {port density duty} {
        set_power_activity -input_ports $port -density [expr {$density * [sta::time_ui_sta 1]}] -duty $duty
    }
}
namespace eval ::so {}
source $::env(ACTIVITY)

proc density {pin} {
    lassign [get_property $pin activity] density duty origin
    return $density
}

proc annotated_density {pin} {
    lassign [get_property $pin activity] density duty origin
    if {$origin ne "user"} {
        fail "[get_full_name $pin] has no density in the activity file ($origin)"
    }
    return $density
}

# GATES AND SINKS
foreach item $gates {
    lassign $item instance parent clk gclk
    puts $table [join [list gate [get_full_name $instance] [get_property $instance ref_name] $parent \
                           [annotated_density [get_pins $clk]] [annotated_density [get_pins $gclk]]] \t]
}
# A sink's row ends with its cell's pin duties, which weigh the states of its clock pin's internal power.
foreach item $sinks {
    lassign $item instance gate name clocks
    set pin [get_pins $name]
    set duties {}
    if {![get_property [$instance liberty_cell] is_memory]} {
        foreach other [get_pins -of_objects $instance] {
            lappend duties [get_property $other lib_pin_name]=[lindex [get_property $other activity] 1]
        }
    }
    puts $table [join [list sink $name [get_full_name $instance] [get_property $instance ref_name] \
                           [get_property $pin lib_pin_name] [annotated_density $pin] [get_property $pin slew_max_rise] \
                           [get_property $pin slew_max_fall] [join $clocks ,] $gate [join $duties ,]] \t]
}

# INSTANCE POWER
# Power per leaf instance with the typical parasitics and the activity file, in W. Registers also give their
# outputs' mean density.
foreach instance [all_registers -cells] {
    dict set roles [get_full_name $instance] register
}
set scene [sta::cmd_scene]
foreach instance [sta::network_leaf_instances] {
    set name [get_full_name $instance]
    set role [expr {[dict exists $roles $name] ? [dict get $roles $name] : "logic"}]
    set output_density ""
    if {$role eq "register"} {
        set densities [lmap pin [output_pins $instance] {density $pin}]
        if {[llength $densities] > 0} {
            set output_density [expr {[tcl::mathop::+ {*}$densities] / [llength $densities]}]
        }
    }
    puts $table [join [list instance $name [get_property $instance ref_name] $role \
                           {*}[lrange [sta::instance_power $instance $scene] 0 2] $output_density] \t]
}
close $table
puts "power_breakdown: wrote $::env(TABLE)"
