namespace eval spares {}

# Nearest point of the row area to (x, y), as {distance x y}, distances in L1.
proc spares::nearest_row_point {rows x y} {
    set best {}
    foreach box $rows {
        lassign $box left bottom right top
        set nx [expr {$x < $left ? $left : ($x > $right ? $right : $x)}]
        set ny [expr {$y < $bottom ? $bottom : ($y > $top ? $top : $y)}]
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $nx $ny]
        }
    }
    return $best
}

# The sample farthest from its nearest point, as {distance sample}, in L1.
proc spares::farthest {samples points} {
    set worst 0.0
    set worst_at {}
    foreach sample $samples {
        lassign $sample sx sy
        set distance 1e9
        foreach point $points {
            lassign $point px py
            set d [expr {abs($px - $sx) + abs($py - $sy)}]
            if {$d < $distance} { set distance $d }
        }
        if {$distance > $worst} {
            set worst $distance
            set worst_at $sample
        }
    }
    return [list $worst $worst_at]
}

# Samples the row area and returns the largest L1 distance from a sample to
# the nearest cluster point, the sample where it occurs, and for each cell
# kind the largest distance to that kind's cell in the sample's nearest
# cluster (a bound on the distance to the nearest cell of the kind).
proc spares::coverage {samples points members} {
    set worst 0.0
    set worst_at {}
    set kind_worst [dict create]
    foreach sample $samples {
        lassign $sample sx sy
        set nearest -1
        set distance 1e9
        set index 0
        foreach point $points {
            lassign $point px py
            set d [expr {abs($px - $sx) + abs($py - $sy)}]
            if {$d < $distance} {
                set distance $d
                set nearest $index
            }
            incr index
        }
        if {$distance > $worst} {
            set worst $distance
            set worst_at $sample
        }
        dict for {kind centers} [lindex $members $nearest] {
            set kind_distance 1e9
            foreach center $centers {
                lassign $center cx cy
                set d [expr {abs($cx - $sx) + abs($cy - $sy)}]
                if {$d < $kind_distance} { set kind_distance $d }
            }
            if {![dict exists $kind_worst $kind] || $kind_distance > [dict get $kind_worst $kind]} {
                dict set kind_worst $kind $kind_distance
            }
        }
    }
    return [list $worst $worst_at $kind_worst]
}

# The work runs in a proc of its own, so that its variables leave those of the
# session that sources it alone.
proc spares::add {} {
    set spare_start [clock milliseconds]
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    # CLUSTER CONTENTS
    # An AO22 with one of the inverters on its select stands in for a 2:1 mux,
    # which the library lacks.
    set cluster_cells {
        inv_0   INVx1_ASAP7_75t_L
        inv_1   INVx1_ASAP7_75t_L
        nand2_0 NAND2x1_ASAP7_75t_L
        nand2_1 NAND2x1_ASAP7_75t_L
        nor2    NOR2x1_ASAP7_75t_L
        buf     BUFx2_ASAP7_75t_L
        aoi21   AOI21x1_ASAP7_75t_L
        oai21   OAI21x1_ASAP7_75t_L
        ao22    AO22x1_ASAP7_75t_L
        flop_0  SDFHx1_ASAP7_75t_L
        flop_1  SDFHx1_ASAP7_75t_L
    }
    set tie_master_name TIELOx1_ASAP7_75t_L
    foreach name [concat [dict values $cluster_cells] $tie_master_name] {
        if {[$db findMaster $name] eq "NULL"} { error "spares: no master $name" }
    }
    set tie_master [$db findMaster $tie_master_name]
    foreach mterm [$tie_master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} { set tie_pin [$mterm getName] }
    }

    set supply_nets [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
    dict for {type net} $supply_nets {
        if {$net eq "NULL"} { error "spares: no $type net" }
    }

    # ENTRY STATE
    # Every existing cell keeps its place, status and orientation. Fillers
    # would hide the free sites, so they must be gone.
    set existing [dict create]
    set fillers 0
    foreach inst [$block getInsts] {
        set status [$inst getPlacementStatus]
        if {![$inst isPlaced]} { error "spares: [$inst getName] is not placed ($status)" }
        if {[[$inst getMaster] isFiller]} { incr fillers }
        if {[string match spare_* [$inst getName]]} { error "spares: [$inst getName] exists already" }
        dict set existing [$inst getName] [list $status {*}[$inst getLocation] [$inst getOrient]]
    }
    if {$fillers > 0} { error "spares: $fillers filler cells remain, remove them first" }

    # ROW AREA
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

    # GRID
    # Clusters sit on alternate points of a square grid, a checkerboard, so that
    # each covers a diamond of L1 radius one step. The outer grid lines lie on the
    # core edges, which puts the step just under the nominal 20 um. A point off
    # the rows (over a macro, its halo or the notch) moves to the nearest row
    # within three quarters of a step, so that the channels between macros keep
    # their clusters. It is dropped if it cannot, or if it lands within half a
    # step of a cluster already taken.
    set nominal_step 20.0
    set spread_limit 10.0
    set core [$block getCoreArea]
    set steps_x [expr {int(ceil([$core dx] / ($nominal_step * $dbu)))}]
    set steps_y [expr {int(ceil([$core dy] / ($nominal_step * $dbu)))}]
    set step_x [expr {[$core dx] / double($steps_x)}]
    set step_y [expr {[$core dy] / double($steps_y)}]
    set snap_limit [expr {0.75 * min($step_x, $step_y)}]
    set crowd_limit [expr {0.5 * min($step_x, $step_y)}]

    set clusters {}
    set moved_points 0
    set dropped_points 0
    for {set row_index 0} {$row_index <= $steps_y} {incr row_index} {
        for {set column 0} {$column <= $steps_x} {incr column} {
            if {($column + $row_index) % 2} continue
            set x [expr {[$core xMin] + $column * $step_x}]
            set y [expr {[$core yMin] + $row_index * $step_y}]
            lassign [spares::nearest_row_point $rows $x $y] distance nx ny
            if {$distance > $snap_limit} {
                incr dropped_points
                continue
            }
            set crowded 0
            foreach taken $clusters {
                if {abs([lindex $taken 1] - $nx) + abs([lindex $taken 2] - $ny) < $crowd_limit} { set crowded 1 }
            }
            if {$crowded} {
                incr dropped_points
                continue
            }
            if {$distance > 0} { incr moved_points }
            lappend clusters [list "${column}_${row_index}" [expr {round($nx)}] [expr {round($ny)}]]
        }
    }
    if {[llength $clusters] == 0} { error "spares: no grid point lies on the rows" }

    # SAMPLES
    # Every fourth row is sampled at 1 um, row ends included, so the figures are
    # good to about 1 um.
    set samples {}
    foreach box $rows {
        lassign $box left bottom right top
        if {($bottom - [$core yMin]) / $row_height % 4} continue
        set y [expr {($bottom + $top) / 2.0 / $dbu}]
        for {set x [expr {$left / double($dbu)}]} {$x < $right / double($dbu)} {set x [expr {$x + 1.0}]} {
            lappend samples [list $x $y]
        }
        lappend samples [list [expr {$right / double($dbu)}] $y]
    }

    # GAPS
    # Points dropped over the macros and the notch leave bands that the grid
    # does not reach, such as the one under the notch's south edge. A cluster
    # goes on the row point nearest the farthest sample until every sample
    # lies within the reach limit.
    set reach_limit 20.0
    set gap_points 0
    while 1 {
        set points [lmap cluster $clusters {
            list [expr {[lindex $cluster 1] / double($dbu)}] [expr {[lindex $cluster 2] / double($dbu)}]
        }]
        lassign [spares::farthest $samples $points] worst worst_at
        if {$worst <= $reach_limit} break
        if {$gap_points >= 40} { error "spares: $gap_points gap clusters and still [format %.1f $worst] um of reach" }
        lassign $worst_at sx sy
        lassign [spares::nearest_row_point $rows [expr {$sx * $dbu}] [expr {$sy * $dbu}]] distance nx ny
        incr gap_points
        lappend clusters [list "gap_$gap_points" [expr {round($nx)}] [expr {round($ny)}]]
    }

    # CELLS AND TIES
    # Every input, the flops' clock and scan pins included, goes to the cluster's
    # own tie-low cell. Outputs stay open.
    set spare_names {}
    set net_names {}
    foreach cluster $clusters {
        lassign $cluster key x y
        set tie [odb::dbInst_create $block $tie_master spare_${key}_tie]
        set low [odb::dbNet_create $block spare_${key}_lo]
        [$tie findITerm $tie_pin] connect $low
        lappend spare_names spare_${key}_tie
        lappend net_names spare_${key}_lo
        set members [list [list $tie $tie_master]]
        dict for {role master_name} $cluster_cells {
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master spare_${key}_$role]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getIoType] eq "INPUT"} {
                    [$inst findITerm [$mterm getName]] connect $low
                }
            }
            lappend spare_names spare_${key}_$role
            lappend members [list $inst $master]
        }
        foreach member $members {
            lassign $member inst master
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - $row_height / 2}]
            $inst setPlacementStatus PLACED
        }
    }

    # SUPPLY PINS
    foreach name $spare_names {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {![dict exists $supply_nets $type]} continue
            set net [dict get $supply_nets $type]
            $iterm connect $net
            $iterm setSpecial
            if {[$iterm getNet] ne $net} { error "spares: $name/[[$iterm getMTerm] getName] is not on [$net getName]" }
        }
    }

    # KEEP-OUT FROM OPTIMIZATION
    # The flops are kept too. A dont_touch flop stops the clock tree builder, but
    # no tree is built after this step, and a free flop with no load could be
    # swept or resized by a later repair.
    set_dont_touch [get_cells $spare_names]
    set_dont_touch [get_nets $net_names]

    # PLACEMENT
    # Every existing cell is locked, so that detailed placement only moves the
    # spares from their grid points into the nearest free sites.
    dict for {name state} $existing {
        [$block findInst $name] setPlacementStatus LOCKED
    }
    set placement_start [clock milliseconds]
    detailed_placement
    check_placement -verbose
    set placement_ms [expr {[clock milliseconds] - $placement_start}]
    dict for {name state} $existing {
        [$block findInst $name] setPlacementStatus [lindex $state 0]
    }

    # Spares stay locked, as the taps are, because a metal-only fix relies on
    # them where the base layers put them.
    foreach name $spare_names {
        [$block findInst $name] setPlacementStatus LOCKED
    }

    # CHECKS
    set moved {}
    dict for {name state} $existing {
        set inst [$block findInst $name]
        if {[list [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]] ne $state} {
            lappend moved $name
        }
    }
    if {[llength $moved] > 0} {
        error "spares: [llength $moved] existing cells moved or changed status, first [lrange $moved 0 9]"
    }

    set members_by_cluster {}
    set spread 0.0
    set far {}
    set spare_area 0.0
    set cell_counts [dict create]
    foreach cluster $clusters {
        lassign $cluster key x y
        set members [dict create]
        foreach role [concat [dict keys $cluster_cells] tie] {
            set inst [$block findInst spare_${key}_$role]
            set box [$inst getBBox]
            set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
            set distance [expr {(abs($cx - $x) + abs($cy - $y)) / $dbu}]
            if {$distance > $spread} { set spread $distance }
            if {$distance > $spread_limit} { lappend far [$inst getName] }
            set master [$inst getMaster]
            set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
            dict incr cell_counts [$master getName]
            regsub {_\d+$} $role {} kind
            if {$kind ne "tie"} { dict lappend members $kind [list [expr {$cx / $dbu}] [expr {$cy / $dbu}]] }
        }
        lappend members_by_cluster $members
    }
    if {[llength $far] > 0} {
        error "spares: [llength $far] cells lie over $spread_limit um from their grid point, first [lrange $far 0 9]"
    }

    # COVERAGE
    set points [lmap cluster $clusters {
        list [expr {[lindex $cluster 1] / double($dbu)}] [expr {[lindex $cluster 2] / double($dbu)}]
    }]
    lassign [spares::coverage $samples $points $members_by_cluster] reach reach_at kind_reach
    if {$reach > $reach_limit} {
        error "spares: reach [format %.1f $reach] um at [format "%.1f %.1f" {*}$reach_at] over $reach_limit um"
    }

    # SUMMARY
    set spare_ms [expr {[clock milliseconds] - $spare_start}]
    puts "spares: grid step [format %.2f [expr {$step_x / $dbu}]] x [format %.2f [expr {$step_y / $dbu}]] um,\
        clusters on alternate points"
    puts "spares: clusters [llength $clusters] (grid points moved onto rows $moved_points, dropped $dropped_points,\
        added in gaps $gap_points)"
    puts "spares: cells [llength $spare_names], [expr {[dict size $cluster_cells] + 1}] a cluster with its tie,\
        area [format %.1f $spare_area] um2"
    dict for {master count} $cell_counts {
        puts [format "spares:   %-22s %4d" $master $count]
    }
    puts "spares: existing cells [dict size $existing], none moved"
    puts "spares: farthest cell from its grid point [format %.2f $spread] um (limit $spread_limit um)"
    puts "spares: largest distance from the rows to a cluster point [format %.1f $reach] um (L1),\
        at [format "%.1f %.1f" {*}$reach_at] um"
    dict for {kind distance} $kind_reach {
        puts [format "spares:   nearest %-6s within %5.1f um" $kind $distance]
    }
    puts "spares: detailed placement [format %.1f [expr {$placement_ms / 1000.0}]] s,\
        whole step [format %.1f [expr {$spare_ms / 1000.0}]] s"
}

spares::add
