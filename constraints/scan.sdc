# Scan ports, in every mode

# A chain stays within one clock domain, so each scan port takes the clock of the registers on its
# chain, at 30% of that clock's period. Until the chains are stitched the ports reach no register and
# take core_clk, as scan_en always does.
set cfg_registers [lmap cell [all_registers -clock cfg_clk -cells] {get_full_name $cell}]
foreach port [get_ports {scan_en scan_in* scan_out*}] {
    set clock core_clk
    set input [expr {[get_property $port direction] eq "input"}]
    if {[get_full_name $port] ne "scan_en"} {
        if {$input} {
            set chain [get_fanout -from $port -endpoints_only -only_cells]
        } else {
            set chain [get_fanin -to $port -startpoints_only -only_cells]
        }
        foreach cell $chain {
            if {[get_full_name $cell] in $cfg_registers} {
                set clock cfg_clk
            }
        }
    }
    set budget [expr {0.3 * [get_property [get_clocks $clock] period]}]
    if {$input} {
        set_input_delay {*}[at_mean_arrival $clock] -max $budget $port
        set_input_delay {*}[at_mean_arrival $clock] -min 0 $port
    } else {
        set_output_delay {*}[at_mean_arrival $clock] -max $budget $port
        set_output_delay {*}[at_mean_arrival $clock] -min 0 $port
    }
}
