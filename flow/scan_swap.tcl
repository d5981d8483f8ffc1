# Scan flops in place of plain ones
# Each DFFHQNxN becomes SDFHxN of the same drive and Vt, under the same name. SE goes to
# scan_en, and SI to scan_en too until the chains are stitched after global placement.
# The reset synchronizers keep their asynchronous flops, which have no scan twin.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp $flop_pattern [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  if {[regexp {u_(core|cfg)_rst_sync} $name]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan twin for [[$inst getMaster] getName]"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $scan_enable
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

# Clock gates open in test mode
# Synthesis ties the SE pin of the gates it infers low; every gate takes test_mode instead.
set test_mode [[$block findBTerm test_mode] getNet]
set gates 0
set tie_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net eq $test_mode} {
    continue
  }
  if {$net ne "NULL"} {
    $test_pin disconnect
    lappend tie_nets $net
  }
  $test_pin connect $test_mode
  incr gates
}
foreach net [lsort -unique $tie_nets] {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

global_connect
puts "scan swap: $swapped flops, $gates clock gates joined to test_mode"
