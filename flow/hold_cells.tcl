# Hold cells from the technology set-up's hold list

# Hold repair
# The repair takes any buffer that the don't-use list leaves open, LVT and SLVT too, so every other
# buffer and delay cell is barred while it runs.
proc repair_hold {margin} {
  set barred {}
  foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_buffer] && [get_name $cell] ni $::HOLD_BUFFERS} {
      lappend barred $cell
    }
  }
  set_dont_use $barred
  repair_timing -hold -hold_margin $margin
  unset_dont_use $barred
  set_dont_use $::DONT_USE_CELLS
}

# Hold cells back on the list
# Setup repair also pads hold on its own and sizes and swaps the threshold voltage of hold cells like
# any other cell. Each stage's repairs therefore end by putting every cell that hold repair inserted
# (named holdN) back on the listed cell of its footprint.
proc hold_cells_on_list {} {
  set swapped 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
      continue
    }
    incr cells
    set master [[$inst getMaster] getName]
    if {$master in $::HOLD_BUFFERS} {
      continue
    }
    regsub {_ASAP7_75t_[A-Z]+$} $master {} footprint
    set twin [lsearch -inline -glob $::HOLD_BUFFERS ${footprint}_ASAP7_75t_*]
    if {$twin eq ""} {
      error "hold_cells_on_list: [$inst getName] is $master, and the hold list has no cell of its footprint"
    }
    replace_cell [get_cells [$inst getName]] [get_lib_cells $twin]
    incr swapped
  }
  puts [format "hold_cells_on_list: %d hold cells, %d put back on the hold list, worst setup slack %s" \
            $cells $swapped [sta::format_time [sta::worst_slack_cmd max] 3]]
}
