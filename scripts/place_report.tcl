foreach name {PLATFORM_DIR DEF SDC} {
    if {![info exists ::env($name)]} {
        puts "place_report: $name is not set"
        exit 2
    }
}
set platform $::env(PLATFORM_DIR)

# DESIGN
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                 asap7sc7p5t_28_R_1x_220121a.lef fakeram7_64x256.lef fakeregfile_64x64.lef] {
    read_lef $platform/lef/$lef
}
foreach vt {LVT SLVT RVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        # Where the kit ships two dates of a library, the platform reads the older one.
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_def $::env(DEF)

# CONSTRAINTS
puts "== sdc $::env(SDC)"
read_sdc $::env(SDC)

# An endpoint that only a set_max_delay bounds (a reset synchronizer's first stage) counts as unconstrained in
# check_setup. It is listed as bounded here, and only endpoints with no timed path at all count.
puts "== check_setup"
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set listed 0
set unconstrained 0
set bounded 0
foreach line [split $text \n] {
    if {[regexp {There (is|are) \d+ unconstrained endpoint} $line]} {
        set listed 1
        continue
    }
    if {!$listed || ![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set paths [find_timing_paths -to [get_pins -quiet $name] -path_delay max]
    if {[llength $paths] > 0} {
        incr bounded
        puts "BOUNDED $name"
    } else {
        incr unconstrained
        puts "UNCONSTRAINED $name"
    }
}
puts "ENDPOINTS unconstrained=$unconstrained bounded=$bounded"

# MACROS
puts "== macros"
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach instance [$block getInsts] {
    if {![[$instance getMaster] isBlock]} {
        continue
    }
    set box [$instance getBBox]
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] &&
                      [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    set overlaps 0
    foreach other $boxes {
        lassign $other x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            incr overlaps
        }
    }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts "MACRO [$instance getName] [[$instance getMaster] getName] [$instance getPlacementStatus]\
          [$instance getOrient] inside=$inside on_grid=$on_grid overlaps=$overlaps"
}

# SUPPLY PINS
puts "== supply"
set unconnected 0
foreach instance [$block getInsts] {
    foreach iterm [$instance getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            incr unconnected
            if {$unconnected <= 20} {
                puts "UNCONNECTED [$instance getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
puts "SUPPLY unconnected=$unconnected"
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    if {[catch {check_power_grid -net [$net getName]} message]} {
        puts "GRID [$net getName] failed: $message"
    } else {
        puts "GRID [$net getName] connected"
    }
}
puts "== end"
