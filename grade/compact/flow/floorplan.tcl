set flow_dir flow
set compact_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

source $flow_dir/libraries.tcl
read_verilog $::env(NETLIST)
link_design lpc
read_sdc $::env(SDC_FILE)
source $flow_dir/rc.tcl

# OUTLINE
# The die is the bounding box of the L, 270 um a side. Its north-east quarter
# is the notch that the scheduler fills, so no rows, cells or wires may enter
# it.
set die_width 270.0
set die_height 270.0
set core_margin 2.0
set site asap7sc7p5t

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# The inner corner sits on the site and row grid nearest the middle of the die.
set site_master [[lindex [$block getRows] 0] getSite]
set site_width [$site_master getWidth]
set row_height [$site_master getHeight]
set notch_x [expr {[$core xMin] + round(($die_width / 2 * $dbu - [$core xMin]) / $site_width) * $site_width}]
set notch_y [expr {[$core yMin] + round(($die_height / 2 * $dbu - [$core yMin]) / $row_height) * $row_height}]
set inner_x [expr {$notch_x / double($dbu)}]
set inner_y [expr {$notch_y / double($dbu)}]

# NOTCH
# Rows that reach into the notch are cut back to its west edge. So are the two
# rows below it, so that the top rail of the south-east arm meets its straps
# clear of the scheduler pins on the notch south edge.
set notch_clearance [expr {2 * $row_height}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $notch_y - $notch_clearance || [$box xMax] <= $notch_x} continue
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites [expr {($notch_x - [lindex $origin 0]) / $site_width}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site_master [lindex $origin 0] [lindex $origin 1] \
        $orient HORIZONTAL $sites $site_width
}

# The rail on the line of the notch south edge would end at the inner corner,
# where half of its end faces the notch's M2 blockage and breaks the
# end-of-line keep-out. The two rows that share that rail stop four sites
# short of the corner.
set corner_sites 4
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] != $notch_x || ([$box yMin] != $notch_y && [$box yMax] != $notch_y)} continue
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites [expr {[$row getSiteCount] - $corner_sites}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site_master [lindex $origin 0] [lindex $origin 1] \
        $orient HORIZONTAL $sites $site_width
}

set die [$block getDieArea]
odb::dbBlockage_create $block $notch_x $notch_y [$die xMax] [$die yMax]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer $notch_x $notch_y [$die xMax] [$die yMax]
}

# MACROS
source $compact_dir/macros.tcl

# ROWS AND TAPS
# Rows are kept 2 um clear of the macros. A row piece under 14 um between a
# macro and an edge would get no tap, so such pieces are not kept.
set tap_cell TAPCELL_ASAP7_75t_L
set row_halo 2.0
set row_least 14.0
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $row_halo -halo_width_y $row_halo -row_min_width $row_least

set taps_by_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} continue
    set at [$inst getBBox]
    dict lappend taps_by_row [$at yMin] [list [$at xMin] [$at xMax]]
}
set short_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] >= $row_least * $dbu} continue
    set taps 0
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach span [dict get $taps_by_row [$box yMin]] {
            if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} { incr taps }
        }
    }
    if {$taps == 0} {
        puts "Removing row [$row getName]: [expr {[$box dx] / double($dbu)}] um without a tap"
        odb::dbRow_destroy $row
        incr short_rows
    }
}

# POWER GRID
source $compact_dir/pdn.tcl

# PINS
source $compact_dir/pins.tcl

# SCAN CELLS
# Swapped flops come with new supply pins, which must join the grid again.
if {[file exists $flow_dir/scan_swap.tcl]} {
    source $flow_dir/scan_swap.tcl
}
global_connect
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# REPORTS
set macro_area 0.0
set macro_report [open $reports/floorplan_macros.txt w]
puts $macro_report [format "%-34s %-18s %-4s %9s %9s" instance master orient x_um y_um]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
    puts $macro_report [format "%-34s %-18s %-4s %9.3f %9.3f" [$inst getName] [$master getName] \
        [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $macro_report

set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) \
    - ($core_right - $inner_x) * ($core_top - $inner_y)}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set units {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [$inst getName]
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
    set cell [$master getName]
    set flop [expr {[string match {DFF*} $cell] || [string match {SDF*} $cell]}]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {![dict exists $units $unit]} { dict set units $unit {0 0 0.0} }
    lassign [dict get $units $unit] cells flops unit_area
    dict set units $unit [list [incr cells] [incr flops $flop] [expr {$unit_area + $area}]]
}
set unit_report [open $reports/floorplan_units.txt w]
puts $unit_report [format "%-18s %8s %8s %10s" unit cells flops area_um2]
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] cells flops unit_area
    puts $unit_report [format "%-18s %8d %8d %10.1f" $unit $cells $flops $unit_area]
}
close $unit_report

set summary [open $reports/floorplan.txt w]
puts $summary [format "die_um %.3f %.3f" $die_width $die_height]
puts $summary [format "inner_corner_um %.3f %.3f" $inner_x $inner_y]
puts $summary [format "core_area_l_um2 %.1f" $core_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "utilization_pct %.1f" [expr {100 * ($macro_area + $cell_area) / $core_area}]]
puts $summary "rows_removed_without_tap $short_rows"
close $summary

write_db $results/floorplan.odb
write_def $results/floorplan.def
