# Usage: LAYER_RC_DEF=routed.def openroad -no_init -exit checks/layer_rc_table.tcl

proc fail {message} {
    puts "layer rc: FAIL, $message"
    exit 1
}

if {![info exists ::env(LAYER_RC_DEF)] || ![file exists $::env(LAYER_RC_DEF)]} {
    fail "set LAYER_RC_DEF to a routed DEF"
}
set def $::env(LAYER_RC_DEF)
set settings [expr {[info exists ::env(LAYER_RC_SETTINGS)] ? $::env(LAYER_RC_SETTINGS) : "build/tech/settings.tcl"}]
set limit_pct [expr {[info exists ::env(LAYER_RC_LIMIT_PCT)] ? $::env(LAYER_RC_LIMIT_PCT) : 5.0}]
source $settings
set estimate_file [expr {[info exists ::env(LAYER_RC_ESTIMATE)] ? $::env(LAYER_RC_ESTIMATE) : $LAYER_RC_TCL}]

# Estimation, as the flow reads it
set channel [open $estimate_file r]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer resistance capacitance]} {
        set estimate($layer) [list $resistance $capacitance]
    }
}
close $channel
if {[array size estimate] == 0} {
    fail "no set_layer_rc -layer line in $estimate_file"
}

# Routed design
read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
    read_lef $lef
}
read_def $def

# Extraction with one resistor for each wire shape, as sign-off's rules give it
extract_parasitics -ext_model_file $RCX_RULES -max_res 0 -no_merge_via_res

# Wire length, resistance (ohm) and capacitance (fF) by layer, over signal nets
set block [ord::get_db_block]
set total_um 0.0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    foreach segment [$net getRSegs] {
        set shape [$wire getShape [$segment getShapeId]]
        if {![$shape isSegment]} {
            continue
        }
        set layer [[$shape getTechLayer] getName]
        set length [ord::dbu_to_microns [expr {max([$shape getDX], [$shape getDY])}]]
        if {![info exists sum($layer)]} {
            set sum($layer) {0.0 0.0 0.0}
        }
        lassign $sum($layer) um ohm ff
        set sum($layer) [list [expr {$um + $length}] [expr {$ohm + [$segment getResistance 0]}] \
                             [expr {$ff + [$segment getTotalCapacitance 0]}]]
        set total_um [expr {$total_um + $length}]
    }
}
if {$total_um == 0} {
    fail "$def has no routed signal wire"
}

# Table
# Layers with under 1% of the signal wire are shown but not judged.
set lines [list [format "%-6s %10s %7s  %11s %11s %7s  %9s %9s %7s  %s" layer wire_um share R_est R_ext dR% C_est C_ext dC% verdict] \
                "       (kohm/um for R, fF/um for C; extraction of $def)"]
set judged 0
set faults 0
foreach layer [lsort -dictionary [array names sum]] {
    lassign $sum($layer) um ohm ff
    set share [expr {100.0 * $um / $total_um}]
    set resistance [expr {$ohm / $um / 1000.0}]
    set capacitance [expr {$ff / $um}]
    if {![info exists estimate($layer)]} {
        lappend lines [format "%-6s %10.1f %6.1f%%  %11s %11.4e %7s  %9s %9.4f %7s  %s" $layer $um $share - $resistance - - $capacitance - "no estimate"]
        incr faults
        continue
    }
    lassign $estimate($layer) resistance_estimate capacitance_estimate
    set resistance_error [expr {100.0 * ($resistance_estimate - $resistance) / $resistance}]
    set capacitance_error [expr {100.0 * ($capacitance_estimate - $capacitance) / $capacitance}]
    set verdict "not judged"
    if {$share >= 1.0} {
        incr judged
        set verdict pass
        if {abs($resistance_error) > $limit_pct || abs($capacitance_error) > $limit_pct} {
            set verdict FAIL
            incr faults
        }
    }
    lappend lines [format "%-6s %10.1f %6.1f%%  %11.4e %11.4e %+6.1f%%  %9.4f %9.4f %+6.1f%%  %s" $layer $um $share \
                       $resistance_estimate $resistance $resistance_error $capacitance_estimate $capacitance $capacitance_error $verdict]
}
if {$judged == 0} {
    incr faults
}
lappend lines "layer rc: [expr {$faults ? "FAIL" : "PASS"}], $judged layers judged against a limit of ${limit_pct}% on R and C, $faults failing"
if {[info exists ::env(LAYER_RC_REPORT)]} {
    set channel [open $::env(LAYER_RC_REPORT) w]
    puts $channel [join $lines \n]
    close $channel
}
puts [join $lines \n]
exit [expr {$faults ? 1 : 0}]
