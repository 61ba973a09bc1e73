# RELEASE 3.2: EXTRACTION WITH THE KIT'S VIA RESISTANCE
# The kit's technology LEF gives its cut layers no resistance, while its RC
# set-up gives each via layer a resistance per cut. laypnr's extraction takes
# no resistance from the cut layers of the database, so it counts none
# through a via. Clock wires climb from M1 to M5-M7 and back at every buffer,
# and a far load of a clock buffer then shows too little slew to the timing
# ECO: 73.9 ps at SS, where the vias make it 82.5 ps, over the 74 ps that the
# constraints allow on clock paths. Release 3.2 therefore extracts its routed
# wires in OpenROAD, whose extraction adds the resistance of the cut layers.
#
# This file is read in two ways. flow/rc.tcl sources it in each laypnr stage
# (RC_SETTINGS), where it replaces extract_routed. extract_routed writes the
# routed design as DEF and runs this file in OpenROAD, with EXTRACT_DEF and
# EXTRACT_SPEF set, which reads that DEF, sets the cut layers' resistance and
# extracts.

# The resistance of each cut layer is read from the kit's RC set-up, in
# kilohms as there, and set in ohms per cut. It names V1 to V8; V9 keeps
# none, and no extracted net reaches it, since signal and clock wires end at
# M7.
proc set_via_resistance {} {
    set setup $::env(PLATFORM_DIR)/setRC.tcl
    if {![file readable $setup]} {
        error "via resistance: $setup can't be read"
    }
    set stream [open $setup]
    set text [read $stream]
    close $stream
    set count 0
    foreach line [split $text \n] {
        if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> name kilohms]} {
            continue
        }
        set layer [[ord::get_db_tech] findLayer $name]
        if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
            error "via resistance: $name is not a cut layer of the technology"
        }
        set ohms [expr {$kilohms * 1000.0}]
        # A cut of this kit lies between 1 and 100 ohms; a value outside
        # that range means that the set-up's unit has changed.
        if {$ohms < 1.0 || $ohms > 100.0} {
            error "via resistance: $name reads $kilohms kilohms, outside 1 to 100 ohms"
        }
        $layer setResistance $ohms
        incr count
    }
    if {$count == 0} {
        error "via resistance: $setup sets no via resistance"
    }
    puts [format "via resistance: %d cut layers set from %s" $count $setup]
}

if {[info exists ::env(EXTRACT_DEF)]} {
    # EXTRACTION IN OPENROAD
    set flow_dir flow
    source $flow_dir/libraries.tcl
    read_def $::env(EXTRACT_DEF)
    set_via_resistance
    # The kit's rules hold one model.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(EXTRACT_SPEF)
} else {
    # IN LAYPNR
    # The DEF and OpenROAD's log lie beside the SPEF file. OpenROAD runs on
    # four threads, as the layout does.
    proc extract_routed {spef} {
        set stem [file rootname $spef]
        write_def $stem.extract.def
        file delete -force $spef
        set ::env(EXTRACT_DEF) $stem.extract.def
        set ::env(EXTRACT_SPEF) $spef
        set failed [catch {
            exec openroad -no_splash -no_init -threads 4 -exit $::env(RC_SETTINGS) > $stem.extract.log 2>@1
        } message]
        unset ::env(EXTRACT_DEF) ::env(EXTRACT_SPEF)
        if {$failed || ![file exists $spef] || [file size $spef] == 0} {
            error "extraction in OpenROAD failed ($stem.extract.log): $message"
        }
        file delete $stem.extract.def
        puts "extracted $spef in OpenROAD with the kit's via resistance"
    }
}
