# Scan chains stitched by location after the first global placement
# Every chain stays in one clock domain, and the chains of a domain share its flops evenly.
# A chain runs east along one band of flops and back west along the next, so both of its
# ends lie near its scan ports on the west edge.

set block [ord::get_db_block]

proc is_buffer {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no input"
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $master]} {
      set net [[input_of $inst] getNet]
    } else {
      error "clock of [[$iterm getInst] getName] comes from [$inst getName]"
    }
  }
  error "clock of [[$iterm getInst] getName] reaches no port"
}

# Flop that drives a net, through buffers and inverters
proc source_flop {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    if {![is_buffer [$inst getMaster]]} {
      return NULL
    }
    set net [[input_of $inst] getNet]
  }
  return NULL
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Buffers and tie cells left without loads
proc remove_dead {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![is_buffer $master] && ![string match TIE* [$master getName]]} {
      return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead $input
    }
  }
  odb::dbNet_destroy $net
}

# Scan flops by clock domain
set domains [dict create]
set flop_clock [dict create]
foreach inst [$block getInsts] {
  if {![regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root [$inst findITerm CLK]]
  dict set flop_clock $inst $clock
  set location [$inst getLocation]
  dict lappend domains $clock [list $inst [lindex $location 0] [lindex $location 1]]
}

# First stages of synchronizers: D comes from a flop of another domain
set first_stages [dict create]
dict for {inst clock} $flop_clock {
  set source [source_flop [[$inst findITerm D] getNet]]
  if {$source ne "NULL" && [$source findITerm CLK] ne "NULL"} {
    if {[catch {clock_root [$source findITerm CLK]} source_clock] || $source_clock ne $clock} {
      dict set first_stages $inst 1
    }
  }
}
puts "scan stitch: [dict size $flop_clock] flops, [dict size $first_stages] synchronizer first stages"

# Chains for each domain: enough for the length limit, the rest to the longest
set scan_ins {}
set scan_outs {}
foreach bterm [$block getBTerms] {
  set entry [list $bterm [[$bterm getBBox] yCenter]]
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    lappend scan_ins $entry
  } elseif {[string match {scan_out\[*\]} [$bterm getName]]} {
    lappend scan_outs $entry
  }
}
set chain_count [llength $scan_ins]
if {$chain_count == 0 || $chain_count != [llength $scan_outs]} {
  error "scan ports: [llength $scan_ins] in, [llength $scan_outs] out"
}
set chain_share [dict create]
set needed 0
dict for {clock flops} $domains {
  set count [expr {max(1, int(ceil([llength $flops] / double($max_chain_length))))}]
  dict set chain_share $clock $count
  incr needed $count
}
if {$needed > $chain_count} {
  error "the flops need $needed chains of at most $max_chain_length, and there are $chain_count ports"
}
for {} {$needed < $chain_count} {incr needed} {
  set longest ""
  set longest_length 0
  dict for {clock count} $chain_share {
    set length [expr {double([llength [dict get $domains $clock]]) / $count}]
    if {$length > $longest_length} {
      set longest $clock
      set longest_length $length
    }
  }
  dict incr chain_share $longest
}

# Chain order: two bands of equal count per chain, east then west
set chains {}
dict for {clock flops} $domains {
  set flops [lsort -real -index 2 $flops]
  set count [dict get $chain_share $clock]
  set bands [expr {2 * $count}]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set order {}
    foreach band [list [expr {2 * $chain}] [expr {2 * $chain + 1}]] {
      set first [expr {$band * $total / $bands}]
      set last [expr {($band + 1) * $total / $bands - 1}]
      set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
      foreach flop [lsort -real -index 1 $direction [lrange $flops $first $last]] {
        lappend order [lindex $flop 0]
      }
    }
    if {[llength $order] == 0} {
      continue
    }
    # The chain must not end on a synchronizer's first stage, nor on a flop that drives a port
    for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
      set inst [lindex $order $position]
      if {![dict exists $first_stages $inst] && [llength [[net_of [$inst findITerm QN]] getBTerms]] == 0} {
        break
      }
    }
    if {$position < 0} {
      error "no flop of $clock can end a chain"
    }
    set order [concat [lreplace $order $position $position] [list $inst]]
    set mean_y 0.0
    foreach inst $order {
      set mean_y [expr {$mean_y + [lindex [$inst getLocation] 1]}]
    }
    lappend chains [list [expr {$mean_y / [llength $order]}] $clock $order]
  }
}

# Ports to chains, both in order from south to north
set chains [lsort -real -index 0 $chains]
set scan_ins [lsort -integer -index 1 $scan_ins]
set scan_outs [lsort -integer -index 1 $scan_outs]
set scan_out_gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set test_mode_net [[$block findBTerm test_mode] getNet]
if {$scan_out_gate_master eq "NULL" || $test_mode_net eq "NULL"} {
  error "scan_out gates need AND2x2_ASAP7_75t_R and a test_mode net"
}
set report [open $result_dir/scan_chains.txt w]
puts $report "# chain: index, scan input, scan output, clock, flops; then its flops from scan input to scan output"
set index 0
foreach chain $chains {
  lassign $chain mean_y clock order
  set scan_in [lindex $scan_ins $index 0]
  set scan_out [lindex $scan_outs $index 0]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $previous
  }
  foreach inst $order {
    set scan_pin [$inst findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $previous
    set previous [net_of [$inst findITerm QN]]
  }

  # scan_out is tied low in the RTL and must stay low in functional mode, where most chains end on
  # a flop without reset, so the last flop reaches the port through an AND with test_mode.
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL"} {
    remove_dead $tied
  }
  set gate [odb::dbInst_create $block $scan_out_gate_master scan_out_gate_$index]
  set gate_output [odb::dbNet_create $block scan_out_gated_$index]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm Y] connect $gate_output
  $scan_out connect $gate_output
  set port_box [[lindex [$scan_out getBPins] 0] getBBox]
  $gate setLocation [$port_box xMax] [$port_box yMin]
  $gate setPlacementStatus PLACED

  puts $report "chain $index [$scan_in getName] [$scan_out getName] $clock [llength $order]"
  foreach inst $order {
    puts $report "flop [string map {\\ {}} [$inst getName]]"
  }
  puts "scan chain $index: $clock, [llength $order] flops, [$scan_in getName] to [$scan_out getName]"
  incr index
}
close $report
global_connect
