set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(PICTURE_DEF)

# Cells, macros and pins show best without the supply nets and the layers
# above M4.
set hidden [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
foreach layer {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1200 {*}$hidden $::env(PICTURE_PNG)
