# CLOCK LOOPS
# The router can reach a clock gate's CLK pin twice: it lands on the pin's M2
# bar and also drops a VIA12 onto an M1 finger that the cell joins to that
# bar by its own V1. check_wiring lists each such ring as a loop.
with_output_to_variable wiring_report {
    set wiring_faults [check_wiring -verbose]
}
set clock_loop_nets {}
set listed_faults 0
set counted_faults -1
foreach line [split $wiring_report "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^Loop (\S+) M\d+ \([-0-9.]+, [-0-9.]+\)$} $line -> name]} {
        incr listed_faults
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            error "check_wiring names a loop on $name, which is not in the design"
        }
        if {[lsearch -exact $clock_loop_nets $net] < 0} {
            lappend clock_loop_nets $net
        }
    } elseif {[regexp {check_wiring: (\d+) faults?\.$} $line -> count]} {
        set counted_faults $count
    } elseif {[regexp {^\[INFO LPN-} $line]} {
        continue
    } else {
        error "check_wiring gave a line that is not a loop: $line"
    }
}
if {$counted_faults != $wiring_faults || $listed_faults != $wiring_faults} {
    error "check_wiring returned $wiring_faults faults, counted $counted_faults and listed $listed_faults"
}

# KEEP VIA12 OFF THE BARS
# On every pin of these nets that has both M1 and M2 shapes, each M1 finger
# that crosses the M2 bar away from the cell's own V1 cuts gets a V1
# obstruction, so the route must enter that pin on M2 alone. The
# obstructions are taken away again once the nets are routed.
set block [ord::get_db_block]
set cut_layer [[$block getTech] findLayer V1]
set cut_spacing [$cut_layer getSpacing]
set clock_loop_obstructions {}

proc placed_box {inst box} {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set x1 [$box xMin]
    set x2 [$box xMax]
    set y1 [$box yMin]
    set y2 [$box yMax]
    switch [$inst getOrient] {
        R0 {}
        MX { lassign [list [expr {[$master getHeight] - $y2}] [expr {[$master getHeight] - $y1}]] y1 y2 }
        MY { lassign [list [expr {[$master getWidth] - $x2}] [expr {[$master getWidth] - $x1}]] x1 x2 }
        R180 {
            lassign [list [expr {[$master getHeight] - $y2}] [expr {[$master getHeight] - $y1}]] y1 y2
            lassign [list [expr {[$master getWidth] - $x2}] [expr {[$master getWidth] - $x1}]] x1 x2
        }
        default { error "[$inst getName] has orientation [$inst getOrient]" }
    }
    list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
}

foreach net $clock_loop_nets {
    foreach term [$net getITerms] {
        set shapes [dict create M1 {} M2 {} V1 {}]
        foreach pin [[$term getMTerm] getMPins] {
            foreach box [$pin getGeometry] {
                set layer [[$box getTechLayer] getName]
                if {[dict exists $shapes $layer]} {
                    dict lappend shapes $layer [placed_box [$term getInst] $box]
                }
            }
        }
        foreach finger [dict get $shapes M1] {
            lassign $finger fx1 fy1 fx2 fy2
            set crosses 0
            foreach bar [dict get $shapes M2] {
                lassign $bar bx1 by1 bx2 by2
                if {$fx1 < $bx2 && $bx1 < $fx2 && $fy1 < $by2 && $by1 < $fy2} { set crosses 1 }
            }
            foreach cut [dict get $shapes V1] {
                lassign $cut cx1 cy1 cx2 cy2
                if {$fx1 - $cx2 < $cut_spacing && $cx1 - $fx2 < $cut_spacing
                    && $fy1 - $cy2 < $cut_spacing && $cy1 - $fy2 < $cut_spacing} {
                    set crosses 0
                }
            }
            if {$crosses} {
                lappend clock_loop_obstructions [odb::dbObstruction_create $block $cut_layer {*}$finger]
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts "clock loop: [$net getName] ([$net getSigType]) unrouted for the ECO route"
}
puts "clock loops: [llength $clock_loop_nets] nets, [llength $clock_loop_obstructions] V1 obstructions"
