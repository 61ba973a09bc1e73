# The viewer runs with its window (offscreen). It exits with status 0 whatever
# happens, and an error would leave the window open, so every error ends the
# session here and the caller must check that the image was written.
if {[catch {
    set platform $::env(PLATFORM_DIR)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $platform/lef/fakeram7_64x256.lef
    read_lef $platform/lef/fakeregfile_64x64.lef
    read_def $::env(PICTURE_DEF)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Cells and the patch's nets only
    set hidden [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option {Nets/Signal false} -display_option {Nets/Clock false}]

    # USED SPARES AND NEW WIRES
    # A used spare is one with a connected output; each net of the patch is
    # drawn whole, the nets of 1.1 that it joins included.
    set names {}
    set file [open $::env(PICTURE_NETS)]
    while {[gets $file name] >= 0} { lappend names $name }
    close $file
    set used 0
    set clusters [dict create]
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        set output [expr {[$inst findITerm Y] ne "NULL" ? [$inst findITerm Y] : [$inst findITerm QN]}]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        gui::highlight_inst [$inst getName] 0
        set box [$inst getBBox]
        regexp {^(spare_[0-9]+_[0-9]+)_} [$inst getName] -> cluster
        dict set clusters $cluster $box
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
        incr used
    }
    if {$used == 0} { error "no used spares in $::env(PICTURE_DEF)" }
    dict for {cluster box} $clusters {
        gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
            $cluster center red 14
    }
    foreach name $names {
        if {[$block findNet $name] eq "NULL"} { error "no net $name" }
        gui::highlight_net $name 1
    }
    puts "picture: $used used spares, [llength $names] nets"

    set margin [expr {10 * $dbu}]
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set area [list [expr {max(0, [lindex $xs 0] - $margin) / double($dbu)}] [expr {max(0, [lindex $ys 0] - $margin) / double($dbu)}] \
        [expr {([lindex $xs end] + $margin) / double($dbu)}] [expr {([lindex $ys end] + $margin) / double($dbu)}]]
    save_image -area $area -width 1200 {*}$hidden $::env(PICTURE_PNG)
    if {![file exists $::env(PICTURE_PNG)]} { error "no image written" }
} message]} {
    puts stderr "picture: $message"
    exit 1
}
exit
