set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# SCRATCH DESIGN
# Routed in a session of its own from the edited DEF. Every net that keeps
# its wires becomes special with the same shapes, so the router takes them
# as fixed and routes only the nets of the patch.
source $flow_dir/libraries.tcl
read_def $results/metal_edited.def
set block [ord::get_db_block]

set patch_nets [dict create]
set net_file [open $results/metal_nets.txt]
while {[gets $net_file name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "metal: no net $name in the edited DEF" }
    if {[$net getWire] ne "NULL"} { error "metal: net $name still has wires" }
    dict set patch_nets $name $net
}
close $net_file

# HELD WIRES
# A via shape carries its bounding box; its origin is that box less the
# via's own box.
set held 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $patch_nets [$net getName]]} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set via_box [$via getBBox]
            set x [expr {[$shape xMin] - [$via_box xMin]}]
            set y [expr {[$shape yMin] - [$via_box yMin]}]
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "metal: $held nets held as special, [dict size $patch_nets] to route"

# ROUTING
# The patch stays on M5 and below, under the held masks of M6 to M9.
set_routing_layers -signal M2-M5 -clock M2-M5
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $reports/metal_route_drc.rpt -verbose 1
write_def $results/metal_routed.def
