include = "signoff/reindeer_det.limits.toml"
design = "design.json"
# the routed die holds about 120,000 cells with the fillers, and the decks take time by core area
patience = 2

# a trial layout is judged with -D pnr=FOLDER
[vars]
pnr = "build/pnr"

[files]
synth = "build/synth/reindeer_det.v"
def = "$pnr/final.def"
gds = "$pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# ports without a budget of the specification
[[timing.port]]
name = ["pix_clk", "hclk", "pix_rst_n", "scan_en", "test_mode"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[crossing]]
scheme = "reset"
from = ["pix_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through reset_sync on pix_clk"

[[crossing]]
scheme = "synchroniser"
from = [
    "u_config_sync.apply_req", "u_config_sync.snapshot_req", "u_config_sync.zone_read_req", "u_config_sync.zone_reset_req",
    "u_config_sync.apply_ack", "u_config_sync.snapshot_ack", "u_config_sync.zone_read_ack", "u_config_sync.zone_reset_ack",
    "u_config_sync.pix_alive", "u_config_sync.cfg_ready",
]
reason = "four-phase request and acknowledge levels and the pixel-domain status flags, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.hold_set", "u_config_sync.zone_sel_hold"]
reason = "held stable while the apply or zone read handshake is open, and taken on pix_clk by enables that follow the synchronized request"

[[crossing]]
scheme = "qualified"
from = [
    "u_config_sync.pix_event_count", "u_config_sync.pix_drop_count", "u_config_sync.pix_frame_count",
    "u_config_sync.pix_zone_data",
]
reason = "held stable while the snapshot or zone read handshake is open, and taken on hclk by enables that follow the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after a first global placement"

[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "the AHB-Lite slave has no wait states and always answers OKAY"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ transfers are taken alike, so only htrans[1] is decoded"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[power]
workload = "test=workload"

# the outline frozen with the RTL: 54% starting utilization at 1.5:1 for the frozen netlist; the locked
# limits bound its area, and these its sides
[[goal]]
figure = "die_width_um"
min = 1959.35
max = 1959.37

[[goal]]
figure = "die_height_um"
min = 1315.43
max = 1315.45
