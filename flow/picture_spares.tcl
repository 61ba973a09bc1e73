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

    # Outline, macros and cells only
    set hidden [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
        lappend hidden -display_option [list Layers/$layer false]
    }

    # SPARE CLUSTERS
    # A cluster is a few um across, a few pixels at this scale, so each also
    # gets a marker at its tie cell.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set spares 0
    set clusters 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        gui::highlight_inst $name 0
        incr spares
        if {[string match *_tie $name]} {
            set box [$inst getBBox]
            gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] o center yellow 18
            incr clusters
        }
    }
    if {$clusters == 0} { error "no spare clusters in $::env(PICTURE_DEF)" }
    puts "picture: $clusters clusters, $spares spare cells"

    set die [$block getDieArea]
    set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    save_image -area $area -width 1200 {*}$hidden $::env(PICTURE_PNG)
    if {![file exists $::env(PICTURE_PNG)]} { error "no image written" }
} message]} {
    puts stderr "picture: $message"
    exit 1
}
exit
