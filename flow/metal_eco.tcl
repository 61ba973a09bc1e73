set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

source $flow_dir/libraries.tcl
read_db $::env(START_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# RELEASE 1.1 AS IT STANDS
# Every cell, fill included, keeps its place, orientation and master. The
# script compares them again before it writes anything.
set old_place [dict create]
foreach inst [$block getInsts] {
    dict set old_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
puts "metal: release 1.1 has [dict size $old_place] cells with fill"

# REGISTERS BY NAME
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(u_regs\.[^$]+)\$_} [$inst getName] -> register]} {
        dict set registers [string map {\\ {}} $register] $inst
    }
}

proc flop {register} {
    if {![dict exists $::registers $register]} { error "metal: no flop for $register" }
    return [dict get $::registers $register]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "metal: [$inst getName]/$pin is not connected" }
    return $net
}

proc inverted {register} {
    return [pin_net [flop $register] QN]
}

proc named_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "metal: no net $name" }
    return $net
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SPARE CELLS
# A spare is free while every input is on its cluster's tie net and its
# outputs are open.
set tie_nets [dict create]
set clusters [dict create]
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[0-9]+_[0-9]+)_(.*)$} [$inst getName] -> cluster kind]} { continue }
    if {$kind eq "tie"} {
        dict set tie_nets $cluster [pin_net $inst L]
        continue
    }
    dict lappend clusters $cluster $inst
}
dict for {cluster cells} $clusters {
    set tie_net [dict get $tie_nets $cluster]
    foreach inst $cells {
        set open 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} { set open 0 }
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set open 0 }
        }
        if {!$open} { error "metal: spare [$inst getName] is not free" }
        regexp {^spare_[0-9]+_[0-9]+_([a-z0-9]+?)(_[0-9])?$} [$inst getName] -> kind
        dict set free $inst [list $cluster $kind {*}[location $inst]]
    }
}
puts "metal: [dict size $clusters] spare clusters, [dict size $free] free spare cells"

# Nets that the patch connects to are chosen among equals so that their
# wires stay on M5 and below, which holds the masks of M6 and up.
proc top_layer {net} {
    set top 0
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} { continue }
        set level [[$shape getTechLayer] getRoutingLevel]
        if {$level > $top} { set top $level }
    }
    return $top
}
# The synchronous reset of clk_cfg comes from an inverter of the reset
# bypass output, as 1.0's own registers take it.
set reset_n [pin_net [$block findInst u_clocking.u_cfg_reset_bypass.u_ao] Y]
set reset {}
foreach iterm [$reset_n getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^INV} [[$inst getMaster] getName]] || [$iterm getMTerm] ne [[$inst getMaster] findMTerm A]} { continue }
    set net [pin_net $inst Y]
    if {[top_layer $net] > 5} { continue }
    if {$reset eq {} || [llength [$net getITerms]] < [llength [$reset getITerms]] ||
        ([llength [$net getITerms]] == [llength [$reset getITerms]] && [$net getName] < [$reset getName])} {
        set reset $net
    }
}
if {$reset eq {}} { error "metal: no inverted clk_cfg reset on M5 and below" }
puts "metal: reset from [$reset getName]"

# THE PATCH
# Each gate is a function, its input nets and the name of its output. An
# input that another gate drives is named by that gate.
set gates {}
proc gate {name function inputs} {
    lappend ::gates [list $name $function $inputs]
}

# Counter terms: counter_q[2:0] all ones from their QN, and 1.1's high_n,
# low when counter_q[31:3] are all ones with no load, clear or reset.
for {set counter 0} {$counter < 11} {incr counter} {
    gate low_$counter NOR2 [list [inverted "u_regs.counter_q\[$counter\]\[0\]"] [inverted "u_regs.counter_q\[$counter\]\[1\]"]]
    gate high_$counter NOR2 [list [inverted "u_regs.counter_q\[$counter\]\[2\]"] [named_net eco_high_n_${counter}_y]]
}

# Any counter full: two counters an AO22, a third in the AOI21 behind it.
foreach {group first} {0 0 1 3 2 6} {
    set second [expr {$first + 1}]
    set third [expr {$first + 2}]
    gate pair_$group AO22 [list @low_$first @high_$first @low_$second @high_$second]
    gate none_$group AOI21 [list @low_$third @high_$third @pair_$group]
}
gate pair_3 AO22 {@low_9 @high_9 @low_10 @high_10}
gate none_3 INV {@pair_3}
gate none_01 NAND2 {@none_0 @none_1}
gate none_23 NAND2 {@none_2 @none_3}
gate idle NOR2 {@none_01 @none_23}

# Write of 1 to STATUS bit 1: address 0x08, so bits 5:2 are 0010.
set write_base [named_net eco_write_base_y]
set read_base [named_net eco_read_base_y]
foreach bit {2 3 4 5} {
    set address($bit) [named_net eco_address_${bit}_y]
}
gate write_3 NAND2 [list $write_base $address(3)]
gate address_high NOR2 [list $address(5) $address(4)]
gate write_data NOR2 [list $address(2) [inverted {u_regs.wdata_q[1]}]]
gate write_rest NAND2 {@address_high @write_data}

# Sticky bit: D = ~reset & (full | Q & ~clear), as the 1.0 registers with a
# synchronous reset.
gate saturated INV {@saturated_qn}
gate keep_n OAI21 {@write_3 @write_rest @saturated}
gate next AOI21 [list @idle @keep_n $reset]
gate saturated_qn FLOP {@next}

# Read data bit 1: OR of 1.0's next value and STATUS bit 1 on a read of 0x08.
set rdata1 [flop {u_regs.reg_rdata[1]}]
set rdata1_next [pin_net $rdata1 D]
gate read_3 NAND2 [list $read_base $address(3)]
gate read_low NOR2 [list $address(2) @saturated_qn]
gate read_rest NAND2 {@address_high @read_low}
gate rdata_1_n INV [list $rdata1_next]
gate rdata_1 OAI21 {@read_3 @read_rest @rdata_1_n}

set counts [dict create]
foreach entry $gates {
    dict incr counts [lindex $entry 1]
}
puts "metal: patch of [llength $gates] gates: $counts"

# SPARE KINDS FOR EACH FUNCTION
# Pin maps; "zero" stays on the cluster's tie net, "one" comes from a spare
# inverter of the same cluster whose input stays on it. The first map is the
# plain cell; the others are the NOR-type and AND-OR cells with one input
# tied, taken at a cost.
set maps [dict create \
    NOR2  {nor2 {A 0 B 1} oai21 {A1 0 A2 1 B one} aoi21 {A1 0 A2 one B 1}} \
    NAND2 {nand2 {A 0 B 1} oai21 {A1 0 A2 zero B 1} aoi21 {A1 0 A2 1 B zero}} \
    INV   {inv {A 0} nand2 {A 0 B one} nor2 {A 0 B zero}} \
    AO22  {ao22 {A1 0 A2 1 B1 2 B2 3}} \
    AOI21 {aoi21 {A1 0 A2 1 B 2}} \
    OAI21 {oai21 {A1 0 A2 1 B 2}} \
    FLOP  {flop {D 0}}]
set output_pin [dict create nor2 Y oai21 Y aoi21 Y nand2 Y inv Y ao22 Y flop QN]
set tied_cost [expr {2.0 * $dbu}]

# FIXED ENDS OF THE PATCH
# A gate's place is the mean of the drivers of its fixed inputs, the fixed
# loads of its output and the places of the gates it meets.
proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [location [$iterm getInst]] }
    }
    error "metal: net [$net getName] has no driver"
}

set scan_chain_lines {}
set chain_file [open $::env(START_CHAINS)]
while {[gets $chain_file line] >= 0} { lappend scan_chain_lines $line }
close $chain_file

set fixed_loads [dict create rdata_1 [list [location $rdata1]]]
set users [dict create]
foreach entry $gates {
    lassign $entry name function inputs
    foreach input $inputs {
        if {[string index $input 0] eq "@"} { dict lappend users [string range $input 1 end] $name }
    }
}

set sx 0
set sy 0
set fixed_count 0
foreach entry $gates {
    foreach input [lindex $entry 2] {
        if {[string index $input 0] eq "@"} { continue }
        lassign [driver_location $input] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr fixed_count
    }
}
set patch_center [list [expr {$sx / $fixed_count}] [expr {$sy / $fixed_count}]]

proc targets {placed} {
    set result [dict create]
    foreach entry $::gates {
        lassign $entry name function inputs
        set points {}
        foreach input $inputs {
            if {[string index $input 0] eq "@"} {
                set other [string range $input 1 end]
                if {[dict exists $placed $other]} { lappend points [dict get $placed $other] }
            } else {
                lappend points [driver_location $input]
            }
        }
        if {[dict exists $::users $name]} {
            foreach other [dict get $::users $name] {
                if {[dict exists $placed $other]} { lappend points [dict get $placed $other] }
            }
        }
        if {[dict exists $::fixed_loads $name]} {
            lappend points {*}[dict get $::fixed_loads $name]
        }
        if {[llength $points] == 0} { set points [list $::patch_center] }
        set sx 0
        set sy 0
        foreach point $points {
            set sx [expr {$sx + [lindex $point 0]}]
            set sy [expr {$sy + [lindex $point 1]}]
        }
        dict set result $name [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
    }
    return $result
}

# ASSIGNMENT
# Scarce kinds go first, each gate to the cheapest free spare that can
# serve it. A second round starts from the places of the first.
set order {FLOP AO22 AOI21 OAI21 NAND2 INV NOR2}
set one_cells [dict create]
dict for {inst spare} $free {
    if {[string match *_inv_1 [$inst getName]]} { dict set one_cells [lindex $spare 0] $inst }
}
proc assign {targets} {
    set pool $::free
    set ones [dict create]
    set chosen [dict create]
    foreach function $::order {
        foreach entry $::gates {
            lassign $entry name gate_function inputs
            if {$gate_function ne $function} { continue }
            lassign [dict get $targets $name] tx ty
            set best {}
            set best_cost 1e18
            set index 0
            foreach {kind pins} [dict get $::maps $function] {
                dict for {inst spare} $pool {
                    lassign $spare cluster spare_kind x y
                    if {$spare_kind ne $kind} { continue }
                    set cost [expr {abs($x - $tx) + abs($y - $ty) + ($index > 0 ? $::tied_cost : 0)}]
                    set needs_one [expr {[lsearch -exact $pins one] >= 0}]
                    if {$function eq "INV" && [string match *_inv_1 [$inst getName]]} { continue }
                    set one_cell {}
                    if {$needs_one && ![dict exists $ones $cluster]} {
                        set one_cell [dict get $::one_cells $cluster]
                        if {![dict exists $pool $one_cell]} { continue }
                    }
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $inst $kind $pins $cluster $one_cell]
                    }
                }
                incr index
            }
            if {$best eq {}} { error "metal: no free spare can serve $name ($function)" }
            lassign $best inst kind pins cluster one_cell
            dict unset pool $inst
            if {$one_cell ne {}} {
                dict unset pool $one_cell
                dict set ones $cluster $one_cell
            }
            dict set chosen $name [list $inst $kind $pins $cluster]
        }
    }
    return [list $chosen $ones]
}

set placed [dict create]
for {set round 0} {$round < 3} {incr round} {
    lassign [assign [targets $placed]] chosen ones
    set placed [dict create]
    dict for {name choice} $chosen {
        dict set placed $name [lrange [dict get $free [lindex $choice 0]] 2 3]
    }
}

# IMPROVEMENT
# Moves to free spares and swaps of two gates, while the half-perimeter
# wire length of the patch's nets falls. The nets are each gate's output
# with its loads, and each fixed input net with the gates that it feeds.
set nets {}
set fixed_users [dict create]
foreach entry $gates {
    lassign $entry name function inputs
    set members [list $name]
    if {[dict exists $users $name]} { lappend members {*}[dict get $users $name] }
    set points {}
    if {[dict exists $fixed_loads $name]} { set points [dict get $fixed_loads $name] }
    lappend nets [list $members $points]
    foreach input $inputs {
        if {[string index $input 0] ne "@"} { dict lappend fixed_users $input $name }
    }
}
dict for {net names} $fixed_users {
    lappend nets [list [lsort -unique $names] [list [driver_location $net]]]
}
set gate_nets [dict create]
set index 0
foreach entry $nets {
    foreach name [lindex $entry 0] { dict lappend gate_nets $name $index }
    incr index
}

proc net_length {index} {
    lassign [lindex $::nets $index] members points
    foreach name $members { lappend points [dict get $::placed $name] }
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

proc gates_length {names} {
    set indices {}
    foreach name $names { lappend indices {*}[dict get $::gate_nets $name] }
    set total 0
    foreach index [lsort -unique -integer $indices] { set total [expr {$total + [net_length $index]}] }
    return $total
}

# A spare serves a function through the first map of its kind. The second
# inverter of each cluster is kept for the constant 1.
proc serves {function inst} {
    lassign [dict get $::free $inst] cluster kind
    if {$function eq "INV" && [string match *_inv_1 [$inst getName]]} { return {} }
    foreach {map_kind pins} [dict get $::maps $function] {
        if {$map_kind eq $kind} { return $pins }
    }
    return {}
}

proc use_cell {name inst} {
    set function [lindex [lsearch -inline -index 0 $::gates $name] 1]
    set pins [serves $function $inst]
    lassign [dict get $::free $inst] cluster kind x y
    dict set ::chosen $name [list $inst $kind $pins $cluster]
    dict set ::placed $name [list $x $y]
}

set ones $one_cells
set used [dict create]
dict for {name choice} $chosen { dict set used [lindex $choice 0] $name }
set candidates {}
dict for {inst spare} $free {
    lassign $spare cluster kind x y
    lassign $patch_center cx cy
    if {abs($x - $cx) + abs($y - $cy) < 150 * $dbu && ![string match *_inv_1 [$inst getName]]} { lappend candidates $inst }
}
set start_length 0
for {set index 0} {$index < [llength $nets]} {incr index} { set start_length [expr {$start_length + [net_length $index]}] }
for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    foreach entry $gates {
        lassign $entry name function
        set current [lindex [dict get $chosen $name] 0]
        set before [gates_length [list $name]]
        foreach inst $candidates {
            if {[dict exists $used $inst] || [serves $function $inst] eq {}} { continue }
            set pins [serves $function $inst]
            set cluster [lindex [dict get $free $inst] 0]
            if {[lsearch -exact $pins one] >= 0 && ![dict exists $ones $cluster]} { continue }
            set saved [dict get $chosen $name]
            use_cell $name $inst
            if {[gates_length [list $name]] < $before} {
                dict unset used $current
                dict set used $inst $name
                set current $inst
                set before [gates_length [list $name]]
                set improved 1
            } else {
                dict set chosen $name $saved
                dict set placed $name [lrange [dict get $free [lindex $saved 0]] 2 3]
            }
        }
    }
    foreach first $gates {
        foreach second $gates {
            set a [lindex $first 0]
            set b [lindex $second 0]
            if {$a >= $b} { continue }
            set cell_a [lindex [dict get $chosen $a] 0]
            set cell_b [lindex [dict get $chosen $b] 0]
            if {[serves [lindex $first 1] $cell_b] eq {} || [serves [lindex $second 1] $cell_a] eq {}} { continue }
            set pins_a [serves [lindex $first 1] $cell_b]
            set pins_b [serves [lindex $second 1] $cell_a]
            if {[lsearch -exact $pins_a one] >= 0 && ![dict exists $ones [lindex [dict get $free $cell_b] 0]]} { continue }
            if {[lsearch -exact $pins_b one] >= 0 && ![dict exists $ones [lindex [dict get $free $cell_a] 0]]} { continue }
            set before [gates_length [list $a $b]]
            use_cell $a $cell_b
            use_cell $b $cell_a
            if {[gates_length [list $a $b]] < $before} {
                dict set used $cell_b $a
                dict set used $cell_a $b
                set improved 1
            } else {
                use_cell $a $cell_a
                use_cell $b $cell_b
            }
        }
    }
    if {!$improved} { break }
}
set end_length 0
for {set index 0} {$index < [llength $nets]} {incr index} { set end_length [expr {$end_length + [net_length $index]}] }
puts [format "metal: patch wire length %.1f um after assignment, %.1f um after %d passes of moves and swaps" \
    [expr {double($start_length) / $dbu}] [expr {double($end_length) / $dbu}] $pass]

# Constant-1 inverters of clusters that no longer need one are released.
set needed_ones [dict create]
dict for {name choice} $chosen {
    lassign $choice inst kind pins cluster
    if {[lsearch -exact $pins one] >= 0} { dict set needed_ones $cluster 1 }
}
dict for {cluster inst} $ones {
    if {![dict exists $needed_ones $cluster]} { dict unset ones $cluster }
}

# BUDGET
# The patch by function and by spare kind, against the free spares within
# reach of u_regs: the clusters no further from the patch's centre than the
# farthest cluster used.
set used_clusters [dict create]
set used_kinds [dict create]
set sx 0
set sy 0
dict for {name choice} $chosen {
    lassign $choice inst kind pins cluster
    dict incr used_clusters $cluster
    dict incr used_kinds $kind
    lassign [dict get $placed $name] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
}
dict for {cluster inst} $ones {
    dict incr used_clusters $cluster
    dict incr used_kinds inv
}
set center_x [expr {$sx / [dict size $chosen]}]
set center_y [expr {$sy / [dict size $chosen]}]
proc cluster_distance {cluster cx cy} {
    set best 1e18
    dict for {inst spare} $::free {
        if {[lindex $spare 0] ne $cluster} { continue }
        set d [expr {abs([lindex $spare 2] - $cx) + abs([lindex $spare 3] - $cy)}]
        if {$d < $best} { set best $d }
    }
    return $best
}
set reach 0
dict for {cluster count} $used_clusters {
    set d [cluster_distance $cluster $center_x $center_y]
    if {$d > $reach} { set reach $d }
}
set in_reach [dict create]
set reach_clusters 0
dict for {cluster entry} $clusters {
    if {[cluster_distance $cluster $center_x $center_y] > $reach} { continue }
    incr reach_clusters
    foreach inst $entry {
        dict incr in_reach [lindex [dict get $free $inst] 1]
    }
}
set budget [open $reports/metal_budget.txt w]
puts $budget "patch_gates [llength $gates]"
dict for {function count} $counts { puts $budget "function $function $count" }
puts $budget [format "centre_um %.1f %.1f" [expr {double($center_x) / $dbu}] [expr {double($center_y) / $dbu}]]
puts $budget [format "reach_um %.1f" [expr {double($reach) / $dbu}]]
puts $budget "clusters_in_reach $reach_clusters"
puts $budget "clusters_used [dict size $used_clusters]"
foreach kind {nor2 oai21 aoi21 nand2 inv ao22 buf flop} {
    set used [expr {[dict exists $used_kinds $kind] ? [dict get $used_kinds $kind] : 0}]
    set available [expr {[dict exists $in_reach $kind] ? [dict get $in_reach $kind] : 0}]
    puts $budget "kind $kind used $used in_reach $available"
    if {$used > $available} { error "metal: $used $kind cells needed, $available within reach" }
}
dict for {name choice} $chosen {
    lassign $choice inst kind pins cluster
    lassign [dict get $placed $name] x y
    lassign [dict get [targets $placed] $name] tx ty
    puts $budget [format "gate %s %s %s %.1f" $name [$inst getName] [lindex [lsearch -inline -index 0 $gates $name] 1] \
        [expr {double(abs($x - $tx) + abs($y - $ty)) / $dbu}]]
}
dict for {cluster inst} $ones {
    puts $budget "constant_one $cluster [$inst getName]"
}
close $budget
puts "metal: [dict size $chosen] gates on spares of [dict size $used_clusters] clusters within [format %.1f [expr {double($reach) / $dbu}]] um"

# NETLIST EDITS
# Every net that gains or loses a pin is collected: its wires are routed
# again. A used spare keeps its name; its inputs leave the tie net except
# those that the function ties low.
set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
}

proc move_pin {inst pin net} {
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} { error "metal: net $name exists" }
    set net [odb::dbNet_create $::block $name]
    touch $net
    return $net
}

set one_net [dict create]
dict for {cluster inst} $ones {
    set net [new_net ${cluster}_one]
    move_pin $inst Y $net
    dict set one_net $cluster $net
}
set gate_net [dict create]
dict for {name choice} $chosen {
    lassign $choice inst kind pins cluster
    dict set gate_net $name [new_net metal_$name]
}
dict for {name choice} $chosen {
    lassign $choice inst kind pins cluster
    set inputs [lindex [lsearch -inline -index 0 $gates $name] 2]
    foreach {pin source} $pins {
        if {$source eq "zero"} { continue }
        if {$source eq "one"} {
            move_pin $inst $pin [dict get $one_net $cluster]
            continue
        }
        set input [lindex $inputs $source]
        if {[string index $input 0] eq "@"} {
            set input [dict get $gate_net [string range $input 1 end]]
        }
        move_pin $inst $pin $input
    }
    move_pin $inst [dict get $output_pin $kind] [dict get $gate_net $name]
}
move_pin $rdata1 D [dict get $gate_net rdata_1]

# ID revision byte 0x03: bit 8 of the ID read takes 1.0's next value again,
# in front of 1.1's AND with the ID select.
set rdata8 [flop {u_regs.reg_rdata[8]}]
set and8 [$block findInst eco_rdata_8]
if {$and8 eq "NULL" || [pin_net $rdata8 D] ne [pin_net $and8 Y]} { error "metal: 1.1's bit 8 gate is not in front of reg_rdata\[8\]" }
move_pin $rdata8 D [pin_net $and8 A]

# CLOCK OF THE STICKY FLOP
# The leaf must have no clock gate between it and the clk_cfg root, the
# GCLK of the divider's gate, or it would miss the synchronous reset while
# the port is idle. Leaves whose wires reach above M5 are passed over, so
# that M6 and up keep their masks.
set flop_inst [lindex [dict get $chosen saturated_qn] 0]
lassign [location $flop_inst] flop_x flop_y
set cfg_root [pin_net [$block findInst u_clocking.u_cfg_gate.u_icg] GCLK]
proc ungated {leaf} {
    set net $leaf
    set path {}
    while {$net ne $::cfg_root} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return {} }
        set master [[$driver getMaster] getName]
        lappend path "[$driver getName] ($master)"
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return {} }
        set net [pin_net $driver A]
    }
    return $path
}
set leaves [dict create]
foreach {register inst} $registers {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL"} { dict set leaves [$clock getName] $clock }
}
set best_leaf {}
set best_distance 1e18
set leaf_lines {}
dict for {name leaf} $leaves {
    set path [ungated $leaf]
    set top [top_layer $leaf]
    set distance 1e18
    foreach iterm [$leaf getITerms] {
        if {![$iterm isInputSignal]} { continue }
        lassign [location [$iterm getInst]] x y
        set d [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
        if {$d < $distance} { set distance $d }
    }
    lappend leaf_lines [format "leaf %s ungated %d top_layer M%d distance_um %.1f path %s" $name \
        [expr {[llength $path] > 0}] $top [expr {double($distance) / $dbu}] [join $path " < "]]
    if {[llength $path] == 0 || $top > 5} { continue }
    if {$distance < $best_distance} {
        set best_distance $distance
        set best_leaf $leaf
    }
}
if {$best_leaf eq {}} { error "metal: no ungated clk_cfg leaf" }
move_pin $flop_inst CLK $best_leaf
puts "metal: [$flop_inst getName] joins [$best_leaf getName]: [ungated $best_leaf]"

# SCAN CHAIN
# The flop goes between two neighbouring u_regs flops of one chain that
# share its leaf, nearest first, so that the shift path sees no skew. The
# shorter chain wins a tie.
proc chain_members {} {
    set members {}
    set chain -1
    foreach line $::scan_chain_lines {
        if {[regexp {^chain ([0-9]+) \S+ \S+ ([0-9]+)} $line -> chain length]} { continue }
        if {[regexp {^(flop|lockup) (\S+) (\S+)} $line -> kind name clock]} {
            lappend members [list $chain $kind $name $clock]
        }
    }
    return $members
}
set plain_names [dict create]
foreach inst [$block getInsts] {
    dict set plain_names [string map {\\ {}} [$inst getName]] $inst
}
set members [chain_members]
set best -1
set best_distance 1e18
for {set index 0} {$index < [llength $members] - 1} {incr index} {
    lassign [lindex $members $index] chain_a kind_a name_a clock_a
    lassign [lindex $members [expr {$index + 1}]] chain_b kind_b name_b clock_b
    if {$chain_a != $chain_b || $kind_a ne "flop" || $kind_b ne "flop"} { continue }
    if {$clock_a ne "clk_cfg" || $clock_b ne "clk_cfg"} { continue }
    if {![string match u_regs.* $name_a] || ![string match u_regs.* $name_b]} { continue }
    set inst_a [dict get $plain_names $name_a]
    set inst_b [dict get $plain_names $name_b]
    if {[pin_net $inst_a CLK] ne $best_leaf || [pin_net $inst_b CLK] ne $best_leaf} { continue }
    lassign [location $inst_b] bx by
    set distance [expr {abs($bx - $flop_x) + abs($by - $flop_y)}]
    if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
    }
}
if {$best < 0} { error "metal: no chain segment of clk_cfg flops on [$best_leaf getName]" }
lassign [lindex $members $best] chain kind_a name_a
set name_b [lindex $members [expr {$best + 1}] 2]
set after [dict get $plain_names $name_b]
set scan_source [pin_net $after SI]
move_pin $flop_inst SI $scan_source
set scan_enable {}
set scan_enable_distance 1e18
foreach {register inst} $registers {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [top_layer $net] > 5} { continue }
    lassign [location $inst] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$distance < $scan_enable_distance} {
        set scan_enable $net
        set scan_enable_distance $distance
    }
}
if {$scan_enable eq {}} { error "metal: no scan enable net of u_regs on M5 and below" }
move_pin $flop_inst SE $scan_enable
move_pin $after SI [dict get $gate_net saturated_qn]
puts "metal: chain $chain takes [$flop_inst getName] between $name_a and $name_b"

set chain_out [open $results/scan_chains.txt w]
set current -1
foreach line $scan_chain_lines {
    if {[regexp {^chains ([0-9]+) flops ([0-9]+)} $line -> count flops]} {
        puts $chain_out "chains $count flops [expr {$flops + 1}]"
        continue
    }
    if {[regexp {^chain ([0-9]+) (\S+) (\S+) ([0-9]+) ([0-9]+)} $line -> number scan_in scan_out length lockups]} {
        if {$number == $chain} { incr length }
        puts $chain_out "chain $number $scan_in $scan_out $length $lockups"
        set current $number
        continue
    }
    puts $chain_out $line
    if {$current == $chain && [regexp {^flop (\S+) } $line -> name] && $name eq $name_a} {
        puts $chain_out "flop [$flop_inst getName] clk_cfg"
    }
}
close $chain_out

# CHECKS BEFORE ROUTING
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_place $name]} { error "metal: $name was added" }
    if {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [dict get $old_place $name]} {
        error "metal: $name moved or changed"
    }
}
if {[llength [$block getInsts]] != [dict size $old_place]} { error "metal: cells were removed" }

# NETS TO ROUTE
set net_file [open $results/metal_nets.txt w]
set layer_lines {}
dict for {name net} $touched {
    puts $net_file $name
    if {[top_layer $net] > 5} { error "metal: net $name has wires above M5" }
    lappend layer_lines [format "net %s pins %d old_top_layer M%d" $name [llength [$net getITerms]] [top_layer $net]]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
close $net_file
set report [open $reports/metal_nets.txt w]
puts $report "sticky_flop [$flop_inst getName] leaf [$best_leaf getName] chain $chain after $name_a before $name_b"
foreach line $leaf_lines { puts $report $line }
foreach line $layer_lines { puts $report $line }
close $report
puts "metal: [dict size $touched] nets to route"
write_def $results/metal_edited.def
