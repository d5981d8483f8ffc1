# Technology set-up from the installed ASAP7 kit: tclsh flow/tech_setup.tcl build/tech

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh flow/tech_setup.tcl OUTPUT_FOLDER"
    exit 2
}
set out [lindex $argv 0]
set kit [file join $::env(FLOW_HOME) platforms asap7]
file mkdir $out/lib

proc fail {message} {
    puts stderr "tech_setup: $message"
    exit 1
}

# The kit links some old names to newer files, so links count as their targets.
proc only_match {pattern} {
    set found {}
    foreach file [glob -nocomplain $pattern] {
        while {[file type $file] eq "link"} {
            set file [file join [file dirname $file] [file readlink $file]]
        }
        lappend found [file normalize $file]
    }
    set found [lsort -unique $found]
    if {[llength $found] != 1} {
        fail "expected one file for $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# Copies kit Liberty into the build, unpacking .gz, and skips copies that are current.
proc unpack {source folder} {
    set target [file join $folder [file rootname [file tail $source]]]
    if {![string match *.gz $source]} {
        set target [file join $folder [file tail $source]]
    }
    if {[file exists $target] && [file mtime $target] >= [file mtime $source]} {
        return $target
    }
    set input [open $source rb]
    if {[string match *.gz $source]} {
        zlib push gunzip $input
    }
    set output [open $target.part wb]
    fcopy $input $output
    close $input
    close $output
    file rename -force $target.part $target
    return $target
}

proc write_list {file lines} {
    set channel [open $file w]
    foreach line $lines {
        puts $channel $line
    }
    close $channel
}

# Flavours, corners and Liberty families
set flavours {LVT L RVT R SLVT SL}
set corners {slow SS typical TT fast FF}
set families {AO INVBUF OA SEQ SIMPLE}
set macro fakeram7_128x64

# Liberty copies
set macro_lib [unpack [only_match $kit/lib/NLDM/$macro.lib] $out/lib]
foreach {role corner} $corners {
    foreach {vt tag} $flavours {
        set libs($role,$vt) {}
        foreach family $families {
            set source [only_match $kit/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*]
            lappend libs($role,$vt) [unpack $source $out/lib]
        }
    }
}

# Cells of each library
# Records, for each cell: flop, latch, clock gate, scan pins, falling edge, asynchronous pins and output pins.
proc read_cells {file} {
    set cells [dict create]
    set channel [open $file r]
    set cell ""
    set pin ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
            dict set cells $cell {kind logic scan 0 falling 0 async 0 outputs {}}
            continue
        }
        if {$cell eq ""} {
            continue
        }
        if {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> pin]} {
            if {$pin in {SE SI}} {
                dict set cells $cell scan 1
            }
        } elseif {[regexp {^\s*direction\s*:\s*output} $line] && $pin ne ""} {
            dict with cells $cell {lappend outputs $pin}
        } elseif {[regexp {^\s*ff\s*\(} $line]} {
            dict set cells $cell kind flop
        } elseif {[regexp {^\s*latch\s*\(} $line]} {
            dict set cells $cell kind latch
        } elseif {[regexp {clock_gating_integrated_cell} $line]} {
            dict set cells $cell kind clock_gate
        } elseif {[regexp {clocked_on\s*:\s*"!} $line]} {
            dict set cells $cell falling 1
        } elseif {[regexp {^\s*(clear|preset)\s*:} $line]} {
            dict set cells $cell async 1
        }
    }
    close $channel
    return $cells
}

proc cell_names {file} {
    set channel [open $file r]
    set found [regexp -all -inline -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read $channel]]
    close $channel
    return [lmap {line name} $found {set name}]
}

foreach {role corner} $corners {
    foreach {vt tag} $flavours {
        set names($role,$vt) {}
        foreach file $libs($role,$vt) {
            lappend names($role,$vt) {*}[cell_names $file]
        }
    }
}
set cells [read_cells [lsearch -inline -glob $libs(slow,RVT) *_SEQ_*]]

# Cells in each flavour's LEF
foreach {vt tag} $flavours {
    set lef($vt) [only_match $kit/lef/asap7sc7p5t_28_${tag}_1x_*.lef]
    set gds($vt) [only_match $kit/gds/asap7sc7p5t_28_${tag}_*.gds]
    set channel [open $lef($vt) r]
    set text [read $channel]
    close $channel
    set physical($vt) [lmap {line name} [regexp -all -inline -line {^MACRO\s+(\S+)} $text] {set name}]
    set sites($vt) [lsort -unique [lmap {line name} [regexp -all -inline -line {^\s*SITE\s+(\S+)\s*;} $text] {set name}]]
}
if {[llength $sites(RVT)] != 1 || $sites(LVT) ne $sites(RVT) || $sites(SLVT) ne $sites(RVT)} {
    fail "expected one row site shared by all flavours, found $sites(LVT) / $sites(RVT) / $sites(SLVT)"
}
set site $sites(RVT)
set tech_lef [only_match $kit/lef/asap7_tech_1x_*.lef]
set macro_lef [only_match $kit/lef/$macro.lef]

proc generic {cell} {
    regsub {_ASAP7_75t_[A-Z]+$} $cell {_ASAP7_75t_*} pattern
    return $pattern
}

# Cells that the flow must never use
# Each entry is a pattern and its reason. Patterns name every flavour at once.
set dont_use {}

# Flops and latches that the scan swap cannot replace. The twin of a flop is the scan flop with the same
# edge, output pins and drive. DFFASRHQNx1 stays usable because only the reset synchronizers take it,
# and they are not scanned.
set reset_sync_flop DFFASRHQNx1_ASAP7_75t_R
set scan_twins {}
dict for {cell facts} $cells {
    set kind [dict get $facts kind]
    if {$kind eq "latch"} {
        lappend dont_use [generic $cell] "latch with no scan twin, and the design holds no latch"
        continue
    }
    if {$kind ne "flop" || [dict get $facts scan] || $cell eq $reset_sync_flop} {
        continue
    }
    regexp {x([0-9p]+)_ASAP7} $cell -> drive
    set twin ""
    dict for {other more} $cells {
        if {[dict get $more scan] && [dict get $more kind] eq "flop"
            && [dict get $more falling] == [dict get $facts falling]
            && [dict get $more outputs] eq [dict get $facts outputs]
            && [regexp "x${drive}_ASAP7" $other] && ![dict get $facts async]} {
            set twin $other
        }
    }
    if {$twin eq ""} {
        lappend dont_use [generic $cell] "flop with no scan twin of its edge, output and drive"
    } elseif {[dict get $facts falling]} {
        lappend dont_use [generic $cell] "falling-edge flop, while every register takes the rising edge and the scan swap handles rising flops only"
    } else {
        lappend scan_twins [regsub {_ASAP7_75t_R$} $cell {}] [regsub {_ASAP7_75t_R$} $twin {}]
    }
}

# Weak drives. INVxp33 at SS gives about 43 ps of output slew per fF, so two loads and 20 um of wire
# (about 6 fF) take 250 ps, a quarter of the period. The xp25 and xp2 cells are weaker still.
lappend dont_use *xp33_ASAP7_75t_* "weakest drive, with slow slews at SS on ordinary wire loads and pins crowded on M1"
lappend dont_use *xp25_ASAP7_75t_* "weaker than xp33, same reason"
lappend dont_use *xp2_ASAP7_75t_* "weaker than xp33, same reason"

# SRAM threshold flavour
lappend dont_use *_ASAP7_75t_SRAM "SRAM-Vt cells are a fourth flavour that no corner list, LEF or GDS of the flow loads"

# Cells that some corner or the LEF lacks
foreach {vt tag} $flavours {
    foreach cell [lsort -unique [concat $names(slow,$vt) $names(typical,$vt) $names(fast,$vt)]] {
        set missing {}
        foreach {role corner} $corners {
            if {$cell ni $names($role,$vt)} {
                lappend missing $corner
            }
        }
        if {$cell ni $physical($vt)} {
            lappend missing LEF
        }
        if {$missing ne ""} {
            lappend dont_use $cell "no view in [join $missing {, }], so it cannot be signed off"
        }
    }
}

set channel [open $out/dont_use.txt w]
foreach {pattern reason} $dont_use {
    puts $channel "$pattern\t# $reason"
}
close $channel
set dont_use_patterns [lsort -unique [lmap {pattern reason} $dont_use {set pattern}]]

# Synthesis maps plain flops and leaves these to later steps.
set synthesis_dont_use {SDF*_ASAP7_75t_* HB*_ASAP7_75t_*}

# Checks a chosen cell against the libraries and the dont-use patterns.
proc usable {cell vt} {
    global names physical dont_use_patterns
    if {$cell ni $names(slow,$vt) || $cell ni $physical($vt)} {
        fail "$cell is not in the $vt libraries"
    }
    foreach pattern $dont_use_patterns {
        if {[string match $pattern $cell]} {
            fail "$cell is barred by $pattern"
        }
    }
    return $cell
}

# Clock tree
# The tree is built from LVT buffers alone, because insertion delay is capped at 350 ps.
set cts_root [usable BUFx24_ASAP7_75t_L LVT]
set cts_buffers [lmap cell {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {usable $cell LVT}]
set cts_leaf [lindex $cts_buffers 0]
set clock_gate [usable ICGx1_ASAP7_75t_L LVT]
set lines [list "root $cts_root" "leaf $cts_leaf"]
foreach cell $cts_buffers {
    lappend lines "buffer $cell"
}
lappend lines "clock_gate $clock_gate"
write_list $out/cts_cells.txt $lines

# Hold buffers
# RVT delay cells give the most delay for their area.
set hold_buffers [lmap cell {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R} {usable $cell RVT}]
write_list $out/hold_cells.txt $hold_buffers

# Tie cells
set tie_high [list [usable TIEHIx1_ASAP7_75t_R RVT] H]
set tie_low [list [usable TIELOx1_ASAP7_75t_R RVT] L]
write_list $out/tie_cells.txt [list "high $tie_high" "low $tie_low"]

# Fill, decap and taps
# Physical cells come in RVT alone, so the filler adds no further implant mix.
set fill_cells [lsort -dictionary [lsearch -all -inline -regexp $physical(RVT) {^FILLER(xp5)?_ASAP7_75t_R$}]]
set decap_cells [lsort -dictionary [lsearch -all -inline -regexp $physical(RVT) {^DECAPx[0-9]+_ASAP7_75t_R$}]]
if {[llength $fill_cells] != 2 || [llength $decap_cells] < 4} {
    fail "fill or decap cells missing in $lef(RVT)"
}
set lines {}
foreach cell $fill_cells {
    lappend lines "fill $cell"
}
foreach cell $decap_cells {
    lappend lines "decap $cell"
}
write_list $out/fill_cells.txt $lines
set tap_cell TAPCELL_ASAP7_75t_R
if {$tap_cell ni $physical(RVT)} {
    fail "$tap_cell is not in $lef(RVT)"
}
# Taps every 25 um leave margin under the 30 um that sign-off allows from any cell to a tap.
set tap_distance_um 25
write_list $out/tap_cells.txt [list "tap $tap_cell" "endcap $tap_cell" "distance_um $tap_distance_um"]

# Liberty lists, standard cells first since the first library sets the units
foreach role {slow typical fast} {
    set all($role) [concat $libs($role,LVT) $libs($role,RVT) $libs($role,SLVT) [list $macro_lib]]
    write_list $out/libs_$role.txt $all($role)
}
set synthesis_libs [concat $libs(slow,LVT) $libs(slow,RVT) [list $macro_lib]]
write_list $out/libs_synthesis.txt $synthesis_libs

# Layer RC for estimation
# Resistance is the extraction rules' own figure for each layer (the RESOVER table, ohm per nm).
# Capacitance follows the rules' tables (pF per um and side) for a minimum-width wire whose two
# sides each have a neighbour at minimum spacing with the probability of the track occupancy, and
# which lies over the layer below and under the layer above with that same probability. The
# occupancy of each signal layer is fitted to the mean extracted capacitance of this block's
# first three routings (2026-12-20-first-route in runs/). One figure of 0.4 for all layers left
# M5 to M7 up to 9% high, and a fit to the first routing alone left M6 5.8% high on a later one.
# M1, M8 and M9 carry no routed signal and keep 0.4.
array set occupancy {M1 0.400 M2 0.424 M3 0.380 M4 0.384 M5 0.349 M6 0.329 M7 0.325 M8 0.400 M9 0.400}
set rules_file $kit/rcx_patterns.rules
set channel [open $rules_file r]
set table ""
while {[gets $channel line] >= 0} {
    if {[regexp {^Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER)\s+(\d+)(\s+UNDER\s+(\d+))?\s*$} $line -> metal kind first - second]} {
        set table [expr {$second ne "" ? "$metal,over,$first,under,$second" : "$metal,[string tolower $kind],$first"}]
        set rows($table) {}
    } elseif {[regexp {^END DIST} $line]} {
        set table ""
    } elseif {$table ne "" && [regexp {^\s*([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s*$} $line -> distance coupling fringe resistance]} {
        lappend rows($table) [list $distance $coupling $fringe $resistance]
    }
}
close $channel

# One side of a wire in fF per um: the nearest neighbour, or the farthest row without coupling.
proc side {table near} {
    global rows
    if {$near} {
        lassign [lindex $rows($table) 0] distance coupling fringe
        return [expr {1000.0 * ($coupling + $fringe)}]
    }
    set alone [lindex $rows($table) end]
    foreach row $rows($table) {
        if {[lindex $row 1] == 0} {
            set alone $row
        }
    }
    return [expr {1000.0 * [lindex $alone 2]}]
}

# The rules' table for a wire between two layers (0 for none), falling back to fewer neighbours.
proc context {metal below above} {
    global rows
    set keys {}
    if {$below > 0 && $above > 0} {
        lappend keys "$metal,over,$below,under,$above"
    }
    if {$below > 0} {
        lappend keys "$metal,over,$below"
    }
    if {$above > 0} {
        lappend keys "$metal,under,$above"
    }
    lappend keys "$metal,over,0"
    foreach key $keys {
        if {[info exists rows($key)] && [llength $rows($key)] > 0} {
            return $key
        }
    }
    fail "no capacitance table for metal $metal in the extraction rules"
}

set lines [list "# Per-layer R (kohm/um) and C (fF/um) for estimation, derived from $rules_file" \
               "# at the track occupancy of each layer by flow/tech_setup.tcl, with vias from the platform's setRC.tcl."]
foreach index {1 2 3 4 5 6 7 8 9} {
    set layer M$index
    set u $occupancy($layer)
    if {![info exists rows($index,resover,0)]} {
        fail "no resistance table for $layer in $rules_file"
    }
    set resistance [expr {[lindex $rows($index,resover,0) 0 3]}]
    set below [expr {$index - 1}]
    set above [expr {$index + 1}]
    set weights [list [context $index $below $above] [expr {$u * $u}] \
                      [context $index $below 0] [expr {$u * (1 - $u)}] \
                      [context $index 0 $above] [expr {$u * (1 - $u)}] \
                      [context $index 0 0] [expr {(1 - $u) * (1 - $u)}]]
    set capacitance 0.0
    foreach {table weight} $weights {
        set one_side [expr {$u * [side $table 1] + (1 - $u) * [side $table 0]}]
        set capacitance [expr {$capacitance + $weight * 2 * $one_side}]
    }
    lappend lines [format "set_layer_rc -layer %s -resistance %.5e -capacitance %.5e" $layer $resistance $capacitance]
}

# Vias: the rules carry none, so the platform's settings stand.
set channel [open $kit/setRC.tcl r]
set vias 0
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via value]} {
        lappend lines "set_layer_rc -via $via -resistance $value"
        incr vias
    }
}
close $channel
if {$vias == 0} {
    fail "no via resistance in $kit/setRC.tcl"
}

# Signals mostly run on M2 to M4 and the tree on M5 and M6.
lappend lines "set_wire_rc -signal -layers {M2 M3 M4}" "set_wire_rc -clock -layers {M5 M6}"
write_list $out/layer_rc.tcl $lines

# Settings for the layout scripts
# SLVT enters only through timing repair, and the share check and swap keep it under the cap.
set slvt_cap_pct 28
set settings [list "# Written by flow/tech_setup.tcl from $kit" \
    [list set TECH_DIR $out] \
    [list set TECH_LEF $tech_lef] \
    [list set SC_LEFS [list $lef(LVT) $lef(RVT) $lef(SLVT)]] \
    [list set MACRO_LEFS [list $macro_lef]] \
    [list set SC_GDS [list $gds(LVT) $gds(RVT) $gds(SLVT)]] \
    [list set LIBS_SLOW $all(slow)] \
    [list set LIBS_TYPICAL $all(typical)] \
    [list set LIBS_FAST $all(fast)] \
    [list set LIBS_SYNTHESIS $synthesis_libs] \
    [list set MACRO_LIBS [list $macro_lib]] \
    [list set MACRO_CELLS [list $macro]] \
    [list set DONT_USE_CELLS $dont_use_patterns] \
    [list set SYNTHESIS_DONT_USE $synthesis_dont_use] \
    [list set CTS_ROOT_BUFFER $cts_root] \
    [list set CTS_BUFFERS $cts_buffers] \
    [list set CTS_LEAF_BUFFER $cts_leaf] \
    [list set CLOCK_GATE_CELL $clock_gate] \
    [list set RESET_SYNC_FLOP $reset_sync_flop] \
    [list set SCAN_TWINS $scan_twins] \
    [list set HOLD_BUFFERS $hold_buffers] \
    [list set TIE_HIGH $tie_high] \
    [list set TIE_LOW $tie_low] \
    [list set FILL_CELLS $fill_cells] \
    [list set DECAP_CELLS $decap_cells] \
    [list set TAP_CELL $tap_cell] \
    [list set ENDCAP_CELL $tap_cell] \
    [list set TAP_DISTANCE_UM $tap_distance_um] \
    [list set SITE $site] \
    [list set LAYER_RC_TCL $out/layer_rc.tcl] \
    [list set RCX_RULES $rules_file] \
    [list set SLVT_PATTERN *_ASAP7_75t_SL] \
    [list set SLVT_CAP_PCT $slvt_cap_pct]]
foreach {vt tag} $flavours {
    lappend settings [list set VT_SUFFIX($vt) _ASAP7_75t_$tag]
}
write_list $out/settings.tcl $settings

puts "tech_setup: [llength $dont_use_patterns] dont-use patterns, [llength $all(slow)] slow libraries, layer RC at each layer's occupancy, written to $out"
