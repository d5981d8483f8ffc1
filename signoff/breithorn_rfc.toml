include = "signoff/breithorn_rfc.limits.toml"
design = "design.json"
# The timing audit of one mode (constraints, exceptions, clocks) ran past the default one-hour
# time-out on release 3.0's layout in an eight-thread run, so every time-out is tripled.
patience = 3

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
sources.VDD = [["M9", 27.460, 12.000], ["M9", 27.460, 14.000], ["M9", 27.460, 16.000], ["M9", 27.460, 18.000], ["M9", 27.460, 20.000], ["M9", 27.460, 22.000], ["M9", 27.460, 24.000], ["M9", 27.460, 26.000], ["M9", 27.460, 28.000], ["M9", 22.060, 12.000], ["M9", 22.060, 14.000], ["M9", 22.060, 16.000], ["M9", 22.060, 18.000], ["M9", 22.060, 20.000], ["M9", 22.060, 22.000], ["M9", 22.060, 24.000], ["M9", 22.060, 26.000], ["M9", 22.060, 28.000], ["M9", 16.660, 12.000], ["M9", 16.660, 14.000], ["M9", 16.660, 16.000], ["M9", 16.660, 18.000], ["M9", 16.660, 20.000], ["M9", 16.660, 22.000], ["M9", 16.660, 24.000], ["M9", 16.660, 26.000], ["M9", 16.660, 28.000], ["M9", 103.060, 12.000], ["M9", 103.060, 14.000], ["M9", 103.060, 16.000], ["M9", 103.060, 18.000], ["M9", 103.060, 20.000], ["M9", 103.060, 22.000], ["M9", 103.060, 24.000], ["M9", 103.060, 26.000], ["M9", 103.060, 28.000], ["M9", 97.660, 12.000], ["M9", 97.660, 14.000], ["M9", 97.660, 16.000], ["M9", 97.660, 18.000], ["M9", 97.660, 20.000], ["M9", 97.660, 22.000], ["M9", 97.660, 24.000], ["M9", 97.660, 26.000], ["M9", 97.660, 28.000], ["M9", 92.260, 12.000], ["M9", 92.260, 14.000], ["M9", 92.260, 16.000], ["M9", 92.260, 18.000], ["M9", 92.260, 20.000], ["M9", 92.260, 22.000], ["M9", 92.260, 24.000], ["M9", 92.260, 26.000], ["M9", 92.260, 28.000], ["M9", 65.260, 52.000], ["M9", 65.260, 54.000], ["M9", 65.260, 56.000], ["M9", 65.260, 58.000], ["M9", 65.260, 60.000], ["M9", 65.260, 62.000], ["M9", 65.260, 64.000], ["M9", 65.260, 66.000], ["M9", 65.260, 68.000], ["M9", 59.860, 52.000], ["M9", 59.860, 54.000], ["M9", 59.860, 56.000], ["M9", 59.860, 58.000], ["M9", 59.860, 60.000], ["M9", 59.860, 62.000], ["M9", 59.860, 64.000], ["M9", 59.860, 66.000], ["M9", 59.860, 68.000], ["M9", 54.460, 52.000], ["M9", 54.460, 54.000], ["M9", 54.460, 56.000], ["M9", 54.460, 58.000], ["M9", 54.460, 60.000], ["M9", 54.460, 62.000], ["M9", 54.460, 64.000], ["M9", 54.460, 66.000], ["M9", 54.460, 68.000], ["M9", 27.460, 92.000], ["M9", 27.460, 94.000], ["M9", 27.460, 96.000], ["M9", 27.460, 98.000], ["M9", 27.460, 100.000], ["M9", 27.460, 102.000], ["M9", 27.460, 104.000], ["M9", 27.460, 106.000], ["M9", 27.460, 108.000], ["M9", 22.060, 92.000], ["M9", 22.060, 94.000], ["M9", 22.060, 96.000], ["M9", 22.060, 98.000], ["M9", 22.060, 100.000], ["M9", 22.060, 102.000], ["M9", 22.060, 104.000], ["M9", 22.060, 106.000], ["M9", 22.060, 108.000], ["M9", 16.660, 92.000], ["M9", 16.660, 94.000], ["M9", 16.660, 96.000], ["M9", 16.660, 98.000], ["M9", 16.660, 100.000], ["M9", 16.660, 102.000], ["M9", 16.660, 104.000], ["M9", 16.660, 106.000], ["M9", 16.660, 108.000], ["M9", 103.060, 92.000], ["M9", 103.060, 94.000], ["M9", 103.060, 96.000], ["M9", 103.060, 98.000], ["M9", 103.060, 100.000], ["M9", 103.060, 102.000], ["M9", 103.060, 104.000], ["M9", 103.060, 106.000], ["M9", 103.060, 108.000], ["M9", 97.660, 92.000], ["M9", 97.660, 94.000], ["M9", 97.660, 96.000], ["M9", 97.660, 98.000], ["M9", 97.660, 100.000], ["M9", 97.660, 102.000], ["M9", 97.660, 104.000], ["M9", 97.660, 106.000], ["M9", 97.660, 108.000], ["M9", 92.260, 92.000], ["M9", 92.260, 94.000], ["M9", 92.260, 96.000], ["M9", 92.260, 98.000], ["M9", 92.260, 100.000], ["M9", 92.260, 102.000], ["M9", 92.260, 104.000], ["M9", 92.260, 106.000], ["M9", 92.260, 108.000], ["M9", 65.260, 132.000], ["M9", 65.260, 134.000], ["M9", 65.260, 136.000], ["M9", 65.260, 138.000], ["M9", 65.260, 140.000], ["M9", 65.260, 142.000], ["M9", 65.260, 144.000], ["M9", 65.260, 146.000], ["M9", 65.260, 148.000], ["M9", 59.860, 132.000], ["M9", 59.860, 134.000], ["M9", 59.860, 136.000], ["M9", 59.860, 138.000], ["M9", 59.860, 140.000], ["M9", 59.860, 142.000], ["M9", 59.860, 144.000], ["M9", 59.860, 146.000], ["M9", 59.860, 148.000], ["M9", 54.460, 132.000], ["M9", 54.460, 134.000], ["M9", 54.460, 136.000], ["M9", 54.460, 138.000], ["M9", 54.460, 140.000], ["M9", 54.460, 142.000], ["M9", 54.460, 144.000], ["M9", 54.460, 146.000], ["M9", 54.460, 148.000], ["M9", 27.460, 172.000], ["M9", 27.460, 174.000], ["M9", 27.460, 176.000], ["M9", 27.460, 178.000], ["M9", 27.460, 180.000], ["M9", 27.460, 182.000], ["M9", 27.460, 184.000], ["M9", 27.460, 186.000], ["M9", 27.460, 188.000], ["M9", 22.060, 172.000], ["M9", 22.060, 174.000], ["M9", 22.060, 176.000], ["M9", 22.060, 178.000], ["M9", 22.060, 180.000], ["M9", 22.060, 182.000], ["M9", 22.060, 184.000], ["M9", 22.060, 186.000], ["M9", 22.060, 188.000], ["M9", 16.660, 172.000], ["M9", 16.660, 174.000], ["M9", 16.660, 176.000], ["M9", 16.660, 178.000], ["M9", 16.660, 180.000], ["M9", 16.660, 182.000], ["M9", 16.660, 184.000], ["M9", 16.660, 186.000], ["M9", 16.660, 188.000], ["M9", 103.060, 172.000], ["M9", 103.060, 174.000], ["M9", 103.060, 176.000], ["M9", 103.060, 178.000], ["M9", 103.060, 180.000], ["M9", 103.060, 182.000], ["M9", 103.060, 184.000], ["M9", 103.060, 186.000], ["M9", 103.060, 188.000], ["M9", 97.660, 172.000], ["M9", 97.660, 174.000], ["M9", 97.660, 176.000], ["M9", 97.660, 178.000], ["M9", 97.660, 180.000], ["M9", 97.660, 182.000], ["M9", 97.660, 184.000], ["M9", 97.660, 186.000], ["M9", 97.660, 188.000], ["M9", 92.260, 172.000], ["M9", 92.260, 174.000], ["M9", 92.260, 176.000], ["M9", 92.260, 178.000], ["M9", 92.260, 180.000], ["M9", 92.260, 182.000], ["M9", 92.260, 184.000], ["M9", 92.260, 186.000], ["M9", 92.260, 188.000]]
sources.VSS = [["M9", 67.960, 12.000], ["M9", 67.960, 14.000], ["M9", 67.960, 16.000], ["M9", 67.960, 18.000], ["M9", 67.960, 20.000], ["M9", 67.960, 22.000], ["M9", 67.960, 24.000], ["M9", 67.960, 26.000], ["M9", 67.960, 28.000], ["M9", 62.560, 12.000], ["M9", 62.560, 14.000], ["M9", 62.560, 16.000], ["M9", 62.560, 18.000], ["M9", 62.560, 20.000], ["M9", 62.560, 22.000], ["M9", 62.560, 24.000], ["M9", 62.560, 26.000], ["M9", 62.560, 28.000], ["M9", 57.160, 12.000], ["M9", 57.160, 14.000], ["M9", 57.160, 16.000], ["M9", 57.160, 18.000], ["M9", 57.160, 20.000], ["M9", 57.160, 22.000], ["M9", 57.160, 24.000], ["M9", 57.160, 26.000], ["M9", 57.160, 28.000], ["M9", 24.760, 52.000], ["M9", 24.760, 54.000], ["M9", 24.760, 56.000], ["M9", 24.760, 58.000], ["M9", 24.760, 60.000], ["M9", 24.760, 62.000], ["M9", 24.760, 64.000], ["M9", 24.760, 66.000], ["M9", 24.760, 68.000], ["M9", 19.360, 52.000], ["M9", 19.360, 54.000], ["M9", 19.360, 56.000], ["M9", 19.360, 58.000], ["M9", 19.360, 60.000], ["M9", 19.360, 62.000], ["M9", 19.360, 64.000], ["M9", 19.360, 66.000], ["M9", 19.360, 68.000], ["M9", 13.960, 52.000], ["M9", 13.960, 54.000], ["M9", 13.960, 56.000], ["M9", 13.960, 58.000], ["M9", 13.960, 60.000], ["M9", 13.960, 62.000], ["M9", 13.960, 64.000], ["M9", 13.960, 66.000], ["M9", 13.960, 68.000], ["M9", 105.760, 52.000], ["M9", 105.760, 54.000], ["M9", 105.760, 56.000], ["M9", 105.760, 58.000], ["M9", 105.760, 60.000], ["M9", 105.760, 62.000], ["M9", 105.760, 64.000], ["M9", 105.760, 66.000], ["M9", 105.760, 68.000], ["M9", 100.360, 52.000], ["M9", 100.360, 54.000], ["M9", 100.360, 56.000], ["M9", 100.360, 58.000], ["M9", 100.360, 60.000], ["M9", 100.360, 62.000], ["M9", 100.360, 64.000], ["M9", 100.360, 66.000], ["M9", 100.360, 68.000], ["M9", 94.960, 52.000], ["M9", 94.960, 54.000], ["M9", 94.960, 56.000], ["M9", 94.960, 58.000], ["M9", 94.960, 60.000], ["M9", 94.960, 62.000], ["M9", 94.960, 64.000], ["M9", 94.960, 66.000], ["M9", 94.960, 68.000], ["M9", 67.960, 92.000], ["M9", 67.960, 94.000], ["M9", 67.960, 96.000], ["M9", 67.960, 98.000], ["M9", 67.960, 100.000], ["M9", 67.960, 102.000], ["M9", 67.960, 104.000], ["M9", 67.960, 106.000], ["M9", 67.960, 108.000], ["M9", 62.560, 92.000], ["M9", 62.560, 94.000], ["M9", 62.560, 96.000], ["M9", 62.560, 98.000], ["M9", 62.560, 100.000], ["M9", 62.560, 102.000], ["M9", 62.560, 104.000], ["M9", 62.560, 106.000], ["M9", 62.560, 108.000], ["M9", 57.160, 92.000], ["M9", 57.160, 94.000], ["M9", 57.160, 96.000], ["M9", 57.160, 98.000], ["M9", 57.160, 100.000], ["M9", 57.160, 102.000], ["M9", 57.160, 104.000], ["M9", 57.160, 106.000], ["M9", 57.160, 108.000], ["M9", 24.760, 132.000], ["M9", 24.760, 134.000], ["M9", 24.760, 136.000], ["M9", 24.760, 138.000], ["M9", 24.760, 140.000], ["M9", 24.760, 142.000], ["M9", 24.760, 144.000], ["M9", 24.760, 146.000], ["M9", 24.760, 148.000], ["M9", 19.360, 132.000], ["M9", 19.360, 134.000], ["M9", 19.360, 136.000], ["M9", 19.360, 138.000], ["M9", 19.360, 140.000], ["M9", 19.360, 142.000], ["M9", 19.360, 144.000], ["M9", 19.360, 146.000], ["M9", 19.360, 148.000], ["M9", 13.960, 132.000], ["M9", 13.960, 134.000], ["M9", 13.960, 136.000], ["M9", 13.960, 138.000], ["M9", 13.960, 140.000], ["M9", 13.960, 142.000], ["M9", 13.960, 144.000], ["M9", 13.960, 146.000], ["M9", 13.960, 148.000], ["M9", 105.760, 132.000], ["M9", 105.760, 134.000], ["M9", 105.760, 136.000], ["M9", 105.760, 138.000], ["M9", 105.760, 140.000], ["M9", 105.760, 142.000], ["M9", 105.760, 144.000], ["M9", 105.760, 146.000], ["M9", 105.760, 148.000], ["M9", 100.360, 132.000], ["M9", 100.360, 134.000], ["M9", 100.360, 136.000], ["M9", 100.360, 138.000], ["M9", 100.360, 140.000], ["M9", 100.360, 142.000], ["M9", 100.360, 144.000], ["M9", 100.360, 146.000], ["M9", 100.360, 148.000], ["M9", 94.960, 132.000], ["M9", 94.960, 134.000], ["M9", 94.960, 136.000], ["M9", 94.960, 138.000], ["M9", 94.960, 140.000], ["M9", 94.960, 142.000], ["M9", 94.960, 144.000], ["M9", 94.960, 146.000], ["M9", 94.960, 148.000], ["M9", 67.960, 172.000], ["M9", 67.960, 174.000], ["M9", 67.960, 176.000], ["M9", 67.960, 178.000], ["M9", 67.960, 180.000], ["M9", 67.960, 182.000], ["M9", 67.960, 184.000], ["M9", 67.960, 186.000], ["M9", 67.960, 188.000], ["M9", 62.560, 172.000], ["M9", 62.560, 174.000], ["M9", 62.560, 176.000], ["M9", 62.560, 178.000], ["M9", 62.560, 180.000], ["M9", 62.560, 182.000], ["M9", 62.560, 184.000], ["M9", 62.560, 186.000], ["M9", 62.560, 188.000], ["M9", 57.160, 172.000], ["M9", 57.160, 174.000], ["M9", 57.160, 176.000], ["M9", 57.160, 178.000], ["M9", 57.160, 180.000], ["M9", 57.160, 182.000], ["M9", 57.160, 184.000], ["M9", 57.160, 186.000], ["M9", 57.160, 188.000]]

# Release 3.0 targets beyond the limits: setup at SS for margin that later metal-only ECOs can spend,
# and hold at FF for a parent that times the slice flat, which was seen to lose 4 to 6 ps
[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.010
