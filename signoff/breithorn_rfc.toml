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
