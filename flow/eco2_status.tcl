# Release 2.1: STATUS gate bits as a metal-only ECO on the routed release 2.0 database
#
# Each new read-word bit becomes D | (select & enable) through a spare AO22 next to its flop. The
# gate's enable reaches it through a spare buffer beside the gate, and the STATUS read select through
# one buffer beside its driver. No cell is added, removed, moved or resized. The changed nets are
# routed in a scratch copy in which every other net is held as fixed wiring, on M2 to M4 only, and
# their wires are then spliced into the DEF of the edited database by flow/eco2_splice.py.

source flow/settings/common.tcl
source flow/settings/eco2.tcl

set start_odb [env_or ECO2_START $result_dir/release_2_0.odb]
set spare_list [env_or ECO2_SPARES build/pnr/spare_cells.txt]
file mkdir $report_dir

read_libraries
read_db $start_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Queries
proc net_of {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco2: no instance $inst_name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco2: $inst_name/$pin is on no net"
  }
  return $net
}

proc read_word_flop {bit} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp "^u_csr\\.read_word_q\\\\?\\\[$bit\\\\?\\\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco2: [llength $found] flops for read word bit $bit"
  }
  return [lindex $found 0]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco2: [$net getName] has no driving cell"
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# The STATUS select, found from the bits that already report gates. In the D cone of each of bits 21
# to 25, an OAI cell ORs the bit's gate enable with one more net, and for the cell to give
# select & enable that net must be the inverted select. It is the same net for all five bits.
set reported_enables {21 u_idle_bank0 22 u_idle_bank1 23 u_idle_bank2 24 u_idle_bank3 25 u_idle_swap}

proc through_buffers {net} {
  set driver [driver_of $net]
  set inst [$driver getInst]
  while {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    set driver [driver_of [[lindex [input_pins $inst] 0] getNet]]
    set inst [$driver getInst]
  }
  return $inst
}

set partners {}
foreach {bit detector} $reported_enables {
  set cone [list [[[read_word_flop $bit] findITerm D] getNet]]
  set partner {}
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $cone {
      set driver [driver_of $net]
      set cell [$driver getInst]
      if {[[$cell getMaster] isSequential]} {
        continue
      }
      set pins [input_pins $cell]
      if {[string match OAI* [[$cell getMaster] getName]]} {
        foreach iterm $pins {
          if {![string match "$detector.enable_q*" [[through_buffers [$iterm getNet]] getName]]} {
            continue
          }
          set group [string index [[$iterm getMTerm] getName] 0]
          foreach other $pins {
            if {$other ne $iterm && [string index [[$other getMTerm] getName] 0] eq $group} {
              lappend partner [$other getNet]
            }
          }
        }
      }
      foreach iterm $pins {
        lappend next [$iterm getNet]
      }
    }
    set cone $next
  }
  if {[llength $partner] != 1} {
    error "eco2: [llength $partner] nets pair with the enable of bit $bit"
  }
  lappend partners [lindex $partner 0]
}
if {[llength [lsort -unique $partners]] != 1} {
  error "eco2: bits 21 to 25 pair their enables with different nets: [lmap net $partners {$net getName}]"
}

# The select itself is the input of the inverter that drives the inverted select, past any buffers
set inverted_select [lindex $partners 0]
set driver [[driver_of $inverted_select] getInst]
while {[string match BUF* [[$driver getMaster] getName]]} {
  set driver [[driver_of [[lindex [input_pins $driver] 0] getNet]] getInst]
}
if {![string match INV* [[$driver getMaster] getName]]} {
  error "eco2: the inverted select [$inverted_select getName] has no inverter at its root"
}
set select_net [[lindex [input_pins $driver] 0] getNet]
puts "eco2: STATUS select [$select_net getName], inverted [$inverted_select getName]"
if {[env_or ECO2_STOP ""] eq "query"} {
  exit
}

# Spare cells
set spares {}
set channel [open $spare_list]
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  set inst [$block findInst [lindex $line 0]]
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$output ne "" && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
    continue
  }
  lappend spares $inst
}
close $channel

proc take_spare {master_pattern near} {
  lassign $near x y
  set best {}
  set best_distance {}
  foreach inst $::spares {
    if {![string match $master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    lassign [center_of $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco2: no free spare $master_pattern left"
  }
  set ::spares [lsearch -all -inline -not -exact $::spares $best]
  return $best
}

# Rewiring
# A spare input leaves its tie net for the signal; the tie net and every net whose pins change is
# routed again, except the gate enables, which keep their wiring and only gain a branch from the
# gate's enable pin to the buffer beside it.
set touched {}
set branches {}
# Spare cells and their tie nets are dont_touch, which they keep once changed
proc reconnect {iterm net} {
  set objects [list [$iterm getInst] $net]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend objects $old
  }
  set held [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::touched $old
  }
  $iterm connect $net
  lappend ::touched $net
  foreach object $objects flag $held {
    $object setDoNotTouch $flag
  }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

set select_buffer [take_spare BUF* [center_of [[driver_of $select_net] getInst]]]
set buffered_select [new_net eco_status_select]
reconnect [$select_buffer findITerm A] $select_net
reconnect [$select_buffer findITerm Y] $buffered_select

set used [list [list [$select_buffer getName] "STATUS select" [$select_net getName] [$buffered_select getName]]]
set layout_rows {}
foreach {bit gate} $status_gates {
  set gate_inst [$block findInst $gate.u_icg]
  set enable_net [net_of $gate.u_icg ENA]
  set flop [read_word_flop $bit]
  set data_net [[$flop findITerm D] getNet]

  set buffer [take_spare BUF* [center_of $gate_inst]]
  set gate_copy [new_net eco_status_gate$bit]
  reconnect [$buffer findITerm A] $enable_net
  lappend branches [list $enable_net [$gate_inst findITerm ENA] [$buffer findITerm A]]
  reconnect [$buffer findITerm Y] $gate_copy

  set mux [take_spare AO22* [center_of $flop]]
  set bit_net [new_net eco_status_bit$bit]
  reconnect [$mux findITerm A1] $data_net
  reconnect [$mux findITerm A2] $data_net
  reconnect [$mux findITerm B1] $buffered_select
  reconnect [$mux findITerm B2] $gate_copy
  reconnect [$mux findITerm Y] $bit_net
  reconnect [$flop findITerm D] $bit_net

  lappend used [list [$buffer getName] "$gate enable for bit $bit" [$enable_net getName] [$gate_copy getName]]
  lappend used [list [$mux getName] "read word bit $bit" "[$data_net getName] [$buffered_select getName] [$gate_copy getName]" [$bit_net getName]]
}

# Nets to route: every touched net but the enables, whose tie nets lost a pin or which are new
set enables [lmap branch $branches {lindex $branch 0}]
set routed {}
foreach net [lsort -unique $touched] {
  if {[lsearch -exact $enables $net] < 0} {
    lappend routed $net
  }
}

# Their old wires go; none may reach M5, which the ECO keeps as it was
set kept_layers {}
foreach net $routed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set layers {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  foreach layer [lsort -unique $layers] {
    if {[scan $layer M%d level] == 1 && $level > $top_eco_level} {
      lappend kept_layers "[$net getName] on $layer"
    }
  }
  odb::dbWire_destroy $wire
}
if {[llength $kept_layers] > 0} {
  error "eco2: nets to route again have wires above M$top_eco_level: $kept_layers"
}

# Records
set channel [open $result_dir/eco2_cells.txt w]
puts $channel "# spare cell, use, input nets, output net (written by flow/eco2_status.tcl)"
foreach row $used {
  lassign $row name use inputs output
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $channel [format "%s %s %.3f %.3f {%s} {%s} {%s}" $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $use $inputs $output]
}
close $channel
set channel [open $result_dir/eco2_nets.txt w]
puts $channel "# net, how the ECO routes it (written by flow/eco2_status.tcl)"
foreach net $routed {
  puts $channel "[$net getName] routed"
}
foreach branch $branches {
  puts $channel "[[lindex $branch 0] getName] branch"
}
close $channel

# The edited database, with the routed nets still open
write_db $result_dir/eco2_connected.odb
write_def $result_dir/eco2_connected.def

# Scratch copy: every other net is held as special wiring, and each enable keeps its old wiring as
# special boxes of its own while only its gate pin and the new buffer stay on it, so that the router
# draws just the branch between them.
proc hold_as_special {net {open_box {}}} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {$open_box ne "" && [$shape xMax] >= [$open_box xMin] && [$shape xMin] <= [$open_box xMax]
        && [$shape yMax] >= [$open_box yMin] && [$shape yMin] <= [$open_box yMax]} {
      continue
    }
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_box [$via getBBox]
      set x [expr {[$shape xMin] - [$via_box xMin]}]
      set y [expr {[$shape yMin] - [$via_box yMin]}]
      foreach box [$via getBoxes] {
        odb::dbSBox_create $special [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] NONE
      }
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}

foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $routed $net] >= 0} {
    continue
  }
  set branch [lsearch -inline -index 0 $branches $net]
  if {$branch ne ""} {
    # The enable's own shapes over its gate are left out, so that the router reaches the gate's pin
    # where the release's wiring does.
    hold_as_special $net [[[lindex $branch 1] getInst] getBBox]
  } else {
    hold_as_special $net
    $net setSpecial
  }
}
foreach branch $branches {
  lassign $branch net gate_pin buffer_pin
  foreach iterm [$net getITerms] {
    if {$iterm ne $gate_pin && $iterm ne $buffer_pin} {
      [$iterm getInst] setDoNotTouch 0
      $net setDoNotTouch 0
      $iterm disconnect
    }
  }
}

# Routing of the changed nets on M2 to M4
set_routing_layers -signal M2-M$top_eco_level
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M$top_eco_level \
  -droute_end_iter $detailed_route_iterations -output_drc $report_dir/eco2_route_drc.rpt -verbose 1
write_def $result_dir/eco2_scratch.def
