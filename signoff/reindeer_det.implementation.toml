# the routed die holds about 120,000 cells with the fillers, and the decks take time by core area
patience = 2

# release 1.4 is the flow from synthesis with the block's own fill in its layout. Another layout is judged
# with -D pnr=FOLDER.
[vars]
pnr = "build/pnr"

[files]
synth = "build/synth/reindeer_det.v"
def = "$pnr/final.def"
gds = "$pnr/final.gds"

# ports without a budget of the specification
[[timing.port]]
name = ["pix_clk", "hclk", "pix_rst_n", "scan_en", "test_mode", "mbist_start"]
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
scheme = "synchroniser"
from = ["mbist_start"]
reason = "asynchronous level from outside, through sync_2ff on pix_clk into the memory test sequencer"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_sequencer.busy", "u_mbist_sequencer.done", "u_mbist_sequencer.held"]
reason = "memory test status levels, each through sync_2ff into hclk for MBIST_STATUS and STATUS"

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

[[crossing]]
scheme = "qualified"
from = ["u_mbist_sequencer.flags"]
reason = "loaded on pix_clk only as done rises and then held, and taken on hclk only while the synchronized done is high"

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
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/sram_1p256_fault.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/models/sram_1p_fault.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# the outline frozen with the RTL of release 2.0: 54% starting utilization at 1.5:1 for the frozen netlist;
# the locked limits bound its area, and these its sides
[[goal]]
figure = "die_width_um"
min = 1823.03
max = 1823.05

[[goal]]
figure = "die_height_um"
min = 1224.71
max = 1224.73

# hand-off views: the committed copies must equal those that make views has just built, and the
# sums of GDS, SPEF and netlist stand in for those files
[[rebuilt]]
committed = "views/*.lef"
built = "$pnr/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "$pnr/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "$pnr/views/*.sdc"

[[rebuilt]]
committed = "views/SHA256SUMS"
built = "$pnr/views/SHA256SUMS"

# faults of the project's own checks, whose commands run on files already built. make's -o keeps the
# copy from rebuilding the layout that those files come from.
[[fault]]
name = "scan_chain_cut"
build = "python3 scripts/scan_shift.py cut build/pnr/final.v build/pnr/final.v"
command = "make -o build/pnr/final.v scan-sim GATE_NETLIST=build/pnr/final.v"
says = "breaks after"
needs = ["build/pnr/final.v"]

[[fault]]
name = "scan_enable_held"
build = "python3 scripts/scan_shift.py hold build/pnr/final.v build/pnr/final.v"
command = "make -o build/pnr/final.v scan-sim GATE_NETLIST=build/pnr/final.v"
says = "scan-sim: FAIL"
needs = ["build/pnr/final.v"]

[[fault]]
name = "evt_valid_without_reset"
build = "python3 scripts/four_state.py build/pnr/final.v build/pnr/final.v"
command = "make -o build/pnr/final.v four-state GATE_NETLIST=build/pnr/final.v FOUR_STATE_VIEWS=netlist FOUR_STATE_SEEDS=1"
says = "evt_valid unknown"
needs = ["build/pnr/final.v"]
release = true

[[fault]]
name = "cf1_flipped"
build = "python3 tests/faults/flip_macro.py build/pnr/final.def u_predictor.u_cf1.u_macro"
command = "make -o build/pnr/final.def floorplan-check PNR=build/pnr CHECK_DEF=build/pnr/final.def"
says = "FAIL  macro        CF1"
needs = ["build/pnr/final.def"]

[[fault]]
name = "clock_report_without_tree"
build = "cp build/pnr/6_place.def build/pnr/final.def"
command = "make -o build/pnr/final.def clock-report PNR=build/pnr"
says = "has no clock tree"
needs = ["build/pnr/final.def", "build/pnr/6_place.def"]

[[fault]]
name = "stream_without_tech_lef"
patch = "tests/faults/stream_without_tech_lef.patch"
command = "rm -f build/pnr/final.gds build/pnr/streamed.gds && make -o build/pnr/final.def build/pnr/final.gds PNR=build/pnr"
says = "stream: FAIL"
needs = ["build/pnr/final.def"]

# model and vectors
[[fault]]
name = "model_column_sum_mask"
patch = "tests/faults/model_column_sum_mask.patch"
command = "make cases-check"
says = "window energy"

[[fault]]
name = "model_root_choice"
patch = "tests/faults/model_root_choice.patch"
command = "make cases-check"
says = "root sweep"

[[fault]]
name = "case_event_word"
patch = "tests/faults/cases_event_word.patch"
command = "make cases-check"
says = "detector/events.hex: differs"

# the counters' unit bench, which reaches carries that the testbench cannot
[[fault]]
name = "event_carry_stuck"
patch = "tests/faults/event_carry_stuck.patch"
command = "make unit-counters"
says = "event_count mismatch"

[[fault]]
name = "frame_carry_bit12_stuck"
patch = "tests/faults/frame_carry_bit12_stuck.patch"
command = "make unit-counters"
says = "frame_count mismatch"

# the drop count's stop, which only a unit bench reaches
[[fault]]
name = "drop_stop_removed"
patch = "tests/faults/drop_stop_removed.patch"
command = "make unit-drop-count"
says = "drop_count moved after the stop"

# the memory test of the 1P 256x64 macro, whose fault model puts every fault but alias on the highest compared bit
[[fault]]
name = "collar_1p_top_bit_dropped"
patch = "tests/faults/collar_1p_top_bit_dropped.patch"
command = "make unit-mbist-1p256"
says = "collar errors in none, expected in lb rl0 rl1 cs"

# a frame taller than the line tag's range, which only a block bench drives; it also kills the sign-off's mutant
# of the flag's frame-start condition
[[fault]]
name = "tall_flag_never_set"
patch = "tests/faults/tall_flag_never_set.patch"
command = "make block-tall"
says = "differ from the model in count or digest, the first is 4094"

# a low of mbist_start that is over before the sequencer's next decision, which only a block bench drives
[[fault]]
name = "mbist_abort_forgotten"
patch = "tests/faults/mbist_abort_forgotten.patch"
command = "make block-mbist-abort"
says = "the aborted test must not end"

# a register bank that loads half a cycle early, which the testbench cannot see
[[fault]]
name = "zone_init_gate_inverted"
patch = "tests/faults/zone_init_gate_inverted.patch"
command = "make unit-register-edge"
says = "staged_zone_init moved before the load edge"

# the pending set's clock gate on a registered APPLY, which the apply tests of the testbench see as a lost set
[[fault]]
name = "pending_set_enable_late"
patch = "tests/faults/pending_set_enable_late.patch"
command = "make bench"
says = "bench test=perframe,applytiming: FAIL"

# the line memories' schedule, at the 1P macro pins and the units' outputs
[[fault]]
name = "lb_read_one_word_late"
patch = "tests/faults/lb_read_one_word_late.patch"
command = "make unit-schedule"
says = "LB: read of word 0 at the slot of column 0 line 0 frame 0, expected a read of word 1"

[[fault]]
name = "rl_write_on_even_column"
patch = "tests/faults/rl_write_on_even_column.patch"
command = "make unit-schedule"
says = "RL0: write of word 1 at the slot of column 0 line 0 frame 0, expected a read of word 1"

[[fault]]
name = "cs_write_halves_swapped"
patch = "tests/faults/cs_write_halves_swapped.patch"
command = "make unit-schedule"
says = "CS: word 0 written as"

# the block after a line that ends on an even column
[[fault]]
name = "lb_slot_parity_toggle"
patch = "tests/faults/lb_slot_parity_toggle.patch"
command = "make block-evenline"
says = "events of frame 3:"

# the evenline case's generator
[[fault]]
name = "evenline_line_ends_odd"
patch = "tests/faults/evenline_line_ends_odd.patch"
command = "make cases-check"
says = "evenline: self-check failed"

# test mode and the mutant proof
[[fault]]
name = "reset_bypass_rtl"
patch = "tests/faults/reset_sync_no_bypass.patch"
command = "make test-mode TEST_MODE_VIEWS=rtl"
says = "test-mode rtl: FAIL"

[[fault]]
name = "reset_bypass_netlist"
build = "python3 tests/faults/drop_test_mode_bypass.py build/pnr/final.v"
command = "make test-mode TEST_MODE_VIEWS=netlist GATE_NETLIST=build/pnr/final.v"
says = "test-mode netlist: FAIL"
needs = ["build/pnr/final.v"]
release = true

[[fault]]
name = "booth_lost_carry"
patch = "tests/faults/booth_lost_carry.patch"
command = "make mutant-proof"
says = "forward: different"

# the predictor's registered flags against the release 1.1 terms
[[fault]]
name = "swap_from_e0_zone"
patch = "tests/faults/swap_from_e0_zone.patch"
command = "make flag-proof"
says = "flag-proof swap: FAIL, swap_equal fails"

# hand-off view checks, each on a view damaged in place; the checks have no prerequisites and read
# the routed database and the views' SPEF files
[[fault]]
name = "liberty_arc_shifted"
build = "python3 scripts/view_faults.py liberty build/pnr/views/reindeer_det_slow.lib build/pnr/views/reindeer_det_slow.lib"
command = "make check-liberty PNR=build/pnr"
says = "check_liberty: FAIL"
needs = ["build/pnr/11_final.odb", "build/pnr/views/reindeer_det_slow.spef", "build/pnr/views/reindeer_det_fast.spef"]
release = true

[[fault]]
name = "lef_pin_moved"
build = "python3 scripts/view_faults.py lef build/pnr/views/reindeer_det.lef build/pnr/views/reindeer_det.lef"
command = "make check-lef PNR=build/pnr"
says = "check_lef: FAIL"
needs = ["build/pnr/final.def"]

[[fault]]
name = "sdc_view_budget"
build = "python3 scripts/view_faults.py sdc build/pnr/views/reindeer_det_func.sdc build/pnr/views/reindeer_det_func.sdc"
command = "make check-sdc-views PNR=build/pnr"
says = "func both FAIL"
needs = ["build/pnr/11_final.odb", "build/pnr/views/reindeer_det_slow.spef", "build/pnr/views/reindeer_det_fast.spef"]
release = true

[[fault]]
name = "pin_moved"
build = "python3 scripts/view_faults.py lef build/pnr/views/reindeer_det.lef build/pnr/views/reindeer_det.lef"
command = "make pin-check"
says = "evt_ready is at"
needs = ["build/pnr/views/reindeer_det.lef"]

# the block's own fill: the density report must fail on the GDS without its Activ fill
[[fault]]
name = "activ_fill_left_out"
build = "cp build/pnr/streamed.gds build/pnr/final.gds"
command = "make density DENSITY_GDS=build/pnr/final.gds"
says = "density_report: outside the rules: Activ"
needs = ["build/pnr/final.gds", "build/pnr/streamed.gds"]

[[fault]]
name = "gds_byte_flipped"
build = "python3 scripts/view_faults.py byte build/pnr/views/reindeer_det.gds build/pnr/views/flipped.gds && mv build/pnr/views/flipped.gds build/pnr/views/reindeer_det.gds"
command = "make view-sums PNR=build/pnr"
says = "reindeer_det.gds differs"
needs = ["build/pnr/views/reindeer_det.gds", "build/pnr/views/reindeer_det_slow.spef", "build/pnr/views/reindeer_det_fast.spef",
         "build/pnr/views/reindeer_det.v"]

# a repair round must fail, and save nothing, when a target is out of reach; it starts from a copy of the filled
# database in a folder of its own
[[fault]]
name = "eco_unreachable_target"
patch = "tests/faults/eco_unreachable_target.patch"
command = "mkdir -p build/eco-fault && cp build/pnr/10_fill.odb build/eco-fault/ && make -o build/eco-fault/10_fill.odb build/eco-fault/10_eco_1.odb PNR=build/eco-fault"
says = "ECO failed: setup below target"
needs = ["build/pnr/10_fill.odb"]
release = true
