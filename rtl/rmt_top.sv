// Road-model tracker top level.

// The compact derivative's design file defines RMT_P as 8.
`ifndef RMT_P
`define RMT_P 10
`endif

module rmt_top #(
  parameter int P = `RMT_P
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  pix_tdata,
  input  logic        pix_tvalid,
  input  logic        pix_tuser,
  input  logic        pix_tlast,
  output logic        pix_tready,
  output logic [63:0] rec_tdata,
  output logic        rec_tvalid,
  output logic        rec_tlast,
  input  logic        rec_tready,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // P must keep a lane's template and offset on a two-cycle repeat
  if (P != 6 && P != 8 && P != 10 && P != 12) begin : g_bad_p
    $error("rmt_top: P must be 6, 8, 10 or 12");
  end

  // SCAN PORTS
  // Chains are stitched in the layout; the RTL only reserves the ports.
  assign scan_out = 8'h00;

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;

  rst_sync u_core_rst (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  rst_sync u_apb_rst (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // CONFIGURATION SHADOWS
  logic        cfg_enable;
  logic [11:0] cfg_width;
  logic [11:0] cfg_height;
  logic [71:0] cfg_band_rows;
  logic [23:0] cfg_focal;
  logic [23:0] cfg_u0;
  logic [23:0] cfg_v0;
  logic [23:0] cfg_cam_height;
  logic [23:0] cfg_lane_width;
  logic [23:0] cfg_frame_dt;
  logic [23:0] cfg_speed;
  logic [23:0] cfg_yaw_rate;
  logic [23:0] cfg_q_y0;
  logic [23:0] cfg_q_psi;
  logic [23:0] cfg_q_c0;
  logic [23:0] cfg_q_c1;
  logic [23:0] cfg_meas_r;
  logic [23:0] cfg_p0_y0;
  logic [23:0] cfg_p0_psi;
  logic [23:0] cfg_p0_c0;
  logic [23:0] cfg_p0_c1;
  logic [12:0] cfg_score_min;
  logic [12:0] cfg_margin_min;
  logic        cfg_req;
  logic        cfg_done;
  logic        cfg_updated;

  // WRITE BUS AND FRAME EVENTS
  logic [11:0] line_row;
  logic        line_step;
  logic        wr_valid;
  logic [8:0]  wr_addr;
  logic [31:0] wr_data;
  logic        wr_last;
  logic        wr_fend;
  logic        sof_evt;
  logic        flt_sof_in_line;
  logic        flt_line_len;
  logic [5:0]  band_done;
  logic        frame_end;

  // LINE BUFFER READS
  logic        rd_req;
  logic [2:0]  rd_band;
  logic [8:0]  rd_addr0;
  logic [8:0]  rd_addr1;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic        rd_collide;
  logic        dbg_req;
  logic [3:0]  dbg_macro;
  logic [8:0]  dbg_addr;
  logic        dbg_ack;
  logic [31:0] dbg_rdata;

  // PROJECTION TABLE
  logic [2:0]  pt_band;
  logic [1:0]  pt_mark;
  logic [12:0] pt_col;
  logic [3:0]  pt_slope;
  logic        pt_valid;
  logic        proj_ready;

  // SCORE STREAM
  logic              sc_valid;
  logic              sc_first;
  logic              sc_last;
  logic [2:0]        sc_band;
  logic [1:0]        sc_mark;
  logic [12:0]       sc_col;
  logic [9:0]        sc_base;
  logic [13*P-1:0]   sc_score;
  logic [P-1:0]      sc_ok;
  logic              pk_ready;
  logic              corr_idle;

  // MEASUREMENT QUEUE AND RESULTS
  logic        mq_valid;
  logic [2:0]  mq_band;
  logic [1:0]  mq_mark;
  logic [12:0] mq_col;
  logic        mq_pop;
  logic [23:0] res_valid;
  logic [23:0] res_accept;
  logic [63:0] res_bottom_col;
  logic [63:0] res_bottom_score;
  logic        res_collide;
  logic        res_clear;

  // FILTER STATE
  logic        frame_track;
  logic [1:0]  sof_waiting;
  logic        sof_lost;
  logic        kf_idle;
  logic        st_no_update;
  logic        st_restart;
  logic [23:0] st_x0;
  logic [23:0] st_x1;
  logic [23:0] st_x2;
  logic [23:0] st_x3;
  logic [23:0] st_p00;
  logic [23:0] st_p11;
  logic [23:0] st_p22;
  logic [23:0] st_p33;

  // RECORD CONTROL AND STATUS
  logic        rec_capture;
  logic        snap_pending;
  logic        stat_valid;
  logic [7:0]  stat_flags;
  logic [15:0] stat_frame;
  logic [7:0]  stat_dropped;
  logic [4:0]  stat_accepted;

  // INGEST
  pix_ingest u_ingest (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .pix_tdata       (pix_tdata),
    .pix_tvalid      (pix_tvalid),
    .pix_tuser       (pix_tuser),
    .pix_tlast       (pix_tlast),
    .pix_tready      (pix_tready),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .line_row        (line_row),
    .line_step       (line_step),
    .wr_valid        (wr_valid),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .wr_last         (wr_last),
    .wr_fend         (wr_fend),
    .sof_evt         (sof_evt),
    .flt_sof_in_line (flt_sof_in_line),
    .flt_line_len    (flt_line_len)
  );

  // LINE BUFFERS
  lb_ctrl u_lb (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .cfg_band_rows (cfg_band_rows),
    .cfg_width     (cfg_width),
    .line_row      (line_row),
    .line_step     (line_step),
    .wr_valid      (wr_valid),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_last       (wr_last),
    .wr_fend       (wr_fend),
    .band_done     (band_done),
    .frame_end     (frame_end),
    .rd_req        (rd_req),
    .rd_band       (rd_band),
    .rd_addr0      (rd_addr0),
    .rd_addr1      (rd_addr1),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_collide    (rd_collide),
    .dbg_req       (dbg_req),
    .dbg_macro     (dbg_macro),
    .dbg_addr      (dbg_addr),
    .dbg_ack       (dbg_ack),
    .dbg_rdata     (dbg_rdata)
  );

  // CORRELATOR
  corr #(.P(P)) u_corr (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .frame_abort (sof_evt),
    .band_done   (band_done),
    .proj_ready  (proj_ready),
    .cfg_width   (cfg_width),
    .pt_band     (pt_band),
    .pt_mark     (pt_mark),
    .pt_col      (pt_col),
    .pt_slope    (pt_slope),
    .pt_valid    (pt_valid),
    .rd_req      (rd_req),
    .rd_band     (rd_band),
    .rd_addr0    (rd_addr0),
    .rd_addr1    (rd_addr1),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .rd_collide  (rd_collide),
    .sc_valid    (sc_valid),
    .sc_first    (sc_first),
    .sc_last     (sc_last),
    .sc_band     (sc_band),
    .sc_mark     (sc_mark),
    .sc_col      (sc_col),
    .sc_base     (sc_base),
    .sc_score    (sc_score),
    .sc_ok       (sc_ok),
    .pk_ready    (pk_ready),
    .corr_idle   (corr_idle)
  );

  // PEAK SELECT
  peak #(.P(P)) u_peak (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .frame_abort      (sof_evt),
    .cfg_score_min    (cfg_score_min),
    .cfg_margin_min   (cfg_margin_min),
    .sc_valid         (sc_valid),
    .sc_first         (sc_first),
    .sc_last          (sc_last),
    .sc_band          (sc_band),
    .sc_mark          (sc_mark),
    .sc_col           (sc_col),
    .sc_base          (sc_base),
    .sc_score         (sc_score),
    .sc_ok            (sc_ok),
    .rd_collide       (rd_collide),
    .pk_ready         (pk_ready),
    .mq_valid         (mq_valid),
    .mq_band          (mq_band),
    .mq_mark          (mq_mark),
    .mq_col           (mq_col),
    .mq_pop           (mq_pop),
    .res_clear        (res_clear),
    .res_valid        (res_valid),
    .res_accept       (res_accept),
    .res_bottom_col   (res_bottom_col),
    .res_bottom_score (res_bottom_score),
    .res_collide      (res_collide)
  );

  // KALMAN FILTER
  kf_seq u_kf (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .sof_evt        (sof_evt),
    .snap_pending   (snap_pending),
    .sof_waiting    (sof_waiting),
    .sof_lost       (sof_lost),
    .cfg_req        (cfg_req),
    .cfg_done       (cfg_done),
    .cfg_updated    (cfg_updated),
    .cfg_enable     (cfg_enable),
    .cfg_width      (cfg_width),
    .cfg_band_rows  (cfg_band_rows),
    .cfg_focal      (cfg_focal),
    .cfg_u0         (cfg_u0),
    .cfg_v0         (cfg_v0),
    .cfg_cam_height (cfg_cam_height),
    .cfg_lane_width (cfg_lane_width),
    .cfg_frame_dt   (cfg_frame_dt),
    .cfg_speed      (cfg_speed),
    .cfg_yaw_rate   (cfg_yaw_rate),
    .cfg_q_y0       (cfg_q_y0),
    .cfg_q_psi      (cfg_q_psi),
    .cfg_q_c0       (cfg_q_c0),
    .cfg_q_c1       (cfg_q_c1),
    .cfg_meas_r     (cfg_meas_r),
    .cfg_p0_y0      (cfg_p0_y0),
    .cfg_p0_psi     (cfg_p0_psi),
    .cfg_p0_c0      (cfg_p0_c0),
    .cfg_p0_c1      (cfg_p0_c1),
    .frame_track    (frame_track),
    .proj_ready     (proj_ready),
    .kf_idle        (kf_idle),
    .pt_band        (pt_band),
    .pt_mark        (pt_mark),
    .pt_col         (pt_col),
    .pt_slope       (pt_slope),
    .pt_valid       (pt_valid),
    .mq_valid       (mq_valid),
    .mq_band        (mq_band),
    .mq_mark        (mq_mark),
    .mq_col         (mq_col),
    .mq_pop         (mq_pop),
    .st_no_update   (st_no_update),
    .st_restart     (st_restart),
    .st_x0          (st_x0),
    .st_x1          (st_x1),
    .st_x2          (st_x2),
    .st_x3          (st_x3),
    .st_p00         (st_p00),
    .st_p11         (st_p11),
    .st_p22         (st_p22),
    .st_p33         (st_p33)
  );

  // RECORD OUTPUT
  rec_out u_rec (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .sof_evt          (sof_evt),
    .frame_track      (frame_track),
    .sof_waiting      (sof_waiting),
    .sof_lost         (sof_lost),
    .band_done_last   (band_done[5]),
    .frame_end        (frame_end),
    .corr_idle        (corr_idle),
    .mq_valid         (mq_valid),
    .kf_idle          (kf_idle),
    .flt_sof_in_line  (flt_sof_in_line),
    .flt_line_len     (flt_line_len),
    .res_collide      (res_collide),
    .st_no_update     (st_no_update),
    .st_restart       (st_restart),
    .res_valid        (res_valid),
    .res_accept       (res_accept),
    .res_bottom_col   (res_bottom_col),
    .res_bottom_score (res_bottom_score),
    .st_x0            (st_x0),
    .st_x1            (st_x1),
    .st_x2            (st_x2),
    .st_x3            (st_x3),
    .st_p00           (st_p00),
    .st_p11           (st_p11),
    .st_p22           (st_p22),
    .st_p33           (st_p33),
    .rec_capture      (rec_capture),
    .res_clear        (res_clear),
    .snap_pending     (snap_pending),
    .rec_tdata        (rec_tdata),
    .rec_tvalid       (rec_tvalid),
    .rec_tlast        (rec_tlast),
    .rec_tready       (rec_tready),
    .stat_valid       (stat_valid),
    .stat_flags       (stat_flags),
    .stat_frame       (stat_frame),
    .stat_dropped     (stat_dropped),
    .stat_accepted    (stat_accepted)
  );

  // APB REGISTERS AND CROSSINGS
  apb_regs u_apb (
    .pclk           (pclk),
    .apb_rst_n      (apb_rst_n),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .cfg_req        (cfg_req),
    .cfg_done       (cfg_done),
    .cfg_updated    (cfg_updated),
    .cfg_enable     (cfg_enable),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .cfg_band_rows  (cfg_band_rows),
    .cfg_focal      (cfg_focal),
    .cfg_u0         (cfg_u0),
    .cfg_v0         (cfg_v0),
    .cfg_cam_height (cfg_cam_height),
    .cfg_lane_width (cfg_lane_width),
    .cfg_frame_dt   (cfg_frame_dt),
    .cfg_speed      (cfg_speed),
    .cfg_yaw_rate   (cfg_yaw_rate),
    .cfg_q_y0       (cfg_q_y0),
    .cfg_q_psi      (cfg_q_psi),
    .cfg_q_c0       (cfg_q_c0),
    .cfg_q_c1       (cfg_q_c1),
    .cfg_meas_r     (cfg_meas_r),
    .cfg_p0_y0      (cfg_p0_y0),
    .cfg_p0_psi     (cfg_p0_psi),
    .cfg_p0_c0      (cfg_p0_c0),
    .cfg_p0_c1      (cfg_p0_c1),
    .cfg_score_min  (cfg_score_min),
    .cfg_margin_min (cfg_margin_min),
    .stat_valid     (stat_valid),
    .stat_flags     (stat_flags),
    .stat_frame     (stat_frame),
    .stat_dropped   (stat_dropped),
    .stat_accepted  (stat_accepted),
    .dbg_req        (dbg_req),
    .dbg_macro      (dbg_macro),
    .dbg_addr       (dbg_addr),
    .dbg_ack        (dbg_ack),
    .dbg_rdata      (dbg_rdata)
  );

endmodule
