# Release 1.1: the demotion-bound ECO on the routed release 1.0 database. The limits are the
# release's; the bench and the RTL and equivalence checks read the patched copy that make builds
# in build/eco1/src, and the layout is the ECO's.
include = "signoff/breithorn_rfc.limits.toml"
design = "eco/breithorn_rfc_eco1.json"

[files]
synth = "build/eco1/synth/breithorn_rfc.v"
def = "build/eco1/pnr/final.def"
gds = "build/eco1/pnr/final.gds"

# A due demotion waits at most 51 cycles when no fill waits for the cache write port; the
# specification's scheduler section derives the bound.
[[goal]]
figure = "bench_max_demotion_wait"
max = 51

# Against the signed-off release 1.0 layout. Every other cell of the release keeps its place and
# orientation, and the clock tree is the release's. The ECO removes the cells whose logic the patch
# replaced, and legalizing the patch's cells and the ECO stage's buffers moved some neighbours.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "removed: logic of the changed registers that the patched cones replace; moved: neighbours that legalizing the patch's new and resized cells shifted by a few sites"
# begin of the cells that the ECO removed or moved, written by flow/eco1_frozen_list.py
# 155 removed, 51 moved
except = [
  "_050645_",  # removed
  "_050649_",  # removed
  "_050656_",  # removed
  "_050663_",  # removed
  "_050665_",  # removed
  "_050677_",  # removed
  "_050680_",  # removed
  "_050681_",  # removed
  "_050690_",  # removed
  "_050700_",  # removed
  "_050708_",  # removed
  "_050709_",  # removed
  "_050712_",  # removed
  "_050713_",  # removed
  "_050714_",  # removed
  "_050718_",  # removed
  "_050719_",  # removed
  "_050793_",  # removed
  "_050839_",  # removed
  "_050844_",  # removed
  "_050871_",  # removed
  "_050872_",  # removed
  "_050876_",  # removed
  "_050880_",  # removed
  "_050881_",  # removed
  "_050882_",  # removed
  "_050883_",  # removed
  "_050884_",  # removed
  "_050885_",  # removed
  "_050886_",  # removed
  "_050889_",  # removed
  "_050900_",  # removed
  "_051008_",  # removed
  "_051010_",  # removed
  "_051011_",  # removed
  "_051062_",  # removed
  "_051063_",  # removed
  "_051064_",  # removed
  "_051065_",  # removed
  "_051073_",  # removed
  "_051074_",  # removed
  "_051084_",  # removed
  "_051085_",  # removed
  "_051116_",  # removed
  "_051117_",  # removed
  "_051118_",  # removed
  "_051136_",  # removed
  "_051161_",  # removed
  "_051167_",  # removed
  "_051168_",  # removed
  "_051175_",  # removed
  "_051176_",  # removed
  "_051177_",  # removed
  "_051203_",  # removed
  "_051204_",  # removed
  "_051205_",  # removed
  "_051208_",  # removed
  "_051209_",  # removed
  "_051210_",  # removed
  "_051211_",  # removed
  "_051212_",  # removed
  "_051213_",  # removed
  "_051214_",  # removed
  "_051218_",  # removed
  "_051219_",  # removed
  "_051220_",  # removed
  "_051221_",  # removed
  "_051223_",  # removed
  "_051224_",  # removed
  "_051252_",  # removed
  "_051268_",  # removed
  "_051281_",  # removed
  "_051283_",  # removed
  "_051285_",  # removed
  "_051291_",  # removed
  "_051299_",  # removed
  "_051301_",  # removed
  "_051302_",  # removed
  "_051308_",  # removed
  "_051322_",  # removed
  "_051323_",  # removed
  "_051324_",  # removed
  "_051325_",  # removed
  "_051333_",  # removed
  "_051334_",  # removed
  "_051341_",  # removed
  "_051346_",  # removed
  "_051347_",  # removed
  "_051348_",  # removed
  "_051350_",  # removed
  "_051372_",  # removed
  "_051374_",  # removed
  "_051375_",  # removed
  "_051376_",  # removed
  "_051377_",  # removed
  "_051378_",  # removed
  "_051381_",  # removed
  "_051382_",  # removed
  "_051383_",  # removed
  "_051384_",  # removed
  "_051387_",  # removed
  "_055658_",  # removed
  "_055666_",  # removed
  "_055675_",  # removed
  "_055676_",  # removed
  "_055677_",  # removed
  "_055695_",  # removed
  "_055704_",  # removed
  "_055705_",  # removed
  "_055706_",  # removed
  "_055715_",  # removed
  "_055725_",  # removed
  "_055732_",  # removed
  "_055742_",  # removed
  "_055743_",  # removed
  "_055744_",  # removed
  "_055753_",  # removed
  "_055762_",  # removed
  "_055764_",  # removed
  "_055770_",  # removed
  "_055779_",  # removed
  "_055780_",  # removed
  "_055781_",  # removed
  "_055782_",  # removed
  "_055789_",  # removed
  "_055790_",  # removed
  "_055791_",  # removed
  "_055792_",  # removed
  "_055793_",  # removed
  "_055797_",  # removed
  "_055801_",  # removed
  "_055802_",  # removed
  "_055803_",  # removed
  "_055805_",  # removed
  "_055808_",  # removed
  "_055809_",  # removed
  "_055813_",  # removed
  "_055818_",  # removed
  "_055829_",  # removed
  "_055830_",  # removed
  "_055831_",  # removed
  "_055838_",  # removed
  "_055847_",  # removed
  "_057166_",  # removed
  "_057167_",  # removed
  "_057168_",  # removed
  "_057621_",  # removed
  "_057652_",  # removed
  "_057736_",  # removed
  "_057741_",  # removed
  "_057742_",  # removed
  "_057746_",  # removed
  "rebuffer10015",  # removed
  "rebuffer10091",  # removed
  "rebuffer4143",  # removed
  "_049295_",  # moved
  "_049301_",  # moved
  "_049312_",  # moved
  "_049334_",  # moved
  "_049355_",  # moved
  "_049383_",  # moved
  "_049568_",  # moved
  "_049572_",  # moved
  "_049609_",  # moved
  "_050505_",  # moved
  "_050508_",  # moved
  "_050618_",  # moved
  "_050641_",  # moved
  "_050648_",  # moved
  "_050658_",  # moved
  "_050794_",  # moved
  "_050855_",  # moved
  "_050861_",  # moved
  "_050866_",  # moved
  "_050875_",  # moved
  "_050943_",  # moved
  "_050963_",  # moved
  "_051005_",  # moved
  "_051019_",  # moved
  "_051137_",  # moved
  "_051142_",  # moved
  "_051148_",  # moved
  "_051216_",  # moved
  "_051227_",  # moved
  "_051243_",  # moved
  "_051245_",  # moved
  "_051251_",  # moved
  "_051286_",  # moved
  "_051287_",  # moved
  "_051321_",  # moved
  "_051342_",  # moved
  "_051343_",  # moved
  "_051349_",  # moved
  "_051363_",  # moved
  "_054616_",  # moved
  "_054618_",  # moved
  "_054620_",  # moved
  "_055641_",  # moved
  "_055689_",  # moved
  "rebuffer185",  # moved
  "rebuffer9919",  # moved
  "u_sched.far_count_q[22]$_SDFFE_PP0P_",  # moved
  "u_sched.far_count_q[6]$_SDFFE_PP0P_",  # moved
  "u_sched.nonload_pending_q[12]$_SDFF_PP0_",  # moved
  "u_sched.nonload_pending_q[1]$_SDFF_PP0_",  # moved
  "u_sched.slot_warp_q[3]$_DFFE_PP_",  # moved
]
# end of the cells that the ECO removed or moved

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
