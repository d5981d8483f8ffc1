# Netlist update of the functional ECO, sourced by flow/eco1_patch.tcl: the router's own command
# brings the new netlist's logic into the loaded database.
update_netlist $::eco1_netlist
