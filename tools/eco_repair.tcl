# Setup repair of a functional ECO before routing, sourced by flow/eco1_patch.tcl once the patch's
# own cells are repaired. The router's own options keep it to a few cells of the failing paths, in
# place, so that the release's placement stays as it was.
repair_timing -setup -setup_margin $::eco1_setup_margin -skip_pin_swap -few_cells -skip_cell_moves
