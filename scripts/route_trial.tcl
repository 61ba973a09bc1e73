source flow/libraries.tcl
read_db $::env(ODB)
source flow/rc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set out $::env(OUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL ROUTE
# As the routing stage, before its repair. Nothing is saved.
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -congestion_report_file $out/congestion.rpt -verbose -allow_congestion
estimate_parasitics -global_routing
puts [format "route_trial: setup_wns_ps %.1f" [sta::worst_slack -max]]
puts [format "route_trial: setup_tns_ps %.1f" [sta::total_negative_slack -max]]

# GEOMETRY
set geometry [open $out/geometry.tsv w]
set die [$block getDieArea]
puts $geometry "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
puts $geometry "dbu\t$dbu"
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && ![$blockage isSoft]} {
        puts $geometry "notch\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $geometry "macro\t[$inst getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    puts $geometry "layer\t[$layer getName]\t[$layer getDirection]\t[$layer getPitch]"
}
close $geometry

# NETS OF EACH UNIT'S MACROS
# A net that meets a signal pin of a macro belongs to that macro's unit.
set units [open $out/macro_nets.tsv w]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set unit [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        puts $units "$unit\t[[$iterm getMTerm] getName]\t[$net getName]"
    }
}
close $units

# GUIDES
set guides [open $out/guides.tsv w]
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
    set name [$net getName]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        puts $guides "$name\t[[$guide getLayer] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
        incr count
    }
}
close $guides
puts "route_trial: $count guides written"
