# Pins are spread evenly over each segment, alternating between two layers
# and snapped to each layer's own tracks. Pins on the notch edges stand two
# tracks clear of its routing blockage, inside the die, because the pin
# placer takes a pin that touches a blockage for a blocked one.
set pin_length 0.192
set notch_gap 0.128

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    lsort -dictionary $names
}

proc bus_bits {bus low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$bus\[$bit\]" }
    return $names
}

proc snap_to_track {layer_name along position} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set lines [expr {$along eq "y" ? [$grid getGridY] : [$grid getGridX]}]
    set origin [lindex $lines 0]
    set step [expr {[lindex $lines 1] - $origin}]
    expr {$origin + round(($position - $origin) / double($step)) * $step}
}

# edge: west, south, notch_west or notch_south; from and to in um along it.
proc spread_pins {names edge from to layers} {
    upvar #0 dbu dbu pin_length length notch_gap gap inner_x inner_x inner_y inner_y
    set tech [ord::get_db_tech]
    set count [llength $names]
    if {$count == 0} { error "no ports for the $edge segment $from to $to" }
    set step [expr {($to - $from) / double($count)}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
        set along [expr {($from + ($index + 0.5) * $step) * $dbu}]
        switch $edge {
            west {
                set y [expr {[snap_to_track $layer y $along] / double($dbu)}]
                set location [list [expr {$length / 2}] $y]
                set size [list $length $width]
            }
            notch_west {
                set y [expr {[snap_to_track $layer y $along] / double($dbu)}]
                set location [list [expr {$inner_x - $gap - $length / 2}] $y]
                set size [list $length $width]
            }
            south {
                set x [expr {[snap_to_track $layer x $along] / double($dbu)}]
                set location [list $x [expr {$length / 2}]]
                set size [list $width $length]
            }
            notch_south {
                set x [expr {[snap_to_track $layer x $along] / double($dbu)}]
                set location [list $x [expr {$inner_y - $gap - $length / 2}]]
                set size [list $width $length]
            }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        incr index
    }
}

set vertical_edge_layers {M4 M6}
set horizontal_edge_layers {M5 M7}

# HOST, WEST EDGE
# Read return in the south half, requests in the middle, write flits in the
# north half below the staging banks.
set west_top [expr {$core_top - 2 * $ram_height - $stack_gap - 2.0}]
spread_pins [ports_matching {host_rdata_valid host_rdata_ready host_rdata_tag* host_rdata[[]*}] \
    west [expr {$core_bottom + 4.0}] [expr {$inner_y - 22.0}] $vertical_edge_layers
spread_pins [ports_matching {host_req_*}] \
    west [expr {$inner_y - 20.0}] [expr {$inner_y + 2.0}] $vertical_edge_layers
spread_pins [ports_matching {host_wdata_valid host_wdata_ready host_wdata[[]*}] \
    west [expr {$inner_y + 4.0}] $west_top $vertical_edge_layers

# SCHEDULER WRITE, NOTCH WEST EDGE
# Control next to the inner corner, then each data half beside the write
# buffer bank that holds it.
set notch_top [expr {$core_top - 2.0}]
set write_control_top [expr {$core_top - 2 * $ram_height - $stack_gap - 2.0}]
set write_data_middle [expr {$core_top - $ram_height}]
spread_pins [ports_matching {sch_wr_valid sch_wr_ready sch_wr_addr* sch_wr_flag*}] \
    notch_west [expr {$inner_y + 2.0}] $write_control_top $vertical_edge_layers
spread_pins [bus_bits sch_wr_data 256 511] \
    notch_west $write_control_top $write_data_middle $vertical_edge_layers
spread_pins [bus_bits sch_wr_data 0 255] \
    notch_west $write_data_middle $notch_top $vertical_edge_layers

# SCHEDULER READ, NOTCH SOUTH EDGE
# Commands by the inner corner, then the clk_dfi phase and read control,
# then the read data over the reassembly banks that store it.
set notch_right [expr {$core_right - 2.0}]
spread_pins [ports_matching {sch_rd_cmd_*}] \
    notch_south [expr {$inner_x + 2.0}] [expr {$inner_x + 14.0}] $horizontal_edge_layers
spread_pins [ports_matching {sch_dfi_phase sch_rd_valid sch_rd_id* sch_rd_flag*}] \
    notch_south [expr {$inner_x + 14.0}] [expr {$inner_x + 22.0}] $horizontal_edge_layers
spread_pins [bus_bits sch_rd_data 0 511] \
    notch_south [expr {$inner_x + 22.0}] $notch_right $horizontal_edge_layers

# REGISTER PORT, CLOCKS AND TEST, SOUTH EDGE
# Clocks, divider sync and resets sit at the middle, where the clock trunk
# starts. The register port lies to the west and the test pins to the east,
# both between the return queue and the reassembly banks.
spread_pins [ports_matching {reg_*}] \
    south [expr {$queue_east + $ram_width + 4.0}] [expr {$inner_x - 4.0}] $horizontal_edge_layers
spread_pins [ports_matching {rst_mc_n rst_dfi_n clk_scan clk_mc div_sync rst_cfg_n}] \
    south [expr {$inner_x - 3.0}] [expr {$inner_x + 3.0}] $horizontal_edge_layers
spread_pins [ports_matching {test_mode scan_en scan_in* scan_out*}] \
    south [expr {$inner_x + 4.0}] [expr {$reassembly_west - 4.0}] $horizontal_edge_layers

# Every port must have a pin by now.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set placed_pin 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} { set placed_pin 1 }
    }
    if {!$placed_pin} { error "port [$bterm getName] has no pin" }
}
