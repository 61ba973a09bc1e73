set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

source $flow_dir/libraries.tcl
read_db $::env(START_DB)
source $flow_dir/rc.tcl
set ::clock_tree_built 1
source $flow_dir/scenes.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*}
set hold_cells [get_lib_cells {*/HB*_ASAP7_75t_L}]
set_routing_layers -signal M2-M7 -clock M5-M7

# CLOCK LEAVES WITH LOOPS
source $flow_dir/eco_clock_loops.tcl

# RELEASE 1.0 AS IT STANDS
remove_fillers
set old_insts [$block getInsts]
set old_nets [$block getNets]
set old_place [dict create]
foreach inst $old_insts {
    dict set old_place [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
puts "eco: release 1.0 has [llength $old_insts] cells without fill"

# REGISTERS BY NAME
# The netlist names each flop after its register with a suffix from
# synthesis, such as u_regs.counter_q\[3\]\[5\]$_SDFF_PP0_.
set registers [dict create]
foreach inst $old_insts {
    set name [$inst getName]
    if {[regexp {^(u_regs\.[^$]+)\$_} $name -> register]} {
        dict set registers [string map {\\ {}} $register] $inst
    }
}

proc flop {register} {
    if {![dict exists $::registers $register]} {
        error "eco: no flop for $register"
    }
    return [dict get $::registers $register]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc inverted {register} {
    return [pin_net [flop $register] QN]
}

proc output_of {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
    }
    return [pin_net $inst $pin]
}

# NETLIST EDITS
# New cells and nets take the prefix eco_. Every net that gains or loses a
# pin is collected, since its wires must be routed again.
global_route -start_incremental
set new_insts {}
set touched [dict create]
foreach net $clock_loop_nets {
    dict set touched [$net getName] $net
}

proc touch {net} {
    dict set ::touched [$net getName] $net
}

proc add_cell_named {name lib_cell connections} {
    set inst [odb::dbInst_create $::block $lib_cell $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend ::new_insts $inst
    return $inst
}

proc add_cell {name master connections} {
    set lib_cell [$::db findMaster $master]
    if {$lib_cell eq "NULL"} {
        error "eco: no master $master"
    }
    return [add_cell_named eco_$name $lib_cell $connections]
}

# A net takes its driver's name with _y, since Verilog keeps instances and
# nets in one name space.
proc gate {name master connections} {
    set inst [add_cell $name $master $connections]
    set out [odb::dbNet_create $::block eco_${name}_y]
    [$inst findITerm Y] connect $out
    touch $out
    return $out
}

proc move_load {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
    }
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# REQUEST DECODE
# The decode is rebuilt from the request registers, because synthesis gave
# the 1.0 decode no net that can be named. Flops give QN, the complement.
set reset_n [output_of u_clocking.u_cfg_reset_bypass.u_ao Y]
set run [output_of u_clocking.u_cfg_hold_bypass.u_ao Y]
set reset [gate reset INVx1_ASAP7_75t_L [list A $reset_n]]
set request [gate request INVx1_ASAP7_75t_L [list A [inverted u_regs.req_q]]]
set write [gate write INVx1_ASAP7_75t_L [list A [inverted u_regs.write_q]]]
set not_busy [inverted u_regs.busy_q]
set write_serve [gate write_serve AND5x1_ASAP7_75t_L \
    [list A $request B $not_busy C $run D $write E $reset_n]]
set read_serve [gate read_serve AND5x1_ASAP7_75t_L \
    [list A $request B $not_busy C $run D [inverted u_regs.write_q] E $reset_n]]

# Address bits 15:6 and 1:0 are 0 for every register.
set zero_high [gate address_zero_high AND4x1_ASAP7_75t_L [list \
    A [inverted {u_regs.addr_q[15]}] B [inverted {u_regs.addr_q[14]}] \
    C [inverted {u_regs.addr_q[13]}] D [inverted {u_regs.addr_q[12]}]]]
set zero_middle [gate address_zero_middle AND4x1_ASAP7_75t_L [list \
    A [inverted {u_regs.addr_q[11]}] B [inverted {u_regs.addr_q[10]}] \
    C [inverted {u_regs.addr_q[9]}] D [inverted {u_regs.addr_q[8]}]]]
set zero_low [gate address_zero_low AND4x1_ASAP7_75t_L [list \
    A [inverted {u_regs.addr_q[7]}] B [inverted {u_regs.addr_q[6]}] \
    C [inverted {u_regs.addr_q[1]}] D [inverted {u_regs.addr_q[0]}]]]
set write_base [gate write_base AND4x1_ASAP7_75t_L \
    [list A $write_serve B $zero_high C $zero_middle D $zero_low]]
set read_base [gate read_base AND4x1_ASAP7_75t_L \
    [list A $read_serve B $zero_high C $zero_middle D $zero_low]]

# Both polarities of address bits 5:2, which select the register.
foreach bit {2 3 4 5} {
    set address_n($bit) [inverted "u_regs.addr_q\[$bit\]"]
    set address($bit) [gate address_$bit INVx1_ASAP7_75t_L [list A $address_n($bit)]]
}

proc word_select {name base word} {
    set pins {}
    foreach bit {5 4 3 2} pin {B C D E} {
        if {($word >> ($bit - 2)) & 1} {
            lappend pins $pin $::address($bit)
        } else {
            lappend pins $pin $::address_n($bit)
        }
    }
    return [gate $name AND5x1_ASAP7_75t_L [concat [list A $base] $pins]]
}

# COUNTER_CLEAR is a write of 1 in bit 1 to CONTROL at 0x00.
set control_write [word_select control_write $write_base 0]
set clear [gate clear NOR2x1_ASAP7_75t_L [list A [inverted {u_regs.wdata_q[1]}] B [gate control_write_n INVx1_ASAP7_75t_L [list A $control_write]]]]

# WRITE DATA REGISTERS
# Bits 31:7 of reg_wdata had no register in 1.0. Each new flop is a scan
# flop on the clock leaf of its nearest clk_cfg register, behind an input
# buffer as every data input has.
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set template [flop {u_regs.wdata_q[0]}]
set template_name [$template getName]
set clock_leaves [dict create]
foreach inst $old_insts {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![regexp {^SDFH} [[$inst getMaster] getName]]} { continue }
    set clock_net [$clock_pin getNet]
    if {$clock_net eq "NULL"} { continue }
    dict incr clock_leaves [$clock_net getName]
}
set cfg_leaves {}
set cfg_leaf_name [[pin_net $template CLK] getName]
regexp {__([0-9]+)_$} $cfg_leaf_name -> cfg_root
dict for {leaf count} $clock_leaves {
    if {[string match "*__${cfg_root}_" $leaf]} { lappend cfg_leaves $leaf }
}
puts "eco: clk_cfg leaves [llength $cfg_leaves]: $cfg_leaves"

proc pin_location {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} { error "eco: no port $name" }
    set box [$port getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set cfg_flops {}
foreach inst $old_insts {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![regexp {^SDFH} [[$inst getMaster] getName]]} { continue }
    set clock_net [$clock_pin getNet]
    if {$clock_net eq "NULL" || [lsearch -exact $cfg_leaves [$clock_net getName]] < 0} { continue }
    lappend cfg_flops [list $inst {*}[$inst getLocation] [$clock_net getName]]
}

proc nearest_flop {x y domain_leaves} {
    set best ""
    set best_distance 1e18
    foreach entry $::cfg_flops {
        lassign $entry inst fx fy leaf
        if {[lsearch -exact $domain_leaves $leaf] < 0} { continue }
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# A leaf takes at most four of the new sinks, to keep its slew.
set leaf_added [dict create]
set core_box [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
for {set bit 0} {$bit < 32} {incr bit} {
    if {$bit < 7} {
        set wdata_qn($bit) [inverted "u_regs.wdata_q\[$bit\]"]
        continue
    }
    set port_net [[$block findBTerm "reg_wdata\[$bit\]"] getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "reg_wdata\[$bit\]"]
        [$block findBTerm "reg_wdata\[$bit\]"] connect $port_net
    }
    set buffered [gate wdata_input_$bit BUFx2_ASAP7_75t_L [list A $port_net]]
    lassign [pin_location "reg_wdata\[$bit\]"] px py
    set target_y [expr {[$core_box yMin] + 2 * $row_height}]
    set leaves $cfg_leaves
    while {1} {
        set neighbour [nearest_flop $px $target_y $leaves]
        if {$neighbour eq ""} { error "eco: no clk_cfg leaf left for wdata_q\[$bit\]" }
        set leaf [pin_net $neighbour CLK]
        if {[dict exists $leaf_added [$leaf getName]] && [dict get $leaf_added [$leaf getName]] >= 4} {
            set leaves [lsearch -all -inline -not -exact $leaves [$leaf getName]]
            continue
        }
        break
    }
    dict incr leaf_added [$leaf getName]
    set name [string map [list {wdata_q\[0\]} "wdata_q\\\[$bit\\\]"] $template_name]
    set inst [odb::dbInst_create $block $scan_master $name]
    [$inst findITerm CLK] connect $leaf
    [$inst findITerm D] connect $buffered
    [$inst findITerm SE] connect [pin_net $neighbour SE]
    set qn [odb::dbNet_create $block "eco_wdata_qn_$bit"]
    [$inst findITerm QN] connect $qn
    foreach net [list $leaf [pin_net $neighbour SE] $buffered $qn] { touch $net }
    lappend new_insts $inst
    set wdata_flop($bit) $inst
    set wdata_qn($bit) $qn
    set flop_target($bit) [list $px $target_y]
}
dict for {leaf count} $leaf_added {
    puts "eco: $leaf gains $count sinks"
}

# True write data for the counter load.
for {set bit 0} {$bit < 32} {incr bit} {
    set wdata($bit) [gate wdata_$bit INVx2_ASAP7_75t_L [list A $wdata_qn($bit)]]
}

# COUNTERS
# Per counter: the load select, the saturation, and one AO221 a bit in front
# of the D pin, which keeps the 1.0 sum:
#   D = sum & ~load | wdata & load | saturate
# The 1.0 sum is already 0 under reset or COUNTER_CLEAR, and saturate is
# gated by neither load, clear nor reset. Saturation is counter_q[31:3] all
# ones, from clk_cfg flops alone, and the carry out of counter_q[2:0] plus
# the pending count, which the majority cells give from the complements.
set counter_d_moved 0
set beside_flop {}
for {set counter 0} {$counter < 11} {incr counter} {
    # The selects fan out to 32 bits over the counter's flops.
    set load [word_select load_$counter $write_base [expr {4 + $counter}]]
    set load [gate load_buffer_$counter BUFx4_ASAP7_75t_L [list A $load]]
    set load_n [gate load_n_$counter INVx3_ASAP7_75t_L [list A $load]]
    set hold_n [gate hold_n_$counter OR3x1_ASAP7_75t_L [list A $load B $clear C $reset]]

    set ones {}
    for {set group 0} {$group < 7} {incr group} {
        set pins {}
        foreach pin {A B C D} offset {0 1 2 3} {
            set bit [expr {3 + 4 * $group + $offset}]
            lappend pins $pin [inverted "u_regs.counter_q\[$counter\]\[$bit\]"]
        }
        lappend ones [gate ones_${counter}_$group OR4x1_ASAP7_75t_L $pins]
    }
    lappend ones [gate ones_${counter}_7 OR2x2_ASAP7_75t_L \
        [list A [inverted "u_regs.counter_q\[$counter\]\[31\]"] B $hold_n]]
    set high_a [gate high_a_$counter OR4x1_ASAP7_75t_L \
        [list A [lindex $ones 0] B [lindex $ones 1] C [lindex $ones 2] D [lindex $ones 3]]]
    set high_b [gate high_b_$counter OR4x1_ASAP7_75t_L \
        [list A [lindex $ones 4] B [lindex $ones 5] C [lindex $ones 6] D [lindex $ones 7]]]
    set high_n [gate high_n_$counter OR2x2_ASAP7_75t_L [list A $high_a B $high_b]]

    set carry_n [gate carry_n_${counter}_1 OR2x2_ASAP7_75t_L [list \
        A [inverted "u_regs.counter_q\[$counter\]\[0\]"] B [inverted "u_regs.pending_q\[$counter\]\[0\]"]]]
    foreach bit {1 2} {
        set carry_n [gate carry_n_${counter}_[expr {$bit + 1}] MAJx2_ASAP7_75t_L [list \
            A [inverted "u_regs.counter_q\[$counter\]\[$bit\]"] \
            B [inverted "u_regs.pending_q\[$counter\]\[$bit\]"] C $carry_n]]
    }
    set saturate [gate saturate_$counter NOR2x1_ASAP7_75t_L [list A $carry_n B $high_n]]
    set saturate [gate saturate_buffer_$counter BUFx4_ASAP7_75t_L [list A $saturate]]

    for {set bit 0} {$bit < 32} {incr bit} {
        set counter_flop [flop "u_regs.counter_q\[$counter\]\[$bit\]"]
        set sum [pin_net $counter_flop D]
        set next [odb::dbNet_create $block "eco_counter_${counter}_${bit}_d"]
        set select [add_cell counter_${counter}_${bit} AO221x1_ASAP7_75t_L \
            [list A1 $sum A2 $load_n B1 $wdata($bit) B2 $load C $saturate]]
        [$select findITerm Y] connect $next
        move_load $counter_flop D $next
        lappend beside_flop $select $counter_flop
        incr counter_d_moved
    }
}

# ID REVISION
# Bits 9:8 of the ID read go from 01 to 10.
set id_read [word_select id_read $read_base 3]
set id_read_n [gate id_read_n INVx1_ASAP7_75t_L [list A $id_read]]
set rdata8 [flop {u_regs.reg_rdata[8]}]
set rdata9 [flop {u_regs.reg_rdata[9]}]
set next8 [gate rdata_8 AND2x2_ASAP7_75t_L [list A [pin_net $rdata8 D] B $id_read_n]]
move_load $rdata8 D $next8
set next9 [gate rdata_9 OR2x2_ASAP7_75t_L [list A [pin_net $rdata9 D] B $id_read]]
move_load $rdata9 D $next9
puts "eco: [llength $new_insts] cells added, $counter_d_moved counter D pins moved"

# SCAN CHAINS
# The new flops join the two chains that pass through u_regs, between two
# neighbouring u_regs flops of one clock, so that both chains stay within 2%
# of the others. Chain 12 holds clk_mc flops only, so a lockup latch stands
# at each change of clock, as the stitch step puts them. SDFH shifts its
# complement, which the chain list records only by order.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set chain_lockups [dict create]
set chain_lines {}
set chain_file [open $::env(START_CHAINS)]
while {[gets $chain_file line] >= 0} { lappend chain_lines $line }
close $chain_file

foreach line $chain_lines {
    if {[regexp {^chain ([0-9]+) \S+ \S+ [0-9]+ ([0-9]+)} $line -> number count]} {
        dict set chain_lockups $number $count
    }
}

proc lockup {chain clock_net source} {
    set name "scan_lockup_${chain}_[dict get $::chain_lockups $chain]"
    dict incr ::chain_lockups $chain
    set latch [add_cell_named $name $::lockup_master [list D $source CLK $clock_net]]
    set out [odb::dbNet_create $::block ${name}_q]
    [$latch findITerm Q] connect $out
    touch $out
    return [list $name $out]
}

proc chain_members {chain} {
    set members {}
    set inside 0
    foreach line $::chain_lines {
        if {[regexp {^chain ([0-9]+) } $line -> number]} {
            set inside [expr {$number == $chain}]
            continue
        }
        if {$inside && [regexp {^(flop|lockup) (\S+) (\S+)} $line -> kind name clock]} {
            lappend members [list $kind $name $clock]
        }
    }
    return $members
}

set plain_names [dict create]
foreach inst $old_insts {
    dict set plain_names [string map {\\ {}} [$inst getName]] $inst
}

set chain_plan [list 15 {7 8 9 10 11 12 13 14 15 16 17 18 19} 12 {20 21 22 23 24 25 26 27 28 29 30 31}]
set insertions [dict create]
foreach {chain bits} $chain_plan {
    set members [chain_members $chain]
    lassign $flop_target([lindex $bits 0]) tx ty
    set best -1
    set best_distance 1e18
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
        lassign [lindex $members $index] kind_a name_a clock_a
        lassign [lindex $members [expr {$index + 1}]] kind_b name_b clock_b
        if {$kind_a ne "flop" || $kind_b ne "flop" || $clock_a ne $clock_b} { continue }
        if {![string match u_regs.* $name_a] || ![string match u_regs.* $name_b]} { continue }
        lassign [[dict get $plain_names $name_a] getLocation] ax ay
        set distance [expr {abs($ax - $tx) + abs($ay - $ty)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    if {$best < 0} { error "eco: no place in chain $chain for the new flops" }
    set before [dict get $plain_names [lindex $members $best 1]]
    set after [dict get $plain_names [lindex $members [expr {$best + 1}] 1]]
    # Buffers, inverters and hold cells can stand between two flops of a
    # chain: the new flops go after them.
    set scan_in [$after findITerm SI]
    set source [$scan_in getNet]
    set trace $source
    while {$trace ne [pin_net $before QN]} {
        set driver ""
        foreach iterm [$trace getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(HB|BUF|INV)} [[$driver getMaster] getName]]} {
            error "eco: chain $chain does not run from [$before getName] to [$after getName]"
        }
        set trace [pin_net $driver A]
    }
    set domain [lindex $members $best 2]
    set lines {}
    if {$domain ne "clk_cfg"} {
        lassign [lockup $chain [pin_net $before CLK] $source] name source
        lappend lines "lockup $name $domain"
    }
    foreach bit $bits {
        move_load $wdata_flop($bit) SI $source
        set source $wdata_qn($bit)
        lappend lines "flop [string map {\\ {}} [$wdata_flop($bit) getName]] clk_cfg"
    }
    if {$domain ne "clk_cfg"} {
        lassign [lockup $chain [pin_net $wdata_flop([lindex $bits end]) CLK] $source] name source
        lappend lines "lockup $name clk_cfg"
    }
    move_load $after SI $source
    dict set insertions [lindex $members $best 1] [list $chain $lines]
    puts "eco: chain $chain takes wdata_q bits [lindex $bits 0] to [lindex $bits end] after [lindex $members $best 1]"
}

# The chain list of the ECO, for the scan shift simulation.
set chain_out [open $results/scan_chains.txt w]
set total 0
foreach line $chain_lines {
    if {[regexp {^chains ([0-9]+) flops ([0-9]+)} $line -> chains flops]} {
        puts $chain_out "chains $chains flops [expr {$flops + 25}]"
        continue
    }
    if {[regexp {^chain ([0-9]+) (\S+) (\S+) ([0-9]+) ([0-9]+)} $line -> chain scan_in scan_out length lockups]} {
        foreach {plan_chain bits} $chain_plan {
            if {$plan_chain == $chain} { incr length [llength $bits] }
        }
        puts $chain_out "chain $chain $scan_in $scan_out $length [dict get $chain_lockups $chain]"
        continue
    }
    puts $chain_out $line
    if {[regexp {^flop (\S+) (\S+)} $line -> name clock] && [dict exists $insertions $name]} {
        lassign [dict get $insertions $name] chain lines
        foreach inserted $lines {
            puts $chain_out $inserted
        }
    }
}
close $chain_out

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the mean of the cells it connects to, then the
# legalizer moves it into free sites while every 1.0 cell is locked.
proc neighbours_center {inst placed} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![dict exists $placed $other_inst]} { continue }
            if {[[$other_inst getMaster] getType] eq "BLOCK"} { continue }
            lassign [dict get $placed $other_inst] x y
            lappend xs $x
            lappend ys $y
        }
        foreach port [$net getBTerms] {
            set box [$port getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $xs] == 0} { return {} }
    set sx 0
    set sy 0
    foreach x $xs y $ys {
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    return [list [expr {round($sx / [llength $xs])}] [expr {round($sy / [llength $ys])}]]
}

proc place_new_cells {cells} {
    set placed [dict create]
    foreach inst $::old_insts {
        dict set placed $inst [$inst getLocation]
    }
    foreach inst $cells {
        if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
            dict set placed $inst [$inst getLocation]
        }
    }
    set waiting {}
    foreach inst $cells {
        if {![dict exists $placed $inst]} { lappend waiting $inst }
    }
    while {[llength $waiting] > 0} {
        set next {}
        foreach inst $waiting {
            set center [neighbours_center $inst $placed]
            if {$center eq {}} {
                lappend next $inst
                continue
            }
            $inst setLocation {*}$center
            $inst setPlacementStatus PLACED
            dict set placed $inst $center
        }
        if {[llength $next] == [llength $waiting]} {
            error "eco: [llength $next] new cells have no placed neighbour"
        }
        set waiting $next
    }
}

proc legalize_new_cells {} {
    foreach inst $::old_insts {
        $inst setPlacementStatus FIRM
    }
    detailed_placement
    foreach inst $::old_insts {
        $inst setPlacementStatus [lindex [dict get $::old_place [$inst getName]] 2]
    }
    set moved 0
    foreach inst $::old_insts {
        lassign [dict get $::old_place [$inst getName]] x y status master
        if {[list {*}[$inst getLocation]] ne [list $x $y] || [[$inst getMaster] getName] ne $master} {
            puts "eco: [$inst getName] moved or resized: $x $y $master to [$inst getLocation] [[$inst getMaster] getName]"
            incr moved
        }
    }
    if {$moved > 0} {
        error "eco: $moved cells of release 1.0 moved or resized"
    }
    check_placement -verbose
}

place_new_cells $new_insts
# The new flops start below their ports, beside the 1.0 write data flops,
# and each select starts on its counter flop: the 1.0 sum and the flop's D
# pin are its slowest wires, 130 ps on the clk_mc to clk_cfg path where the
# mean of all its inputs placed it 10 um away.
for {set bit 7} {$bit < 32} {incr bit} {
    $wdata_flop($bit) setLocation {*}$flop_target($bit)
}
foreach {select counter_flop} $beside_flop {
    $select setLocation {*}[$counter_flop getLocation]
}
legalize_new_cells

# SPARE CELLS
source $flow_dir/spares.tcl

# REPAIR OF THE NEW CELLS
# Every cell and net of release 1.0 is kept from the repair, so that only new
# cells and nets change: sizes, buffers for the fanout of the load and
# saturate selects, and hold delay on the new paths. Setup is not repaired
# here, because the sizing pass of repair_timing also took 1.0 cells.
# Hold repair places its buffers by shifting neighbours, so 1.0's cells
# stay FIRM through it.
foreach inst $old_insts {
    $inst setDoNotTouch 1
    $inst setPlacementStatus FIRM
}
foreach net $old_nets { $net setDoNotTouch 1 }
estimate_parasitics -placement
repair_design
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5
set_dont_use $hold_cells
repair_design
set all_new {}
foreach inst [$block getInsts] {
    if {![dict exists $old_place [$inst getName]]} {
        lappend all_new $inst
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            error "eco: [$inst getName] was left unplaced"
        }
    }
}
legalize_new_cells
foreach inst $old_insts { $inst setDoNotTouch 0 }
foreach net $old_nets { $net setDoNotTouch 0 }
puts "eco: [llength $all_new] cells added in all"

# WIRES TO ROUTE AGAIN
# Nets whose pins changed, the clock leaves on which the router had closed
# loops (taken above), and every net with a wire or via on M1, V1 or M2 over a new cell or
# its pins.
foreach inst $all_new {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { touch $net }
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { touch $net }
    }
}
set boxes [open $results/eco_cells.txt w]
foreach inst $all_new {
    set box [$inst getBBox]
    puts $boxes "[$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $boxes
exec python3 $flow_dir/../scripts/eco_overlaps.py --def $::env(START_DEF) --cells $results/eco_cells.txt \
    --layers M1 V1 M2 --out $results/eco_overlaps.txt
set overlapped 0
set overlap_file [open $results/eco_overlaps.txt]
while {[gets $overlap_file name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: overlap list names $name, which is not a net" }
    if {![dict exists $touched $name]} { incr overlapped }
    touch $net
}
close $overlap_file
set rerouted 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: [dict size $touched] nets to route, $overlapped of them only for overlap"

# ROUTING
global_route -end_incremental
detailed_route -output_drc $reports/eco_counters_drc.rpt -verbose 1
foreach obstruction $clock_loop_obstructions {
    odb::dbObstruction_destroy $obstruction
}
set wiring_faults [check_wiring -verbose]
if {$wiring_faults > 0} {
    error "eco: $wiring_faults wiring faults after the route"
}

# FILL AND FINAL DATABASE
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
write_db $results/final.odb
write_def $results/final.def

# CHECKS AND TIMING
drt::check_drc -output_file $reports/final_drc.rpt
check_antennas -report_file $reports/final_antennas.txt
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
set summary [open $reports/final.txt w]
foreach scene $scenes {
    puts $summary [format "%s_setup_wns_ps %.1f" $scene [sta::worst_slack -max -scene $scene]]
    puts $summary [format "%s_setup_tns_ps %.1f" $scene [sta::total_negative_slack -max -scene $scene]]
    puts $summary [format "%s_hold_wns_ps %.1f" $scene [sta::worst_slack -min -scene $scene]]
    puts $summary [format "%s_hold_tns_ps %.1f" $scene [sta::total_negative_slack -min -scene $scene]]
}
puts $summary "cells_added [llength $all_new]"
set spare_count 0
foreach inst $all_new {
    if {[string match spare_* [$inst getName]]} { incr spare_count }
}
puts $summary "spare_cells $spare_count"
puts $summary "nets_rerouted $rerouted"
close $summary
report_design_area >> $reports/final.txt
