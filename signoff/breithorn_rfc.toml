include = "signoff/breithorn_rfc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/breithorn_rfc.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["model/fakeram7_128x64.sv"]

# Register port between cfg_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.cfg_req_q", "u_csr.core_ack_q"]
reason = "the request and acknowledge levels of the register port, each through a two-flop rfc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_csr.req_we_q", "u_csr.req_address_q", "u_csr.req_wdata_q", "u_csr.read_word_q"]
reason = "held request fields and read word, stable while the synchronized level that enables their capture is high"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset is asserted at once and released through its own rfc_reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode takes each reset pin past its synchronizer straight to the registers, so that the tester controls it"

# Scan is inserted in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and are stitched into chains after the floorplan, and the SE pins of the clock gates that synthesis infers are joined to test_mode then"

# Power and IR drop over the workload's full-load window, at the typical corner
# The sources are the feed points under the parent's bumps that make pdn writes to bump_sites.txt;
# make power-sources-check compares the two.
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
sources.VDD = [["M9", 19.360, 20.000], ["M9", 105.760, 20.000], ["M9", 94.960, 20.000], ["M9", 62.560, 60.000], ["M9", 19.360, 100.000], ["M9", 105.760, 100.000], ["M9", 94.960, 100.000], ["M9", 62.560, 140.000], ["M9", 19.360, 180.000], ["M9", 105.760, 180.000], ["M9", 94.960, 180.000]]
sources.VSS = [["M9", 67.960, 20.000], ["M9", 57.160, 20.000], ["M9", 24.760, 60.000], ["M9", 13.960, 60.000], ["M9", 100.360, 60.000], ["M9", 67.960, 100.000], ["M9", 57.160, 100.000], ["M9", 24.760, 140.000], ["M9", 13.960, 140.000], ["M9", 100.360, 140.000], ["M9", 67.960, 180.000], ["M9", 57.160, 180.000]]
