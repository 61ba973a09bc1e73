namespace eval ::scan {
  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable chain_count 16
  variable balance_limit 0.02
  variable lockup_master DLLx1_ASAP7_75t_L
  variable port_buffer_master BUFx2_ASAP7_75t_L
  variable clock_roots {u_root_mux clk_mc u_dfi_gate clk_dfi u_cfg_gate clk_cfg}
  variable sync_pattern {u_sync[A-Za-z0-9_]*}
  variable domain_of_net [dict create]

  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        return $iterm
      }
    }
    return ""
  }

  proc is_buffer {master_name} {
    return [regexp {^(BUF|HB|INV|CKINV)} $master_name]
  }

  # Follow a clock net back through buffers, inverters and clock gates to
  # one of the clock muxes or to a port. A flop on an inverted clock would
  # shift on the other edge, so it stops the stitch.
  proc clock_domain {net} {
    variable domain_of_net
    variable clock_roots
    set start [$net getName]
    if {[dict exists $domain_of_net $start]} {
      return [dict get $domain_of_net $start]
    }
    set domain ""
    set inversions 0
    for {set depth 0} {$depth < 64 && $domain eq ""} {incr depth} {
      set iterm [driver $net]
      if {$iterm eq ""} {
        set ports [$net getBTerms]
        if {[llength $ports] == 1} {
          set domain [[lindex $ports 0] getName]
          break
        }
        error "scan_stitch: clock net [$net getName] has no driver"
      }
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      set master_name [[$inst getMaster] getName]
      foreach {mux clock} $clock_roots {
        if {[regexp "(^|\[./\])${mux}\[./\]" $inst_name]} {
          set domain $clock
          break
        }
      }
      if {$domain ne ""} {
        break
      }
      if {[string match ICG* $master_name]} {
        set net [[$inst findITerm CLK] getNet]
      } elseif {[is_buffer $master_name]} {
        if {[regexp {^(INV|CKINV)} $master_name]} {
          incr inversions
        }
        set net [[$inst findITerm A] getNet]
      } else {
        error "scan_stitch: clock of net $start comes from $inst_name ($master_name)"
      }
      if {$net eq "NULL"} {
        error "scan_stitch: clock of net $start is cut at $inst_name"
      }
    }
    if {$domain eq ""} {
      error "scan_stitch: clock of net $start has no root"
    }
    if {$inversions % 2} {
      error "scan_stitch: clock net $start is an inverted $domain"
    }
    dict set domain_of_net $start $domain
    return $domain
  }

  proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }

  proc port_net {name} {
    variable block
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
      error "scan_stitch: port $name is missing"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      $port connect $net
    }
    return $net
  }

  proc port_center {name} {
    variable block
    set box [[$block findBTerm $name] getBBox]
    if {[$box xMax] <= [$box xMin]} {
      return ""
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Remove a dead driver and the cone behind it that fed nothing else.
  proc remove_dead {inst} {
    variable block
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm getIoType] eq "OUTPUT"} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          return
        }
      } else {
        lappend inputs $net
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getIoType] eq "OUTPUT"} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
      set source [driver $net]
      if {$source ne "" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        remove_dead [$source getInst]
      }
    }
  }

  # Position along a Hilbert curve over a 0.1 um grid, which keeps
  # neighbours on the curve close on the die, macros or not.
  proc hilbert_key {x y} {
    set x [expr {$x / 100}]
    set y [expr {$y / 100}]
    set key 0
    for {set side 4096} {$side > 0} {set side [expr {$side / 2}]} {
      set right [expr {($x & $side) ? 1 : 0}]
      set up [expr {($y & $side) ? 1 : 0}]
      set key [expr {$key + $side * $side * ((3 * $right) ^ $up)}]
      if {!$up} {
        if {$right} {
          set x [expr {$side - 1 - $x}]
          set y [expr {$side - 1 - $y}]
        }
        lassign [list $y $x] x y
      }
    }
    return $key
  }

  proc curve_order {units} {
    set keyed {}
    foreach unit $units {
      lappend keyed [list [hilbert_key {*}[lindex $unit 1]] $unit]
    }
    return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  }

  # Nearest-neighbour thread through the units, from the one nearest to
  # the given point.
  proc thread {units from} {
    set left $units
    set ordered {}
    set here $from
    while {[llength $left] > 0} {
      set best 0
      set best_distance inf
      set index 0
      foreach unit $left {
        set step [distance $here [lindex $unit 1]]
        if {$step < $best_distance} {
          set best $index
          set best_distance $step
        }
        incr index
      }
      set unit [lindex $left $best]
      lappend ordered $unit
      set left [lreplace $left $best $best]
      set here [lindex $unit 1]
    }
    return $ordered
  }

  proc plain_name {inst} {
    return [regsub -all {\\(.)} [$inst getName] {\1}]
  }

  proc unit_start {unit} {
    return [lindex $unit 1]
  }
}

set block $::scan::block

# SCAN FLOPS AND DOMAINS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
  if {[string match scan_lockup_* [$inst getName]] || [string match scan_out_buffer_* [$inst getName]]} {
    error "scan_stitch: the design is stitched already ([$inst getName])"
  }
}
if {[llength $flops] == 0} {
  error "scan_stitch: no scan flops; run the swap first"
}
set scan_en_net [::scan::port_net scan_en]
set domain_count [dict create]
foreach flop $flops {
  set clock_net [[$flop findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan_stitch: [$flop getName] has no clock"
  }
  set domain [::scan::clock_domain $clock_net]
  set flop_domain($flop) $domain
  dict incr domain_count $domain
  set enable [$flop findITerm SE]
  if {[$enable getNet] ne $scan_en_net} {
    $enable disconnect
    $enable connect $scan_en_net
  }
}

# SYNCHRONIZER GROUPS
# Stages of one synchronizer stay together and in order, so that no chain
# ends on a first stage and a first stage only feeds its own second stage.
set sync_groups [dict create]
foreach flop $flops {
  if {[regexp "^(.*?(^|\[./\])${::scan::sync_pattern})\[./\]" [$flop getName] -> key]} {
    dict lappend sync_groups $key $flop
  }
}
set grouped [dict create]
set first_stages [dict create]
dict for {key members} $sync_groups {
  set previous [dict create]
  foreach flop $members {
    set net [[$flop findITerm D] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      set source [::scan::driver $net]
      if {$source eq ""} {
        break
      }
      set inst [$source getInst]
      if {[lsearch -exact $members $inst] >= 0} {
        dict set previous $flop $inst
        break
      }
      if {![::scan::is_buffer [[$inst getMaster] getName]]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  set heads {}
  foreach flop $members {
    if {![dict exists $previous $flop]} {
      lappend heads $flop
    }
  }
  if {[llength $heads] != 1} {
    error "scan_stitch: synchronizer $key has [llength $heads] first stages"
  }
  set order [list [lindex $heads 0]]
  while {[llength $order] < [llength $members]} {
    set next ""
    dict for {flop before} $previous {
      if {$before eq [lindex $order end]} {
        set next $flop
      }
    }
    if {$next eq ""} {
      error "scan_stitch: synchronizer $key is not a single line of stages"
    }
    lappend order $next
  }
  foreach flop $order {
    if {$flop_domain($flop) ne $flop_domain([lindex $order 0])} {
      error "scan_stitch: synchronizer $key spans two clocks"
    }
    dict set grouped $flop 1
  }
  dict set first_stages [lindex $order 0] $key
  set group_order($key) $order
}

# UNITS
# A unit is one flop, or the stages of one synchronizer, placed at its
# first member.
set units_of [dict create]
foreach flop $flops {
  if {[dict exists $grouped $flop]} {
    continue
  }
  dict lappend units_of $flop_domain($flop) [list [list $flop] [::scan::center $flop]]
}
dict for {key members} $sync_groups {
  set order $group_order($key)
  dict lappend units_of $flop_domain([lindex $order 0]) [list $order [::scan::center [lindex $order 0]]]
}

# ORDER BY LOCATION
# Domains are laid end to end along the curve, the largest first, each in
# the direction that starts nearest to where the previous one ended.
set domains [lsort -decreasing -integer -stride 2 -index 1 $domain_count]
set sequence {}
set last_point ""
foreach {domain count} $domains {
  set ordered [::scan::curve_order [dict get $units_of $domain]]
  if {$last_point ne ""} {
    set head [::scan::unit_start [lindex $ordered 0]]
    set tail [::scan::unit_start [lindex $ordered end]]
    if {[::scan::distance $last_point $tail] < [::scan::distance $last_point $head]} {
      set ordered [lreverse $ordered]
    }
  }
  lappend sequence {*}$ordered
  set last_point [::scan::unit_start [lindex $sequence end]]
}

# CUT INTO CHAINS
set total [llength $flops]
set chain_count $::scan::chain_count
set chains {}
set current {}
set filled 0
set chain 0
foreach unit $sequence {
  lappend current $unit
  incr filled [llength [lindex $unit 0]]
  if {$chain < $chain_count - 1 && $filled >= round(double($total) * ($chain + 1) / $chain_count)} {
    lappend chains $current
    set current {}
    incr chain
  }
}
lappend chains $current
if {[llength $chains] != $chain_count} {
  error "scan_stitch: [llength $chains] chains for $chain_count ports"
}

# Each chain is threaded again nearest first, one clock domain after the
# other, so that the cut keeps its lockups and the wires get shorter.
set threaded {}
foreach units $chains {
  set runs {}
  set run {}
  set run_domain ""
  foreach unit $units {
    set domain $flop_domain([lindex $unit 0 0])
    if {$domain ne $run_domain && [llength $run] > 0} {
      lappend runs $run
      set run {}
    }
    set run_domain $domain
    lappend run $unit
  }
  lappend runs $run
  set here [lindex $units 0 1]
  set ordered {}
  foreach run $runs {
    set run [::scan::thread $run $here]
    lappend ordered {*}$run
    set here [lindex $run end 1]
  }
  lappend threaded $ordered
}
set chains $threaded

# STITCH
set lockup_master [$::scan::db findMaster $::scan::lockup_master]
set buffer_master [$::scan::db findMaster $::scan::port_buffer_master]
if {$lockup_master eq "NULL" || $buffer_master eq "NULL"} {
  error "scan_stitch: no LEF for $::scan::lockup_master or $::scan::port_buffer_master"
}
set lengths {}
set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set units [lindex $chains $chain]
  set in_name "scan_in\[$chain\]"
  set out_name "scan_out\[$chain\]"
  set in_point [::scan::port_center $in_name]
  set out_point [::scan::port_center $out_name]
  if {$in_point ne "" && $out_point ne ""} {
    set head [::scan::unit_start [lindex $units 0]]
    set tail [::scan::unit_start [lindex $units end]]
    set forward [expr {[::scan::distance $in_point $head] + [::scan::distance $tail $out_point]}]
    set backward [expr {[::scan::distance $in_point $tail] + [::scan::distance $head $out_point]}]
    if {$backward < $forward} {
      set units [lreverse $units]
    }
  }
  set members {}
  foreach unit $units {
    lappend members {*}[lindex $unit 0]
  }

  set source_net [::scan::port_net $in_name]
  set previous ""
  set lockups 0
  set wire 0
  set lines {}
  foreach flop $members {
    set domain $flop_domain($flop)
    if {$previous ne "" && $flop_domain($previous) ne $domain} {
      # The latch is transparent while the launching clock is low, so it
      # holds the old bit past that clock's rising edge.
      set lockup_name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $lockup_master $lockup_name]
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $source_net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set source_net [odb::dbNet_create $block "${lockup_name}_q"]
      [$latch findITerm Q] connect $source_net
      lappend lines "lockup $lockup_name $flop_domain($previous)"
      incr lockups
    }
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $source_net
    set source_net [[$flop findITerm QN] getNet]
    if {$previous ne ""} {
      set wire [expr {$wire + [::scan::distance [::scan::center $previous] [::scan::center $flop]]}]
    }
    lappend lines "flop [::scan::plain_name $flop] $domain"
    set previous $flop
  }
  if {[dict exists $first_stages $previous]} {
    error "scan_stitch: chain $chain ends on the first stage of [dict get $first_stages $previous]"
  }

  set out_net [::scan::port_net $out_name]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set inst [$iterm getInst]
      $iterm disconnect
      ::scan::remove_dead $inst
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $out_net
  set place_at [expr {$out_point ne "" ? $out_point : [::scan::center $previous]}]
  set core [$block getCoreArea]
  set x [expr {min(max([lindex $place_at 0], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max([lindex $place_at 1], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set domains_here [lsort -unique [lmap line $lines {lindex $line 2}]]
  lappend lengths [llength $members]
  lappend report [format "scan_stitch: chain %2d  %5d flops  %d lockups  %-20s %7.0f um" \
    $chain [llength $members] $lockups [join $domains_here ,] [expr {$wire / double([$block getDefUnits])}]]
  set chain_lines($chain) [linsert $lines 0 "chain $chain $in_name $out_name [llength $members] $lockups"]
}

# BALANCE AND CHAIN LIST
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set mean [expr {double($total) / $chain_count}]
set spread [expr {($longest - $shortest) / $mean}]
foreach line $report {
  puts $line
}
dict for {domain count} $domain_count {
  puts "scan_stitch: $domain $count flops"
}
puts [format "scan_stitch: %d flops in %d chains, %d to %d, spread %.2f%% of the mean" \
  $total $chain_count $shortest $longest [expr {100 * $spread}]]

if {[info exists ::env(SCAN_CHAINS_FILE)]} {
  set chains_file $::env(SCAN_CHAINS_FILE)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set chains_file [file join $::env(RESULTS_DIR) scan_chains.txt]
} else {
  set chains_file build/scan/scan_chains.txt
}
file mkdir [file dirname $chains_file]
set out [open $chains_file w]
puts $out "chains $chain_count flops $total"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $out [join $chain_lines($chain) \n]
}
close $out
set netlist_file [file join [file dirname $chains_file] lpc_scan.v]
write_verilog $netlist_file
puts "scan_stitch: chain list in $chains_file, netlist in $netlist_file"

if {$spread > $::scan::balance_limit} {
  error "scan_stitch: chains differ by more than [expr {100 * $::scan::balance_limit}]% of the mean"
}
