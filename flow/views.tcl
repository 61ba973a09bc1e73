set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $views

# The hand-off files name their make target in place of the writer's own
# first comment line, so that they read the same whichever tool wrote them.
proc stamp {path open close text} {
    set file [open $path]
    set lines [split [read -nonewline $file] \n]
    close $file
    if {[string match "$open*" [lindex $lines 0]]} {
        set lines [lrange $lines 1 end]
    }
    set file [open $path w]
    puts $file [string trimright "$open $text $close"]
    puts $file [join $lines \n]
    close $file
}

# LIBRARIES OF ONE CORNER
# Each corner's view is written in a session of its own. With both corners
# loaded, the fast view would take the slow clock-to-output.
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
        fakeram7_64x256.lef fakeregfile_64x64.lef} {
    read_lef $platform/lef/$lef
}
foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    }
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_db $results/final.odb

# The parasitics come before the constraints, so that the reference pins of
# the port budgets are chosen on the extracted clock tree.
read_spef $results/final.spef
set ::clock_tree_built 1

# CONSTRAINTS OF ONE MODE
# A session that names a mode writes that mode's constraints as plain SDC,
# with every budget's reference pin resolved, and nothing else.
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    read_sdc $::env(VIEW_SDC)
    set written $views/[expr {$mode eq "func" ? "lpc.sdc" : "lpc_$mode.sdc"}]
    write_sdc -no_timestamp $written
    stamp $written "#" "" "Constraints of lpc, mode $mode, written by make views (flow/views.tcl) from the routed database."
    exit
}

# TIMING VIEW
# A model writer can count the clock port's driving cell into every arc, so
# the view is timed from a copy of the constraints without set_driving_cell.
set source_sdc [open $::env(SDC_FILE)]
set model_sdc [open $views/lpc_model_$corner.sdc w]
foreach line [split [read $source_sdc] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} { puts $model_sdc $line }
}
close $source_sdc
close $model_sdc
read_sdc $views/lpc_model_$corner.sdc

set library [string tolower $corner]
write_timing_model -library_name lpc_$library -cell_name lpc $views/lpc_$library.lib
stamp $views/lpc_$library.lib "/*" "*/" \
    "Timing view of lpc at $corner, mode func, written by make views (flow/views.tcl) from the routed database."

if {$corner ne "SS"} { exit }

# ABSTRACT
# The abstract names the pins and the power straps. scripts/lef_outline.py
# then gives it the L as OVERLAP and its obstructions, from the outline
# written here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notch {}
foreach blockage [$block getBlockages] {
    set box [[$blockage getBBox] getBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && ![$blockage isSoft]} {
        set notch [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
}
if {$notch eq ""} {
    error "no hard placement blockage at the north-east corner of the die, so the notch is unknown"
}
set outline [open $views/lpc_outline.txt w]
puts $outline [format "die %.3f %.3f" [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
puts $outline [format "notch %.3f %.3f" {*}$notch]
close $outline
write_abstract_lef $views/lpc_abstract.lef

# NETLIST AND PARASITICS
# Fillers and taps have no function and no timing view, so the netlist
# leaves them out.
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
            lappend physical_cells [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_cells $views/lpc.v
file copy -force $results/final.spef $views/lpc.spef
file mtime $views/lpc.spef [clock seconds]
