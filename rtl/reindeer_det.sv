module reindeer_det #(
  parameter int TAPS = 8
) (
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        pix_valid,
  input  logic        pix_sol,
  input  logic        pix_sof,
  input  logic [11:0] pix_data,
  output logic        evt_valid,
  input  logic        evt_ready,
  output logic [63:0] evt_data,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic        hwrite,
  input  logic        hready,
  input  logic [7:0]  haddr,
  input  logic [1:0]  htrans,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        scan_en,
  input  logic        test_mode,
  // scan_in and scan_out are joined to the chains after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail
);

  assign scan_out = 8'd0;

  // pixel reset
  logic pix_rst_n_sync;

  reset_sync u_reset_sync (
    .clk       (pix_clk),
    .rst_n_in  (pix_rst_n),
    .test_mode (test_mode),
    .rst_n_out (pix_rst_n_sync)
  );

  // memory test
  logic       mbist_active;
  logic       mbist_go;
  logic [2:0] mbist_element;
  logic       mbist_checker;
  logic       mbist_busy;
  logic       mbist_held;
  logic [6:0] mbist_flags;
  logic       mbist_finished_lb;
  logic       mbist_finished_cf0;
  logic       mbist_finished_cf1;
  logic       mbist_finished_cf2;
  logic       mbist_finished_rl0;
  logic       mbist_finished_rl1;
  logic       mbist_finished_cs;
  logic       mbist_error_lb;
  logic       mbist_error_cf0;
  logic       mbist_error_cf1;
  logic       mbist_error_cf2;
  logic       mbist_error_rl0;
  logic       mbist_error_rl1;
  logic       mbist_error_cs;

  mbist_sequencer u_mbist_sequencer (
    .clk           (pix_clk),
    .rst_n         (pix_rst_n_sync),
    .test_mode     (test_mode),
    .mbist_start   (mbist_start),
    .finished      ({mbist_finished_cs, mbist_finished_rl1, mbist_finished_rl0, mbist_finished_cf2,
                     mbist_finished_cf1, mbist_finished_cf0, mbist_finished_lb}),
    .errors        ({mbist_error_cs, mbist_error_rl1, mbist_error_rl0, mbist_error_cf2,
                     mbist_error_cf1, mbist_error_cf0, mbist_error_lb}),
    .mbist_active  (mbist_active),
    .mbist_go      (mbist_go),
    .mbist_element (mbist_element),
    .mbist_checker (mbist_checker),
    .mbist_busy    (mbist_busy),
    .mbist_held    (mbist_held),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .mbist_flags   (mbist_flags)
  );

  // registers and crossings
  logic               staged_det_en;
  logic [7:0]         staged_thresh;
  logic [47:0]        staged_sig0;
  logic [47:0]        staged_sig1;
  logic [3:0]         staged_step;
  logic [TAPS*18-1:0] staged_zone_init;
  logic [4:0]         zone_sel_zone;
  logic [3:0]         zone_sel_tap;
  logic               cmd_apply;
  logic               cmd_snapshot;
  logic               cmd_zone_read;
  logic               cmd_zone_reset;
  logic [6:0]         status;
  logic [10:0]        mbist_status;
  logic [31:0]        snapshot_event_count;
  logic [31:0]        snapshot_drop_count;
  logic [31:0]        snapshot_frame_count;
  logic [17:0]        zone_data;

  logic               cfg_ready;
  logic               det_en;
  logic [7:0]         thresh;
  logic [47:0]        sig0;
  logic [47:0]        sig1;
  logic [3:0]         step;
  logic [TAPS*18-1:0] zone_init;
  logic               zone_reset;
  logic               zone_rd_req;
  logic [4:0]         zone_rd_zone;
  logic [3:0]         zone_rd_tap;
  logic               zone_rd_ack;
  logic [17:0]        zone_rd_data;

  logic               advance;
  logic               frame_start;
  logic [31:0]        frame_count;
  logic [31:0]        event_count;
  logic [31:0]        drop_count;

  ahb_regs #(
    .TAPS (TAPS)
  ) u_ahb_regs (
    .clk                  (hclk),
    .rst_n                (hresetn),
    .scan_en              (scan_en),
    .hsel                 (hsel),
    .hwrite               (hwrite),
    .hready               (hready),
    .haddr                (haddr),
    .htrans               (htrans),
    .hsize                (hsize),
    .hwdata               (hwdata),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .hrdata               (hrdata),
    .staged_det_en        (staged_det_en),
    .staged_thresh        (staged_thresh),
    .staged_sig0          (staged_sig0),
    .staged_sig1          (staged_sig1),
    .staged_step          (staged_step),
    .staged_zone_init     (staged_zone_init),
    .zone_sel_zone        (zone_sel_zone),
    .zone_sel_tap         (zone_sel_tap),
    .cmd_apply            (cmd_apply),
    .cmd_snapshot         (cmd_snapshot),
    .cmd_zone_read        (cmd_zone_read),
    .cmd_zone_reset       (cmd_zone_reset),
    .status               (status),
    .mbist_status         (mbist_status),
    .snapshot_event_count (snapshot_event_count),
    .snapshot_drop_count  (snapshot_drop_count),
    .snapshot_frame_count (snapshot_frame_count),
    .zone_data            (zone_data)
  );

  config_sync #(
    .TAPS (TAPS)
  ) u_config_sync (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .staged_det_en        (staged_det_en),
    .staged_thresh        (staged_thresh),
    .staged_sig0          (staged_sig0),
    .staged_sig1          (staged_sig1),
    .staged_step          (staged_step),
    .staged_zone_init     (staged_zone_init),
    .zone_sel_zone        (zone_sel_zone),
    .zone_sel_tap         (zone_sel_tap),
    .cmd_apply            (cmd_apply),
    .cmd_snapshot         (cmd_snapshot),
    .cmd_zone_read        (cmd_zone_read),
    .cmd_zone_reset       (cmd_zone_reset),
    .status               (status),
    .mbist_status         (mbist_status),
    .snapshot_event_count (snapshot_event_count),
    .snapshot_drop_count  (snapshot_drop_count),
    .snapshot_frame_count (snapshot_frame_count),
    .zone_data            (zone_data),
    .pix_clk              (pix_clk),
    .pix_rst_n            (pix_rst_n_sync),
    .frame_start          (frame_start),
    .event_count          (event_count),
    .drop_count           (drop_count),
    .frame_count          (frame_count),
    .cfg_ready            (cfg_ready),
    .det_en               (det_en),
    .thresh               (thresh),
    .sig0                 (sig0),
    .sig1                 (sig1),
    .step                 (step),
    .zone_init            (zone_init),
    .zone_reset           (zone_reset),
    .zone_rd_req          (zone_rd_req),
    .zone_rd_zone         (zone_rd_zone),
    .zone_rd_tap          (zone_rd_tap),
    .zone_rd_ack          (zone_rd_ack),
    .zone_rd_data         (zone_rd_data),
    .mbist_busy           (mbist_busy),
    .mbist_done           (mbist_done),
    .mbist_held           (mbist_held),
    .mbist_flags          (mbist_flags),
    .scan_en              (scan_en)
  );

  // pixel input
  logic        p1_live;
  logic [11:0] p1_pixel;
  logic [8:0]  p1_col;
  logic [11:0] p1_line;
  logic        p1_tall;
  logic [7:0]  p1_frame;
  logic        p1_sof;

  pixel_input u_pixel_input (
    .clk         (pix_clk),
    .rst_n       (pix_rst_n_sync),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .pix_valid   (pix_valid),
    .pix_sol     (pix_sol),
    .pix_sof     (pix_sof),
    .pix_data    (pix_data),
    .cfg_ready   (cfg_ready),
    .mbist_hold  (mbist_held),
    .advance     (advance),
    .frame_start (frame_start),
    .p1_live     (p1_live),
    .p1_pixel    (p1_pixel),
    .p1_col      (p1_col),
    .p1_line     (p1_line),
    .p1_tall     (p1_tall),
    .p1_frame    (p1_frame),
    .p1_sof      (p1_sof),
    .frame_count (frame_count)
  );

  // line buffer
  logic               l2_live;
  logic [8:0]         l2_col;
  logic               w_live;
  logic [11:0]        w_pixel;
  logic [TAPS*12-1:0] w_taps;
  logic [8:0]         w_col;
  logic [11:0]        w_line;
  logic               w_tall;
  logic [7:0]         w_frame;
  logic               w_sof;

  line_buffer #(
    .TAPS (TAPS)
  ) u_line_buffer (
    .clk               (pix_clk),
    .rst_n             (pix_rst_n_sync),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .advance           (advance),
    .p1_live           (p1_live),
    .p1_pixel          (p1_pixel),
    .p1_col            (p1_col),
    .p1_line           (p1_line),
    .p1_tall           (p1_tall),
    .p1_frame          (p1_frame),
    .p1_sof            (p1_sof),
    .l2_live           (l2_live),
    .l2_col            (l2_col),
    .w_live            (w_live),
    .w_pixel           (w_pixel),
    .w_taps            (w_taps),
    .w_col             (w_col),
    .w_line            (w_line),
    .w_tall            (w_tall),
    .w_frame           (w_frame),
    .w_sof             (w_sof),
    .mbist_active      (mbist_active),
    .mbist_go          (mbist_go),
    .mbist_element     (mbist_element),
    .mbist_checker     (mbist_checker),
    .mbist_finished_lb (mbist_finished_lb),
    .mbist_error_lb    (mbist_error_lb)
  );

  // predictor
  logic        r_live;
  logic [9:0]  r_res;
  logic [8:0]  r_col;
  logic [11:0] r_line;
  logic        r_tall;
  logic [7:0]  r_frame;
  logic        r_sof;

  predictor #(
    .TAPS (TAPS)
  ) u_predictor (
    .clk                (pix_clk),
    .rst_n              (pix_rst_n_sync),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .advance            (advance),
    .l2_live            (l2_live),
    .l2_col             (l2_col),
    .w_live             (w_live),
    .w_pixel            (w_pixel),
    .w_taps             (w_taps),
    .w_col              (w_col),
    .w_line             (w_line),
    .w_tall             (w_tall),
    .w_frame            (w_frame),
    .w_sof              (w_sof),
    .step               (step),
    .zone_init          (zone_init),
    .zone_reset         (zone_reset),
    .zone_rd_req        (zone_rd_req),
    .zone_rd_zone       (zone_rd_zone),
    .zone_rd_tap        (zone_rd_tap),
    .zone_rd_ack        (zone_rd_ack),
    .zone_rd_data       (zone_rd_data),
    .r_live             (r_live),
    .r_res              (r_res),
    .r_col              (r_col),
    .r_line             (r_line),
    .r_tall             (r_tall),
    .r_frame            (r_frame),
    .r_sof              (r_sof),
    .mbist_active       (mbist_active),
    .mbist_go           (mbist_go),
    .mbist_element      (mbist_element),
    .mbist_checker      (mbist_checker),
    .mbist_finished_cf0 (mbist_finished_cf0),
    .mbist_error_cf0    (mbist_error_cf0),
    .mbist_finished_cf1 (mbist_finished_cf1),
    .mbist_error_cf1    (mbist_error_cf1),
    .mbist_finished_cf2 (mbist_finished_cf2),
    .mbist_error_cf2    (mbist_error_cf2)
  );

  // residual lines
  logic         m_live;
  logic [249:0] m_win;
  logic [8:0]   m_col;
  logic [11:0]  m_line;
  logic [7:0]   m_frame;
  logic         m_sof;
  logic         n_live;
  logic [9:0]   n_new;
  logic [9:0]   n_old;
  logic [8:0]   n_col;
  logic [11:0]  n_line;
  logic         n_tall;
  logic [7:0]   n_frame;
  logic         n_sof;

  residual_lines u_residual_lines (
    .clk                (pix_clk),
    .rst_n              (pix_rst_n_sync),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .advance            (advance),
    .r_live             (r_live),
    .r_res              (r_res),
    .r_col              (r_col),
    .r_line             (r_line),
    .r_tall             (r_tall),
    .r_frame            (r_frame),
    .r_sof              (r_sof),
    .m_live             (m_live),
    .m_win              (m_win),
    .m_col              (m_col),
    .m_line             (m_line),
    .m_frame            (m_frame),
    .m_sof              (m_sof),
    .n_live             (n_live),
    .n_new              (n_new),
    .n_old              (n_old),
    .n_col              (n_col),
    .n_line             (n_line),
    .n_tall             (n_tall),
    .n_frame            (n_frame),
    .n_sof              (n_sof),
    .mbist_active       (mbist_active),
    .mbist_go           (mbist_go),
    .mbist_element      (mbist_element),
    .mbist_checker      (mbist_checker),
    .mbist_finished_rl0 (mbist_finished_rl0),
    .mbist_error_rl0    (mbist_error_rl0),
    .mbist_finished_rl1 (mbist_finished_rl1),
    .mbist_error_rl1    (mbist_error_rl1)
  );

  // matched filter
  logic        s_live;
  logic [21:0] s_score0;
  logic [21:0] s_score1;
  logic [8:0]  s_col;
  logic [11:0] s_line;
  logic [7:0]  s_frame;
  logic        s_sof;

  matched_filter u_matched_filter (
    .clk       (pix_clk),
    .rst_n     (pix_rst_n_sync),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .advance   (advance),
    .m_live    (m_live),
    .m_win     (m_win),
    .m_col     (m_col),
    .m_line    (m_line),
    .m_frame   (m_frame),
    .m_sof     (m_sof),
    .sig0      (sig0),
    .sig1      (sig1),
    .s_live    (s_live),
    .s_score0  (s_score0),
    .s_score1  (s_score1),
    .s_col     (s_col),
    .s_line    (s_line),
    .s_frame   (s_frame),
    .s_sof     (s_sof)
  );

  // noise estimator
  logic        q_live;
  logic [11:0] q_noise;
  logic [8:0]  q_col;
  logic [11:0] q_line;
  logic        q_tall;
  logic [7:0]  q_frame;
  logic        q_sof;

  noise_estimator u_noise_estimator (
    .clk               (pix_clk),
    .rst_n             (pix_rst_n_sync),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .advance           (advance),
    .n_live            (n_live),
    .n_new             (n_new),
    .n_old             (n_old),
    .n_col             (n_col),
    .n_line            (n_line),
    .n_tall            (n_tall),
    .n_frame           (n_frame),
    .n_sof             (n_sof),
    .q_live            (q_live),
    .q_noise           (q_noise),
    .q_col             (q_col),
    .q_line            (q_line),
    .q_tall            (q_tall),
    .q_frame           (q_frame),
    .q_sof             (q_sof),
    .mbist_active      (mbist_active),
    .mbist_go          (mbist_go),
    .mbist_element     (mbist_element),
    .mbist_checker     (mbist_checker),
    .mbist_finished_cs (mbist_finished_cs),
    .mbist_error_cs    (mbist_error_cs)
  );

  // detector
  logic        push0;
  logic        push1;
  logic [63:0] event0;
  logic [63:0] event1;

  detector u_detector (
    .clk       (pix_clk),
    .rst_n     (pix_rst_n_sync),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .advance   (advance),
    .s_live    (s_live),
    .s_score0  (s_score0),
    .s_score1  (s_score1),
    .s_col     (s_col),
    .s_line    (s_line),
    .s_frame   (s_frame),
    .s_sof     (s_sof),
    .q_live    (q_live),
    .q_noise   (q_noise),
    .q_col     (q_col),
    .q_line    (q_line),
    .q_tall    (q_tall),
    .q_frame   (q_frame),
    .q_sof     (q_sof),
    .det_en    (det_en),
    .thresh    (thresh),
    .push0     (push0),
    .push1     (push1),
    .event0    (event0),
    .event1    (event1)
  );

  // event queue
  event_queue u_event_queue (
    .clk         (pix_clk),
    .rst_n       (pix_rst_n_sync),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .advance     (advance),
    .push0       (push0),
    .push1       (push1),
    .event0      (event0),
    .event1      (event1),
    .evt_valid   (evt_valid),
    .evt_ready   (evt_ready),
    .evt_data    (evt_data),
    .event_count (event_count),
    .drop_count  (drop_count)
  );

endmodule
