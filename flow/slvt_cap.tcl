# SLVT cap: source after timing repair, then run hold_slvt_share $SLVT_CAP_PCT

# Synthesis maps to LVT and RVT alone, so SLVT comes only from repair. This swaps SLVT cells for their
# LVT twins (same footprint and pins), those with the most setup slack first, in batches with timing
# updated between them, until the share is at most the cap. It returns the share in percent.
proc hold_slvt_share {cap_pct {batch 500}} {
    set db [ord::get_db]
    set block [ord::get_db_block]

    set standard 0
    set slvt {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || ![regexp {_ASAP7_75t_[A-Z]+$} $name] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            continue
        }
        incr standard
        if {[string match *_ASAP7_75t_SL $name]} {
            lappend slvt $inst
        }
    }
    if {$standard == 0} {
        error "hold_slvt_share: no standard cell in the design"
    }
    set allowed [expr {int(floor($cap_pct * $standard / 100.0))}]
    set before [llength $slvt]

    while {[llength $slvt] > $allowed} {
        set ranked {}
        foreach inst $slvt {
            set slack 1e30
            foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
                set pin_slack [get_property $pin slack_max]
                if {$pin_slack ne "" && $pin_slack < $slack} {
                    set slack $pin_slack
                }
            }
            lappend ranked [list $slack $inst]
        }
        set count [expr {min($batch, [llength $slvt] - $allowed)}]
        set swapped 0
        foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$count - 1}]] {
            set inst [lindex $entry 1]
            set twin [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] {_L}]]
            if {$twin eq "NULL"} {
                error "hold_slvt_share: no LVT twin of [[$inst getMaster] getName]"
            }
            replace_cell [get_cells [$inst getName]] [get_lib_cells [$twin getName]]
            incr swapped
        }
        set slvt [lmap entry [lrange [lsort -real -decreasing -index 0 $ranked] $count end] {lindex $entry 1}]
        # The timer's incremental update left stale required times after many swaps, so it times anew.
        sta::delays_invalid
    }

    set share [expr {100.0 * [llength $slvt] / $standard}]
    puts [format "hold_slvt_share: %d of %d standard cells SLVT (%.2f%%), %d swapped to LVT, cap %g%%, worst setup slack %s" \
              [llength $slvt] $standard $share [expr {$before - [llength $slvt]}] $cap_pct [sta::format_time [sta::worst_slack_cmd max] 3]]
    return $share
}
