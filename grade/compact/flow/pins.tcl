# Release 3.0 keeps every port on the edge and in the order of release 1.0.
# Each edge is shorter in the 270 um L, so its segments share it in
# proportion to their pin counts, with a gap between segments.
# Pins are spread evenly over each segment, alternating between two layers
# and snapped to each layer's own tracks. Pins on the notch edges stand two
# tracks clear of its routing blockage, inside the die, because the pin
# placer takes a pin that touches a blockage for a blocked one.
set pin_length 0.192
set notch_gap 0.128
set segment_gap 1.0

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
    upvar #0 dbu dbu pin_length length notch_gap gap inner_x inner_x inner_y inner_y pin_density density
    set tech [ord::get_db_tech]
    set count [llength $names]
    if {$count == 0} { error "no ports for the $edge segment $from to $to" }
    set step [expr {($to - $from) / double($count)}]
    lappend density [list $edge [lindex $names 0] $count $from $to [expr {$count / ($to - $from)}]]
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

# Segments in order along one edge from `from` to `to`, each given a length in
# proportion to its pin count.
proc spread_segments {edge from to layers segments} {
    upvar #0 segment_gap gap
    set total 0
    foreach names $segments { incr total [llength $names] }
    set room [expr {$to - $from - $gap * ([llength $segments] - 1)}]
    set start $from
    foreach names $segments {
        set end [expr {$start + $room * [llength $names] / double($total)}]
        spread_pins $names $edge $start $end $layers
        set start [expr {$end + $gap}]
    }
}

set pin_density {}
set vertical_edge_layers {M4 M6}
set horizontal_edge_layers {M5 M7}

# HOST, WEST EDGE
# Read return in the south, requests, then the write flits up to the staging
# banks, which stand against the west edge.
spread_segments west [expr {$core_bottom + 4.0}] [expr {$staging_bottom - 2.0}] $vertical_edge_layers [list \
    [ports_matching {host_rdata_valid host_rdata_ready host_rdata_tag* host_rdata[[]*}] \
    [ports_matching {host_req_*}] \
    [ports_matching {host_wdata_valid host_wdata_ready host_wdata[[]*}]]

# SCHEDULER WRITE, NOTCH WEST EDGE
# Control next to the inner corner, then data bits 511:256 and 255:0.
spread_segments notch_west [expr {$inner_y + 2.0}] [expr {$core_top - 2.0}] $vertical_edge_layers [list \
    [ports_matching {sch_wr_valid sch_wr_ready sch_wr_addr* sch_wr_flag*}] \
    [bus_bits sch_wr_data 256 511] \
    [bus_bits sch_wr_data 0 255]]

# SCHEDULER READ, NOTCH SOUTH EDGE
# Commands by the inner corner, then the clk_dfi phase and read control,
# then the read data over the reassembly banks that store it.
spread_segments notch_south [expr {$inner_x + 2.0}] [expr {$core_right - 2.0}] $horizontal_edge_layers [list \
    [ports_matching {sch_rd_cmd_*}] \
    [ports_matching {sch_dfi_phase sch_rd_valid sch_rd_id* sch_rd_flag*}] \
    [bus_bits sch_rd_data 0 511]]

# REGISTER PORT, CLOCKS AND TEST, SOUTH EDGE
# The register port, the clocks, divider sync and resets, then the test pins,
# between the return queue and the macros east of it. Clocks sit by the
# middle, where the clock trunk starts, unless the CWB column of arrangement
# A stands there.
set south_free_west [expr {$queue_east + $ram_width + 4.0}]
if {$arrangement eq "A"} {
    set clocks_west [expr {$cwb_east + 4.0}]
    set reg_east [expr {$cwb_x - 4.0}]
} else {
    set clocks_west [expr {$inner_x - 3.0}]
    set reg_east [expr {$inner_x - 4.0}]
}
spread_pins [ports_matching {reg_*}] south $south_free_west $reg_east $horizontal_edge_layers
spread_pins [ports_matching {rst_mc_n rst_dfi_n clk_scan clk_mc div_sync rst_cfg_n}] \
    south $clocks_west [expr {$clocks_west + 6.0}] $horizontal_edge_layers
spread_pins [ports_matching {test_mode scan_en scan_in* scan_out*}] \
    south [expr {$clocks_west + 7.0}] [expr {$reassembly_west - 4.0}] $horizontal_edge_layers

# Every port must have a pin by now.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set placed_pin 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} { set placed_pin 1 }
    }
    if {!$placed_pin} { error "port [$bterm getName] has no pin" }
}

# The pins a um of each segment, densest first.
set density_report [open $reports/floorplan_pins.txt w]
puts $density_report [format "%-12s %-22s %5s %9s %9s %8s" edge first_port pins from_um to_um per_um]
foreach segment [lsort -real -decreasing -index 5 $pin_density] {
    puts $density_report [format "%-12s %-22s %5d %9.2f %9.2f %8.2f" {*}$segment]
}
close $density_report
