set platform $::env(PLATFORM_DIR)
set corner $::env(READBACK_CORNER)
set lib_dir $platform/lib/NLDM
source [file dirname [info script]]/port_figures.tcl

# FLAT DESIGN AT ONE CORNER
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
read_db $::env(FINAL_DB)
read_spef $::env(FINAL_SPEF)

# CONSTRAINTS
# The hand-off constraints of func, less the port budgets and the port
# drivers and loads, which the figures replace with the conditions of the
# Liberty view: no input driver and the budget's 4 fF on every output.
#
# A port under a path exception (the resets' set_max_delay, the false path
# to scan_out) is marked, because its flat figure follows the exception,
# which the Liberty view does not carry.
set handoff [open $::env(HANDOFF_SDC)]
set kept [open $::env(READBACK_DIR)/flat_$corner.sdc w]
set statement ""
set exceptions {}
foreach line [split [read $handoff] \n] {
    append statement $line \n
    if {[string match {*\\} $line]} continue
    if {![regexp {^(set_input_delay|set_output_delay|set_driving_cell|set_load) } $statement]} {
        puts -nonewline $kept $statement
    }
    if {[regexp {^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)} $statement -> command]} {
        foreach {match name} [regexp -all -inline {get_ports \{([^\}]+)\}} $statement] {
            if {![dict exists $exceptions $name] || $command ni [dict get $exceptions $name]} {
                dict lappend exceptions $name $command
            }
        }
    }
    set statement ""
}
close $handoff
close $kept
read_sdc $::env(READBACK_DIR)/flat_$corner.sdc
set_load 4 [all_outputs]

# CLOCK INSERTION
# The mean arrival of each clock at its registers, as the port budgets of
# the sign-off count from it, for the neighbours' registers of the read-back.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set header [list "flat timing of $::env(FINAL_DB) with $::env(FINAL_SPEF) at $corner"]
foreach clock {clk_mc clk_dfi clk_cfg} {
    lappend header [format "clock %s mean_insertion_ps %.2f" $clock [mean_clock_arrival $clock]]
}

# PORT FIGURES
set_clock_uncertainty 0 [all_clocks]
set ports {}
foreach port [get_ports *] {
    if {[get_property $port direction] in {input output} && [get_full_name $port] ni {clk_mc clk_scan}} {
        lappend ports $port
    }
}
constrain_ports_at_clk_mc $ports
write_port_figures [port_figures $ports $::env(READBACK_PERIOD_PS)] $::env(READBACK_DIR)/flat_$corner.tsv $header $exceptions
puts "flat figures of [llength $ports] ports at $corner in $::env(READBACK_DIR)/flat_$corner.tsv"
foreach line [lrange $header 1 end] { puts "flat $line" }
