source $::env(PLATFORM_DIR)/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops the power grid analysis.
# These are the values of its extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# EXTRACTION
# extract_routed writes the parasitics of the routed wires, extracted by the
# kit's rules, to the SPEF file that it is given.
proc extract_routed {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
}

# A release's own RC settings, read where its make names them (RC_SETTINGS).
# They may replace extract_routed.
if {[info exists ::env(RC_SETTINGS)] && $::env(RC_SETTINGS) ne ""} {
    if {![file readable $::env(RC_SETTINGS)]} {
        error "RC_SETTINGS names $::env(RC_SETTINGS), which can't be read"
    }
    source $::env(RC_SETTINGS)
}
