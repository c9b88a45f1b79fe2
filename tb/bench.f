+define+FUNCTIONAL
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sram_1p_256x64.sv
rtl/sram_1p_64x64.sv
rtl/mbist_sequencer.sv
rtl/mbist_collar_1p.sv
rtl/pixel_input.sv
rtl/line_buffer.sv
rtl/booth_partial_products.sv
rtl/csa_3to2.sv
rtl/csa_4to2.sv
rtl/csa_tree.sv
rtl/predictor.sv
rtl/residual_lines.sv
rtl/matched_filter.sv
rtl/sqrt_nonrestoring.sv
rtl/noise_estimator.sv
rtl/detector.sv
rtl/event_queue.sv
rtl/ahb_regs.sv
rtl/config_sync.sv
rtl/reindeer_det.sv
tb/models/sram_1p256_fault.sv
tb/models/sram_1p_fault.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tb/models/sg13g2_slgcp_1.v
tb/reindeer_det_tb.sv
