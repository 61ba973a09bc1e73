set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE NET
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
  error "scan_swap: port scan_en is missing or unconnected"
}
set scan_en_net [$scan_en_port getNet]

# SWAP
# Only DFFHQN has a scan twin of the same pins. DFFHQx4, the negative-edge
# flops and the flops with a reset are reported and stop the flow.
set swapped [dict create]
set unscannable [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    if {[$inst isCore] && [[$inst getMaster] findMTerm CLK] ne "NULL"
        && ![regexp {^(SDFH|ICG)} $master_name]} {
      dict incr unscannable $master_name
    }
    continue
  }
  set scan_name SDFHx${drive}_ASAP7_75t_$vt
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no master $scan_name for [$inst getName]"
  }

  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan_swap: [$inst getName] has no clock"
  }
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  set module [$inst getModule]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $flop
  }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
  }
  [$flop findITerm CLK] connect $clock_net
  if {$data_net ne "NULL"} {
    [$flop findITerm D] connect $data_net
  }
  [$flop findITerm SE] connect $scan_en_net

  set qn_net $output_net
  if {$qn_net eq "NULL"} {
    set qn_net [odb::dbNet_create $block ${name}_qn]
  }
  [$flop findITerm QN] connect $qn_net

  # The stitch step replaces this loop on QN with the neighbour in the chain.
  [$flop findITerm SI] connect $qn_net
  dict incr swapped "$master_name -> $scan_name"
}

# REPORT
set total 0
dict for {pair count} $swapped {
  puts [format "scan_swap: %-40s %6d" $pair $count]
  incr total $count
}
puts "scan_swap: $total flops swapped, SE on net [$scan_en_net getName]"
if {[dict size $unscannable] > 0} {
  dict for {master_name count} $unscannable {
    puts "scan_swap: no scan twin for $master_name ($count instances)"
  }
  error "scan_swap: sequential cells left without scan"
}
if {$total == 0} {
  error "scan_swap: no flop found to swap"
}
