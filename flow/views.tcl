set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $views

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

# CONSTRAINTS
# The model would count the input driving cell into every arc, so the views
# are timed from a copy of the constraints without set_driving_cell.
set source_sdc [open $::env(SDC_FILE)]
set model_sdc [open $views/lpc_model_$corner.sdc w]
foreach line [split [read $source_sdc] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} { puts $model_sdc $line }
}
close $source_sdc
close $model_sdc
set ::clock_tree_built 1
read_sdc $views/lpc_model_$corner.sdc
read_spef $results/final.spef

# TIMING VIEW
write_timing_model -library_name lpc_[string tolower $corner] -cell_name lpc \
    $views/lpc_[string tolower $corner].lib

if {$corner ne "SS"} { exit }

# ABSTRACT
# The abstract covers the bounding box of the L. An OVERLAP obstruction
# gives the L itself, so that the scheduler can be placed in the notch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
    set box [[$blockage getBBox] getBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set inner_x [expr {[$box xMin] / double($dbu)}]
        set inner_y [expr {[$box yMin] / double($dbu)}]
    }
}
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

# The routing blockages that keep this block's wires out of the notch are
# dropped from the session first, or the abstract would close the notch to
# the scheduler and the chip's wires.
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] == round($inner_x * $dbu) && [$box yMin] == round($inner_y * $dbu)} {
        odb::dbObstruction_destroy $obstruction
    }
}
write_abstract_lef $views/lpc_abstract.lef
set abstract [open $views/lpc_abstract.lef]
set lef [open $views/lpc.lef w]
set overlap 0
set in_obstruction 0
foreach line [split [read $abstract] \n] {
    if {[string trim $line] eq "OBS"} {
        set in_obstruction 1
    } elseif {$in_obstruction && [string trim $line] eq "END"} {
        # A reader whose technology lacks the OVERLAP layer drops what
        # follows it, so it stands last.
        puts $lef "    LAYER OVERLAP ;"
        puts $lef [format "      RECT 0 0 %.3f %.3f ;" $width $inner_y]
        puts $lef [format "      RECT 0 %.3f %.3f %.3f ;" $inner_y $inner_x $height]
        set in_obstruction 0
        incr overlap
    }
    puts $lef $line
}
close $abstract
close $lef
if {$overlap != 1} {
    error "the abstract has $overlap obstruction sections, so the L was not written"
}

# NETLIST, PARASITICS AND CONSTRAINTS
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
write_sdc $views/lpc.sdc
