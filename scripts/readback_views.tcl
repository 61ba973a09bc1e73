set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)
set out $::env(READBACK_DIR)
set step $::env(READBACK_STEP)
set corner $::env(READBACK_CORNER)
set lib_dir $platform/lib/NLDM
source [file dirname [info script]]/port_figures.tcl
file mkdir $out

set misses {}
proc miss {text} {
    lappend ::misses $text
    if {[llength $::misses] <= 40} { puts "MISS $text" }
}

# A view is read with its messages caught. Any warning or error counts as a
# miss unless it matches one of the patterns that the make rules give for
# the tool's messages on these views.
set expected $::env(READBACK_EXPECTED)
proc read_view {command} {
    set expected $::expected
    utl::teeStringBegin
    set failed [catch {uplevel #0 $command} error]
    set text [utl::teeStringEnd]
    if {$failed} { miss "$command: $error" }
    foreach line [split $text \n] {
        if {![regexp {\[(WARNING|ERROR|CRITICAL) [A-Z]+-[0-9]+\]} $line]} continue
        set known 0
        foreach pattern $expected {
            if {[regexp $pattern $line]} { set known 1 }
        }
        if {$known} { puts "expected: $line" } else { miss "[lindex $command 0] [lindex $command end]: $line" }
    }
}

proc finish {what} {
    if {[llength $::misses]} {
        if {[llength $::misses] > 40} { puts "MISS and [expr {[llength $::misses] - 40}] more" }
        puts "READBACK FAIL $what: [llength $::misses] misses"
        exit 1
    }
    puts "READBACK PASS $what"
    exit 0
}

# The ports of lpc as the view netlist declares them: direction, range, name.
proc netlist_ports {path} {
    set file [open $path]
    set ports {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\])?\s*(\S+)\s*;} $line -> direction range name]} {
            lappend ports [list $direction $range $name]
        } elseif {[regexp {^\s*wire\s} $line]} {
            break
        }
    }
    close $file
    if {![llength $ports]} { error "no ports found in $path" }
    return $ports
}

# KIT
set kit_libraries {}
foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        lappend kit_libraries [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    }
}
set lpc_ports [netlist_ports $views/lpc.v]

if {$step eq "placement"} {
    # TEST FLOORPLAN
    # The abstract is read with the kit's technology, which has no OVERLAP
    # layer, so the reader drops the L's OVERLAP rectangles with a warning.
    # The notch is then kept free by a placement blockage, as a chip would
    # reserve it for the scheduler.
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    set lef $::env(READBACK_LEF)
    read_view [list read_lef $lef]
    foreach library $kit_libraries { read_liberty $library }
    read_view [list read_liberty $views/lpc_[string tolower $corner].lib]

    set master [[ord::get_db] findMaster lpc]
    if {$master eq "NULL"} {
        miss "$lef has no macro lpc"
        finish "placement of $lef"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set pins [llength [$master getMTerms]]
    set layers {}
    foreach obstruction [$master getObstructions] { dict incr layers [[$obstruction getTechLayer] getName] }
    puts "read $lef: lpc [$master getType], $width x $height um, $pins pins, obstructions $layers"
    if {![$master isBlock]} { miss "lpc is read as [$master getType], not as a block" }
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
        if {![dict exists $layers $layer]} { miss "lpc has no obstruction on $layer" }
    }

    # The notch comes from the OVERLAP rectangles of the file itself, since
    # the reader dropped them.
    set file [open $lef]
    set overlap 0
    set boxes {}
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} { set overlap [expr {$layer eq "OVERLAP"}] }
        if {$overlap && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
            lappend boxes [list $x0 $y0 $x1 $y1]
        }
    }
    close $file
    if {[llength $boxes] < 2} {
        miss "$lef gives the L as [llength $boxes] OVERLAP rectangles"
        finish "placement of $lef"
    }
    set notch_x [tcl::mathfunc::min {*}[lmap box $boxes { expr {min([lindex $box 2], $width)} }]]
    set notch_y [tcl::mathfunc::min {*}[lmap box $boxes { expr {min([lindex $box 3], $height)} }]]
    puts "notch of lpc from ($notch_x, $notch_y) to ($width, $height)"

    # One register at the first pin of each edge and layer, and the clock
    # pin. Each register takes its clock from a port of its own, so that no
    # net of the test has to pass the block.
    set chosen {}
    foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
        set name [$mterm getName]
        if {[$mterm getSigType] ne "SIGNAL" || $name eq "clk_mc"} continue
        set pin [$mterm getBBox]
        if {[$pin xMin] == 0} {
            set edge west
        } elseif {[$pin yMin] == 0} {
            set edge south
        } elseif {[$pin yMin] >= $notch_y * $dbu} {
            set edge notch_west
        } else {
            set edge notch_south
        }
        set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
        if {![dict exists $chosen $edge,$layer]} {
            dict set chosen $edge,$layer [list $name [string tolower [$mterm getIoType]] $edge]
        }
    }
    puts "pins routed: [join [lmap {key value} $chosen {format %s:%s $key [lindex $value 0]}] {, }]"

    # A bit of a bus is connected through the whole bus, its other bits
    # to wires of their own.
    set verilog [open $out/lpc_placement.v w]
    set ports {}
    for {set index 0} {$index < [dict size $chosen]} {incr index} { lappend ports p$index c$index }
    puts $verilog "module lpc_placement (clk, [join $ports {, }]);"
    puts $verilog "  input clk;"
    set wires {}
    set index 0
    foreach value [dict values $chosen] {
        lassign $value name direction
        puts $verilog "  $direction p$index;"
        puts $verilog "  input c$index;"
        puts $verilog "  wire w$index;"
        if {$direction eq "input"} {
            puts $verilog "  DFFHQNx1_ASAP7_75t_L r$index (.CLK(c$index), .D(p$index), .QN(w$index));"
        } else {
            puts $verilog "  DFFHQNx1_ASAP7_75t_L r$index (.CLK(c$index), .D(w$index), .QN(p$index));"
        }
        dict set wires $name w$index
        incr index
    }
    set connections {}
    foreach port $lpc_ports {
        lassign $port direction range name
        if {$range eq ""} {
            if {[dict exists $wires $name]} { lappend connections ".$name\([dict get $wires $name]\)" }
            continue
        }
        scan $range {[%d:%d]} high low
        set bits {}
        set used 0
        for {set bit $high} {$bit >= $low} {incr bit -1} {
            if {[dict exists $wires $name\[$bit\]]} {
                lappend bits [dict get $wires $name\[$bit\]]
                set used 1
            } else {
                lappend bits open_${name}_$bit
            }
        }
        if {$used} {
            puts $verilog "  wire [join [lsearch -all -inline -glob $bits open_*] {, }];"
            lappend connections ".$name\(\{[join $bits {, }]\}\)"
        }
    }
    puts $verilog "  lpc u_lpc (.clk_mc(clk), [join $connections {, }]);"
    puts $verilog "endmodule"
    close $verilog
    read_verilog $out/lpc_placement.v
    link_design lpc_placement
    foreach name [dict keys $wires] {
        set pin [get_pins -quiet u_lpc/$name]
        if {![llength $pin] || ![llength [get_nets -quiet -of_objects $pin]]} {
            miss "u_lpc/$name is not connected in the test floorplan"
        }
    }

    set margin 50.0
    initialize_floorplan -site asap7sc7p5t \
        -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
        -core_area [list 5 5 [expr {$width + 2 * $margin - 5}] [expr {$height + 2 * $margin - 5}]]
    source $platform/openRoad/make_tracks.tcl

    # place_macro moves the block by less than a track pitch, so that its
    # pins stand on the tracks of the test die.
    set block [ord::get_db_block]
    set lpc [$block findInst u_lpc]
    place_macro -macro_name u_lpc -location [list $margin $margin] -orientation R0
    $lpc setPlacementStatus FIRM
    set origin [$lpc getLocation]
    set origin_x [expr {[lindex $origin 0] / double($dbu)}]
    set origin_y [expr {[lindex $origin 1] / double($dbu)}]
    puts "placed u_lpc at ($origin_x, $origin_y) [$lpc getOrient] for ($margin, $margin)"
    odb::dbBlockage_create $block \
        [expr {round(($origin_x + $notch_x) * $dbu)}] [expr {round(($origin_y + $notch_y) * $dbu)}] \
        [expr {round(($origin_x + $width) * $dbu)}] [expr {round(($origin_y + $height) * $dbu)}]
    cut_rows -halo_width_x 1 -halo_width_y 1

    # Each register stands 10 um outside the block from its pin, and a
    # register of a notch pin beyond the block's box, since the notch is
    # kept for the scheduler: north of it for the notch west edge, east of
    # it for the notch south edge.
    set index 0
    foreach value [dict values $chosen] {
        lassign $value name direction edge
        set pin [[$master findMTerm $name] getBBox]
        set x [expr {$origin_x + ([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
        set y [expr {$origin_y + ([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
        set location [dict get [dict create \
            west [list [expr {$origin_x - 10}] $y] \
            south [list $x [expr {$origin_y - 10}]] \
            notch_west [list $x [expr {$origin_y + $height + 10}]] \
            notch_south [list [expr {$origin_x + $width + 10}] $y]] $edge]
        place_inst -name r$index -location $location -status PLACED
        incr index
    }
    place_pins -hor_layers M4 -ver_layers M5
    detailed_placement
    read_view {check_placement -verbose}

    set box [$lpc getBBox]
    set die [$block getDieArea]
    if {abs($origin_x - $margin) > 1 || abs($origin_y - $margin) > 1 || [$lpc getOrient] ne "R0"} {
        miss "u_lpc stands at ($origin_x, $origin_y) [$lpc getOrient], not where it was placed"
    }
    if {[$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} { miss "u_lpc reaches outside the die" }
    foreach inst [$block getInsts] {
        if {$inst eq $lpc} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
            miss "[$inst getName] stands within the box of u_lpc"
        }
    }

    # ROUTES TO THE PINS
    # Each register is routed to its pin, which shows that the pins on the
    # west, south and both notch edges can be reached past the obstructions.
    set_routing_layers -signal M2-M7
    global_route -allow_congestion -congestion_report_file $out/placement_congestion.rpt
    detailed_route -output_drc $out/placement_drc.rpt
    set markers 0
    if {[file exists $out/placement_drc.rpt]} {
        set file [open $out/placement_drc.rpt]
        set markers [regexp -all -line {^\s*violation type} [read $file]]
        close $file
    }
    set routed 0
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] } else { incr routed }
    }
    puts "routed $routed nets with $markers violation(s)"
    if {$markers} { miss "$markers routing violation(s) at the pins of u_lpc, see $out/placement_drc.rpt" }
    if {[llength $unrouted]} { miss "nets without a route: $unrouted" }
    finish "placement of $lef"
}

if {$step eq "liberty"} {
    # WRAPPER
    # lpc stands in a wrapper whose ports reach every pin of it directly,
    # except six pins that neighbour registers launch or capture, one pair
    # for each interface clock. The neighbour registers run on clocks of
    # their own, with the block's mean insertion as their latency, as a chip
    # balances the neighbours' port registers with the block.
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_view [list read_lef $::env(READBACK_LEF)]
    foreach library $kit_libraries { read_liberty $library }
    set library [string tolower $corner]
    read_view [list read_liberty $views/lpc_$library.lib]

    set registered {
        host_req_valid {input mesh} host_req_ready {output mesh}
        sch_wr_ready {input scheduler} sch_wr_valid {output scheduler}
        reg_req {input ring} reg_ack {output ring}
    }
    set verilog [open $out/lpc_wrapper.v w]
    set names [list mesh_clk scheduler_clk ring_clk]
    foreach port $lpc_ports {
        lassign $port direction range name
        if {![dict exists $registered $name]} { lappend names $name }
    }
    dict for {name use} $registered { lappend names ${name}_[lindex $use 1] }
    puts $verilog "module lpc_wrapper ([join $names {, }]);"
    puts $verilog "  input mesh_clk, scheduler_clk, ring_clk;"
    set connections {}
    foreach port $lpc_ports {
        lassign $port direction range name
        if {[dict exists $registered $name]} {
            lassign [dict get $registered $name] direction neighbour
            puts $verilog "  $direction ${name}_$neighbour;"
            puts $verilog "  wire $name;"
            if {$direction eq "input"} {
                puts $verilog "  DFFHQNx1_ASAP7_75t_L ${name}_reg (.CLK(${neighbour}_clk), .D(${name}_$neighbour), .QN($name));"
            } else {
                puts $verilog "  DFFHQNx1_ASAP7_75t_L ${name}_reg (.CLK(${neighbour}_clk), .D($name), .QN(${name}_$neighbour));"
            }
        } else {
            puts $verilog "  $direction $range $name;"
        }
        lappend connections ".$name\($name\)"
    }
    puts $verilog "  lpc u_lpc ([join $connections {, }]);"
    puts $verilog "endmodule"
    close $verilog
    read_verilog $out/lpc_wrapper.v
    read_view {link_design lpc_wrapper}

    # FLAT FIGURES OF THE SAME CORNER
    set flat {}
    set insertion {}
    set file [open $out/flat_$corner.tsv]
    foreach line [split [read -nonewline $file] \n] {
        if {[regexp {^# clock (\S+) mean_insertion_ps (\S+)} $line -> clock value]} {
            dict set insertion $clock $value
        } elseif {![string match "#*" $line] && ![string match "port\t*" $line]} {
            lassign [split $line \t] name direction first second exception
            dict set flat $name [list $direction $first $second $exception]
        }
    }
    close $file
    if {[dict size $insertion] != 3 || ![dict size $flat]} {
        miss "$out/flat_$corner.tsv lacks the clock insertions or the port figures"
        finish "Liberty view at $corner"
    }

    # CHIP CONSTRAINTS
    # The Liberty view holds setup and hold checks that already carry the
    # block's 5% derate, and clock-to-output tables without it. The chip's
    # own 5% derate on delays, which leaves checks alone, makes them whole.
    set period $::env(READBACK_PERIOD_PS)
    set high [expr {$period / 2.0}]
    create_clock -name clk_mc -period $period [get_ports clk_mc]
    set_propagated_clock [get_clocks clk_mc]
    create_clock -name mesh_clk_mc -period $period -waveform [list 0 $high] [get_ports mesh_clk]
    create_clock -name scheduler_clk_dfi -period [expr {2 * $period}] -waveform [list 0 $high] [get_ports scheduler_clk]
    create_clock -name ring_clk_cfg -period [expr {4 * $period}] -waveform [list 0 $high] [get_ports ring_clk]
    set_clock_latency [dict get $insertion clk_mc] [get_clocks mesh_clk_mc]
    set_clock_latency [dict get $insertion clk_dfi] [get_clocks scheduler_clk_dfi]
    set_clock_latency [dict get $insertion clk_cfg] [get_clocks ring_clk_cfg]
    set_case_analysis 0 [get_ports {test_mode scan_en clk_scan}]
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    set_input_transition 0 [all_inputs]
    set_load 4 [all_outputs]

    # Every pin of lpc is timed against clk_mc. A scheduler pin takes data
    # on every second clk_mc edge and a register port pin on every fourth,
    # so the chip gives those transfers two and four clk_mc periods.
    foreach {neighbour clock cycles uncertainty} {mesh mesh_clk_mc 1 27 scheduler scheduler_clk_dfi 2 55 ring ring_clk_cfg 4 110} {
        set_clock_uncertainty -setup $uncertainty -from [get_clocks $clock] -to [get_clocks clk_mc]
        set_clock_uncertainty -setup $uncertainty -from [get_clocks clk_mc] -to [get_clocks $clock]
        set_clock_uncertainty -hold 8 -from [get_clocks $clock] -to [get_clocks clk_mc]
        set_clock_uncertainty -hold 8 -from [get_clocks clk_mc] -to [get_clocks $clock]
        if {$cycles > 1} {
            set_multicycle_path $cycles -setup -end -from [get_clocks $clock] -to [get_clocks clk_mc]
            set_multicycle_path [expr {$cycles - 1}] -hold -end -from [get_clocks $clock] -to [get_clocks clk_mc]
            set_multicycle_path $cycles -setup -start -from [get_clocks clk_mc] -to [get_clocks $clock]
            set_multicycle_path [expr {$cycles - 1}] -hold -start -from [get_clocks clk_mc] -to [get_clocks $clock]
        }
    }

    # NEIGHBOUR REGISTERS
    puts [format "%-18s %-10s %12s %12s" pin neighbour setup_slack hold_slack]
    dict for {name use} $registered {
        set pin [get_pins u_lpc/$name]
        set late [get_property $pin slack_max]
        set early [get_property $pin slack_min]
        puts [format "%-18s %-10s %12s %12s" $name [lindex $use 1] $late $early]
        foreach slack [list $late $early] {
            if {![string is double -strict $slack] || abs($slack) > 1e20} {
                miss "u_lpc/$name is not timed against its neighbour register"
            } elseif {$slack < 0} {
                miss "u_lpc/$name misses its neighbour register by [format %.1f [expr {-$slack}]] ps"
            }
        }
    }
    report_checks -through [get_pins u_lpc/sch_wr_ready] -format full_clock
    report_checks -through [get_pins u_lpc/sch_wr_valid] -path_delay min -format full_clock

    # COMPARISON WITH THE FLAT DESIGN
    set tolerance $::env(READBACK_TOLERANCE_PS)
    set ports {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[dict exists $flat $name]} { lappend ports $port }
    }
    constrain_ports_at_clk_mc $ports
    set model [port_figures $ports $period]
    set compared 0
    set worst {}
    set rows {}
    set excepted {}
    dict for {name values} $flat {
        lassign $values direction flat_first flat_second exception
        if {[dict exists $registered $name]} continue
        if {![dict exists $model $name]} {
            miss "port $name of the flat design is no port of the wrapper"
            continue
        }
        lassign [dict get $model $name] model_direction model_first model_second
        if {$exception ne "-"} {
            dict lappend excepted $exception [format "%s (view %s, %s)" $name \
                [expr {$model_first eq "-" ? "-" : [format %.1f $model_first]}] \
                [expr {$model_second eq "-" ? "-" : [format %.1f $model_second]}]]
            continue
        }
        foreach kind [expr {$direction eq "input" ? {setup hold} : {latest earliest}}] \
                flat_value [list $flat_first $flat_second] model_value [list $model_first $model_second] {
            if {$flat_value eq "-" && $model_value eq "-"} continue
            if {$flat_value eq "-" || $model_value eq "-"} {
                miss "$kind of $name is $flat_value in the flat design and $model_value in the view"
                continue
            }
            set difference [expr {$model_value - $flat_value}]
            incr compared
            lappend rows [format "%s\t%s\t%.2f\t%.2f\t%.2f" $name $kind $flat_value $model_value $difference]
            if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
                dict set worst $kind [list $difference $name $flat_value $model_value]
            }
            if {abs($difference) > $tolerance} {
                miss [format "%s of %s differs by %.2f ps (flat %.2f, view %.2f)" $kind $name $difference $flat_value $model_value]
            }
        }
    }
    set file [open $out/compare_$corner.tsv w]
    puts $file "port\tfigure\tflat_ps\tview_ps\tdifference_ps"
    puts $file [join $rows \n]
    close $file
    puts "compared $compared figures of [dict size $flat] ports at $corner with a tolerance of $tolerance ps"
    dict for {exception names} $excepted {
        puts "not compared, under $exception in the constraints: [join $names {, }]"
    }
    dict for {kind values} $worst {
        lassign $values difference name flat_value model_value
        puts [format "largest difference of %-8s %7.2f ps at %s (flat %.2f, view %.2f)" $kind $difference $name $flat_value $model_value]
    }
    if {!$compared} { miss "no figure was compared" }
    finish "Liberty view at $corner"
}

if {$step eq "constraints"} {
    # CONSTRAINTS ON THE VIEW NETLIST
    set mode $::env(READBACK_MODE)
    set sdc $views/[expr {$mode eq "func" ? "lpc.sdc" : "lpc_$mode.sdc"}]
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $platform/lef/fakeram7_64x256.lef
    read_lef $platform/lef/fakeregfile_64x64.lef
    foreach library $kit_libraries { read_liberty $library }
    read_liberty $lib_dir/fakeram7_64x256.lib
    read_liberty $lib_dir/fakeregfile_64x64.lib
    read_view [list read_verilog $views/lpc.v]
    read_view {link_design lpc}
    read_view [list read_spef $views/lpc.spef]

    set file [open $sdc]
    set text [read $file]
    close $file
    foreach pattern {{^\s*source\s} {\$::?env} {at_mean_arrival} {mean_clock_arrival} {\[\s*info\s}} {
        if {[regexp -line $pattern $text line]} { miss "$sdc holds '$line', which needs more than the hand-off" }
    }
    read_view [list read_sdc $sdc]

    # The gaps that check_setup may show are an input that nothing reads,
    # which it lists as an unconstrained endpoint, and the clock pin of a
    # spare flop, which is tied low.
    utl::teeStringBegin
    check_setup -verbose
    set report [utl::teeStringEnd]
    set section ""
    set unread 0
    set spares 0
    foreach line [split $report \n] {
        if {[regexp {^Warning: (.*)} $line -> section] || [regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\] (.*)} $line -> kind section]} {
            if {![string match "*unconstrained endpoints*" $section] && ![string match "*unclocked register/latch pins*" $section]} {
                miss "check_setup: $section"
            }
        } elseif {[regexp {^\s+(\S+)$} $line -> name] && [string match "*unconstrained endpoints*" $section]} {
            set port [get_ports -quiet $name]
            set loads [expr {[llength $port] ? [llength [get_pins -quiet -of_objects [get_nets -of_objects $port]]] : -1}]
            if {$loads == 0} { incr unread } else { miss "check_setup: $name is an unconstrained endpoint" }
        } elseif {[regexp {^\s+(\S+)$} $line -> name] && [string match "*unclocked register/latch pins*" $section]} {
            if {[regexp {^spare_([0-9]+_[0-9]+|gap_[0-9]+)_flop_[0-9]+/CLK$} $name]} { incr spares } else { miss "check_setup: $name is unclocked" }
        }
    }
    puts "check_setup: $unread unconstrained endpoints are inputs that nothing reads"
    puts "check_setup: $spares unclocked pins are the tied clocks of spare flops"
    foreach side {max min} name {setup hold} {
        puts [format "%s worst slack %.1f ps, total negative slack %.1f ps" $name \
            [sta::worst_slack -$side] [sta::total_negative_slack -$side]]
    }
    finish "constraints $sdc on $views/lpc.v"
}

miss "unknown read-back step $step"
finish $step
