set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set out $::env(SYNTH_DIR)
set top $::env(DESIGN_NAME)
file mkdir $out

set_thread_count $::env(THREADS)

# LIBRARIES
# LVT comes first so that it sets the units and gives the registers. SLVT is
# allowed wherever timing asks for it, and the macros' views come last.
foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeregfile_64x64.lef
flow_source $platform/setRC.tcl

# CELLS
# DFFHQx4 has no scan twin, so registers map to DFFHQN, which the scan swap
# turns into SDFH. The weak xp cells and the HB delay cells stay barred here
# and are freed for hold repair in layout. Clock gates and scan flops are
# only instantiated, never inferred.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*
    SDF*
}

# SOURCES
read_rtl -top $top {*}$::env(RTL_FILES)

# HIERARCHY
# Units are kept as groups of cells for the area report only. Logic is still
# optimised across their borders, and small modules are flattened.
set_keep_hierarchy -all -across -min_size 1000

# REGISTERS
# Every register of the source stays under its own name and polarity, so that
# the register-level checks and the equivalence proof pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# The clock muxes and the gates of every clock gate are kit cells placed by
# hand. They must come through unchanged, even where an enable is constant.
set_dont_touch [get_cells -hierarchical {*.u_icg *.u_inv *.u_ao}]

# BUILD
synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_cell_usage -flat > $out/cells_flat.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist -flat -paths $out/$top.v
