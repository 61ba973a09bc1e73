set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

source $flow_dir/libraries.tcl
read_db $results/final.odb
read_sdc $::env(SDC_FILE)
source $flow_dir/rc.tcl
read_spef $results/final.spef

# POWER
# The final grid and layout, with the routed parasitics at the slow corner and
# the timer's default activity. The macros take the power that the
# specification assumes, since their views give leakage only.
# A faster grade scales them with its clock and gives them in MACRO_POWER_MW.
set macro_power_mw {fakeram7_64x256 4.0 fakeregfile_64x64 1.0}
if {[info exists ::env(MACRO_POWER_MW)]} {
    set macro_power_mw $::env(MACRO_POWER_MW)
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power_mw $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_power_mw $master] * 1e-3}]
    }
}
report_power > $reports/ir_power.txt

# BUMPS
# Each supply has bumps on a 50 um grid, the VDD and VSS grids 25 um apart in
# x and y. A bump lands as a 16 um square on the M9 straps of its net.
set supply 0.63
set bump_pitch 50.0
set bump_pad 16.0
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} { set notch_box $box }
}

foreach {net offset} {VDD 0.0 VSS 25.0} {
    set sources [open $results/ir_$net.vsrc w]
    for {set x [expr {$offset + $bump_pitch / 2}]} {$x < [$die xMax] / double($dbu)} {set x [expr {$x + $bump_pitch}]} {
        for {set y [expr {$offset + $bump_pitch / 2}]} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + $bump_pitch}]} {
            # A pad that reaches into the notch would land on the scheduler.
            if {($x + $bump_pad / 2) * $dbu > [$notch_box xMin] && ($y + $bump_pad / 2) * $dbu > [$notch_box yMin]} continue
            puts $sources [format "%.3f, %.3f, %.1f, %.3f" $x $y $bump_pad $supply]
        }
    }
    close $sources
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
    analyze_power_grid -net $net -vsrc $results/ir_$net.vsrc -voltage_file $reports/ir_$net.csv
}
