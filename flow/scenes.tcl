# FAST CORNER
# Hold is repaired at the fast corner too, so its views are read beside the
# slow ones. The macros have only a typical view, which serves both.
set slow_views {}
set fast_views {}
foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        lappend slow_views [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        lappend fast_views [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]
    }
}
foreach view $fast_views {
    read_liberty $view
}
set macro_views [list $lib_dir/fakeram7_64x256.lib $lib_dir/fakeregfile_64x64.lib]

# MODES
# Shift mode times scan shift and capture on clk_scan with the dividers
# bypassed, and its hold is repaired with the functional one.
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)

# SCENES
define_scene slow -mode func -liberty [concat $slow_views $macro_views]
define_scene fast -mode func -liberty [concat $fast_views $macro_views]
define_scene shift_slow -mode shift -liberty [concat $slow_views $macro_views]
define_scene shift_fast -mode shift -liberty [concat $fast_views $macro_views]
set_mode func
set scenes {slow fast shift_slow shift_fast}
