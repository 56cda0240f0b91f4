// APB4 register slave with the configuration, status and debug window crossings.
module apb_regs (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        cfg_req,
  output logic        cfg_done,
  output logic        cfg_updated,
  output logic        cfg_enable,
  output logic [11:0] cfg_width,
  output logic [11:0] cfg_height,
  output logic [71:0] cfg_band_rows,
  output logic [23:0] cfg_focal,
  output logic [23:0] cfg_u0,
  output logic [23:0] cfg_v0,
  output logic [23:0] cfg_cam_height,
  output logic [23:0] cfg_lane_width,
  output logic [23:0] cfg_frame_dt,
  output logic [23:0] cfg_speed,
  output logic [23:0] cfg_yaw_rate,
  output logic [23:0] cfg_q_y0,
  output logic [23:0] cfg_q_psi,
  output logic [23:0] cfg_q_c0,
  output logic [23:0] cfg_q_c1,
  output logic [23:0] cfg_meas_r,
  output logic [23:0] cfg_p0_y0,
  output logic [23:0] cfg_p0_psi,
  output logic [23:0] cfg_p0_c0,
  output logic [23:0] cfg_p0_c1,
  output logic [12:0] cfg_score_min,
  output logic [12:0] cfg_margin_min,
  input  logic        stat_valid,
  input  logic [7:0]  stat_flags,
  input  logic [15:0] stat_frame,
  input  logic [7:0]  stat_dropped,
  input  logic [4:0]  stat_accepted,
  output logic        dbg_req,
  output logic [3:0]  dbg_macro,
  output logic [8:0]  dbg_addr,
  input  logic        dbg_ack,
  input  logic [31:0] dbg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h524D_5401;
  localparam int PARAMS = 17;       // CAM_FOCAL to P0_C1, words 12 to 28

  // REGISTER MAP
  localparam int W_ID         = 0;
  localparam int W_CTRL       = 1;
  localparam int W_STATUS     = 2;
  localparam int W_LAST       = 3;
  localparam int W_IMG_SIZE   = 4;
  localparam int W_BAND_ROW0  = 5;
  localparam int W_PARAM0     = 12;
  localparam int W_SCORE_MIN  = 29;
  localparam int W_MARGIN_MIN = 30;
  localparam int W_DBG_ADDR   = 32;
  localparam int W_DBG_DATA   = 33;

  // CROSSING SIGNALS
  logic         xfer_req;
  logic         xfer_ack;
  logic         xfer_update;
  logic         apb_live;
  logic         core_live;
  logic         stat_toggle;
  logic [34:0]  stat_held;
  logic         window_req;
  logic         window_ack;
  logic [31:0]  window_data;

  logic         xfer_req_sync;
  logic         core_live_sync;
  logic         stat_toggle_sync;
  logic         window_ack_sync;

  // SYNCHRONIZERS INTO PCLK
  sync_2ff u_sync_xfer_req (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (xfer_req),
    .q     (xfer_req_sync)
  );

  sync_2ff u_sync_core_live (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (core_live),
    .q     (core_live_sync)
  );

  sync_2ff u_sync_stat_toggle (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (stat_toggle),
    .q     (stat_toggle_sync)
  );

  sync_2ff u_sync_window_ack (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (window_ack),
    .q     (window_ack_sync)
  );

  // RESET SETTLING
  // The registers that the core samples are cleared five cycles after the reset is released, not when it
  // is asserted, because the core may still be loading them until it has seen apb_live fall. The count
  // must also outlast the core's clear of stat_toggle, which the status synchronizer follows meanwhile.
  logic [2:0] settle_count;
  logic       clear_step;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      settle_count <= 3'd0;
      apb_live     <= 1'b0;
    end else if (!apb_live) begin
      settle_count <= settle_count + 3'd1;
      apb_live     <= settle_count == 3'd4;
    end
  end

  assign clear_step = !apb_live && settle_count == 3'd4;

  // ADDRESS DECODE
  logic [33:0] hit;
  logic        mapped;
  logic        config_term;
  logic        config_hit;
  logic        param_hit;

  always_comb begin
    for (int w = 0; w < 34; w++) begin
      hit[w] = apb_paddr[15:2] == 14'(w);
    end
  end

  assign param_hit  = |hit[W_PARAM0 + PARAMS - 1:W_PARAM0];
  assign config_term = hit[W_CTRL] || |hit[W_BAND_ROW0 + 5:W_IMG_SIZE] || param_hit
                       || hit[W_SCORE_MIN] || hit[W_MARGIN_MIN];

  // Every reader of the configuration decode, the map decode too, takes it from this hook, where the metal
  // revision's new register enters.
  hook_or u_config_hook (
    .a (config_term),
    .b (1'b0),
    .y (config_hit)
  );

  assign mapped     = config_hit || hit[W_ID] || hit[W_STATUS] || hit[W_LAST] || hit[W_DBG_ADDR]
                      || hit[W_DBG_DATA];

  // ACCESS CONTROL
  logic access;
  logic config_write;
  logic window_read;
  logic core_read;
  logic stalled;
  logic reg_done;
  logic reg_write;
  logic window_error;
  logic window_done;
  logic window_start;
  logic complete;
  logic arrival;
  logic macro_bad;
  logic [3:0] reg_dbg_macro;
  logic [8:0] reg_dbg_word;

  assign access       = apb_psel && apb_penable && !apb_pready;
  assign config_write = apb_pwrite && config_hit;
  assign window_read  = !apb_pwrite && hit[W_DBG_DATA];
  assign core_read    = !apb_pwrite && (hit[W_STATUS] || hit[W_LAST]);

  // configuration writes wait while a transfer holds the registers
  assign stalled      = !apb_live || (config_write && (xfer_ack || arrival));
  assign reg_done     = access && !stalled && !window_read;
  assign reg_write    = reg_done && apb_pwrite && mapped;

  assign macro_bad    = reg_dbg_macro > 4'd11;
  assign window_error = access && apb_live && window_read && (!core_live_sync || macro_bad);
  assign window_done  = access && apb_live && window_read && core_live_sync && window_req && window_ack_sync;
  assign window_start = access && apb_live && window_read && core_live_sync && !macro_bad && !window_req
                        && !window_ack_sync;
  assign complete     = reg_done || window_error || window_done;

  // WRITE DATA
  logic [31:0] strobe_mask;

  assign strobe_mask = {{8{apb_pstrb[3]}}, {8{apb_pstrb[2]}}, {8{apb_pstrb[1]}}, {8{apb_pstrb[0]}}};

  // CONFIGURATION REGISTERS
  // These have no reset. The settling step clears them once the core can no longer be loading them.
  logic        reg_enable;
  logic [11:0] reg_width;
  logic [11:0] reg_height;
  logic [11:0] reg_band_row [6];
  logic [23:0] reg_param [PARAMS];
  logic [12:0] reg_score_min;
  logic [12:0] reg_margin_min;

  always_ff @(posedge pclk) begin
    if (clear_step) begin
      reg_enable <= 1'b0;
    end else if (reg_write && hit[W_CTRL] && apb_pstrb[0]) begin
      reg_enable <= apb_pwdata[0];
    end
  end

  logic img_size_gclk;
  logic [31:0] img_size_word;

  cg_icg u_cg_img_size (
    .clk     (pclk),
    .en      (clear_step || (reg_write && hit[W_IMG_SIZE])),
    .test_en (scan_en),
    .gclk    (img_size_gclk)
  );

  assign img_size_word = {4'd0, reg_height, 4'd0, reg_width};

  always_ff @(posedge img_size_gclk) begin
    if (clear_step) begin
      reg_width  <= 12'd0;
      reg_height <= 12'd0;
    end else begin
      reg_width  <= 12'((img_size_word & ~strobe_mask) | (apb_pwdata & strobe_mask));
      reg_height <= 12'(((img_size_word & ~strobe_mask) | (apb_pwdata & strobe_mask)) >> 16);
    end
  end

  for (genvar b = 0; b < 6; b++) begin : g_band
    logic band_gclk;
    logic [11:0] row;

    cg_icg u_cg_band_row (
      .clk     (pclk),
      .en      (clear_step || (reg_write && hit[W_BAND_ROW0 + b])),
      .test_en (scan_en),
      .gclk    (band_gclk)
    );

    always_ff @(posedge band_gclk) begin
      if (clear_step) begin
        row <= 12'd0;
      end else begin
        row <= 12'(({20'd0, row} & ~strobe_mask) | (apb_pwdata & strobe_mask));
      end
    end

    assign reg_band_row[b] = row;
  end

  for (genvar i = 0; i < PARAMS; i++) begin : g_param
    logic param_gclk;
    logic [23:0] value;

    cg_icg u_cg_param (
      .clk     (pclk),
      .en      (clear_step || (reg_write && hit[W_PARAM0 + i])),
      .test_en (scan_en),
      .gclk    (param_gclk)
    );

    always_ff @(posedge param_gclk) begin
      if (clear_step) begin
        value <= 24'd0;
      end else begin
        value <= 24'(({8'd0, value} & ~strobe_mask) | (apb_pwdata & strobe_mask));
      end
    end

    assign reg_param[i] = value;
  end

  logic score_gclk;
  logic margin_gclk;

  cg_icg u_cg_score_min (
    .clk     (pclk),
    .en      (clear_step || (reg_write && hit[W_SCORE_MIN])),
    .test_en (scan_en),
    .gclk    (score_gclk)
  );

  always_ff @(posedge score_gclk) begin
    if (clear_step) begin
      reg_score_min <= 13'd0;
    end else begin
      reg_score_min <= 13'(({19'd0, reg_score_min} & ~strobe_mask) | (apb_pwdata & strobe_mask));
    end
  end

  cg_icg u_cg_margin_min (
    .clk     (pclk),
    .en      (clear_step || (reg_write && hit[W_MARGIN_MIN])),
    .test_en (scan_en),
    .gclk    (margin_gclk)
  );

  always_ff @(posedge margin_gclk) begin
    if (clear_step) begin
      reg_margin_min <= 13'd0;
    end else begin
      reg_margin_min <= 13'(({19'd0, reg_margin_min} & ~strobe_mask) | (apb_pwdata & strobe_mask));
    end
  end

  // DEBUG ADDRESS
  // Sampled by the core like the configuration, so it is cleared by the settling step as well.
  logic dbg_addr_gclk;
  logic [31:0] dbg_addr_word;

  cg_icg u_cg_dbg_addr (
    .clk     (pclk),
    .en      (clear_step || (reg_write && hit[W_DBG_ADDR])),
    .test_en (scan_en),
    .gclk    (dbg_addr_gclk)
  );

  assign dbg_addr_word = {12'd0, reg_dbg_macro, 7'd0, reg_dbg_word};

  always_ff @(posedge dbg_addr_gclk) begin
    if (clear_step) begin
      reg_dbg_macro <= 4'd0;
      reg_dbg_word  <= 9'd0;
    end else begin
      reg_dbg_word  <= 9'((dbg_addr_word & ~strobe_mask) | (apb_pwdata & strobe_mask));
      reg_dbg_macro <= 4'(((dbg_addr_word & ~strobe_mask) | (apb_pwdata & strobe_mask)) >> 16);
    end
  end

  // UPDATE REQUEST
  logic update;
  logic dirty;              // a configuration write since the last update request
  logic update_write;
  logic core_was_live;
  logic core_drop;

  assign update_write = reg_write && hit[W_CTRL] && apb_pstrb[0] && apb_pwdata[1];
  assign core_drop    = core_was_live && !core_live_sync;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      update        <= 1'b0;
      dirty         <= 1'b0;
      core_was_live <= 1'b0;
    end else begin
      core_was_live <= apb_live && core_live_sync;
      if (update_write) begin
        update <= 1'b1;
        dirty  <= 1'b0;
      end else if (reg_write && config_hit) begin
        update <= 1'b0;
        dirty  <= 1'b1;
      end else if (arrival) begin
        update <= 1'b0;
      end else if (core_drop && !dirty) begin
        update <= 1'b1;
      end
    end
  end

  // TRANSFER HANDSHAKE, APB END
  assign arrival = apb_live && core_live_sync && xfer_req_sync && !xfer_ack;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      xfer_ack <= 1'b0;
    end else if (!core_live_sync) begin
      xfer_ack <= 1'b0;
    end else if (arrival) begin
      xfer_ack <= 1'b1;
    end else if (!xfer_req_sync) begin
      xfer_ack <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (clear_step) begin
      xfer_update <= 1'b0;
    end else if (arrival) begin
      xfer_update <= update;
    end
  end

  // STATUS AND LAST
  logic        stat_seen;
  logic        stat_event;
  logic [5:0]  reg_status;
  logic [28:0] reg_last;
  logic [5:0]  status_clear;

  assign stat_event   = apb_live && core_live_sync && stat_toggle_sync != stat_seen;
  assign status_clear = reg_write && hit[W_STATUS] ? apb_pwdata[5:0] & strobe_mask[5:0] : 6'd0;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      stat_seen  <= 1'b0;
      reg_status <= 6'd0;
    end else begin
      stat_seen <= stat_toggle_sync;
      if (!core_live_sync) begin
        reg_status <= 6'd0;
      end else if (stat_event) begin
        reg_status <= (reg_status & ~status_clear) | stat_held[34:29];
      end else begin
        reg_status <= reg_status & ~status_clear;
      end
    end
  end

  logic last_gclk;

  cg_icg u_cg_last (
    .clk     (pclk),
    .en      (!core_live_sync || stat_event),
    .test_en (scan_en),
    .gclk    (last_gclk)
  );

  always_ff @(posedge last_gclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      reg_last <= 29'd0;
    end else if (!core_live_sync) begin
      reg_last <= 29'd0;
    end else begin
      reg_last <= stat_held[28:0];
    end
  end

  // DEBUG WINDOW, APB END
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      window_req <= 1'b0;
    end else if (window_start) begin
      window_req <= 1'b1;
    end else if (window_done || window_error) begin
      window_req <= 1'b0;
    end
  end

  // READ DATA
  logic [31:0] read_word;

  always_comb begin
    read_word = 32'd0;
    if (hit[W_ID]) begin
      read_word = ID_VALUE;
    end
    if (hit[W_CTRL]) begin
      read_word = {30'd0, update, reg_enable};
    end
    if (hit[W_STATUS]) begin
      read_word = {26'd0, reg_status};
    end
    if (hit[W_LAST]) begin
      read_word = {3'd0, reg_last};
    end
    if (hit[W_IMG_SIZE]) begin
      read_word = img_size_word;
    end
    for (int b = 0; b < 6; b++) begin
      if (hit[W_BAND_ROW0 + b]) begin
        read_word = {20'd0, reg_band_row[b]};
      end
    end
    for (int i = 0; i < PARAMS; i++) begin
      if (hit[W_PARAM0 + i]) begin
        read_word = {8'd0, reg_param[i]};
      end
    end
    if (hit[W_SCORE_MIN]) begin
      read_word = {19'd0, reg_score_min};
    end
    if (hit[W_MARGIN_MIN]) begin
      read_word = {19'd0, reg_margin_min};
    end
    if (hit[W_DBG_ADDR]) begin
      read_word = dbg_addr_word;
    end
  end

  // APB RESPONSE
  logic read_error;

  assign read_error = !mapped || (core_read && !core_live_sync);

  // The response registers load only when an access completes.
  logic response_gclk;

  cg_icg u_cg_response (
    .clk     (pclk),
    .en      (complete),
    .test_en (scan_en),
    .gclk    (response_gclk)
  );

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= complete;
    end
  end

  always_ff @(posedge response_gclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else if (window_done) begin
      apb_pslverr <= 1'b0;
      apb_prdata  <= window_data;
    end else if (window_error) begin
      apb_pslverr <= 1'b1;
      apb_prdata  <= 32'd0;
    end else begin
      apb_pslverr <= read_error;
      apb_prdata  <= apb_pwrite || read_error ? 32'd0 : read_word;
    end
  end

  // CORE END OF THE CROSSINGS
  logic [95:0]  rows_config;
  logic [408:0] filter_config;
  logic [25:0]  peak_config;
  logic [95:0]  rows_shadow;
  logic [408:0] filter_shadow;
  logic [25:0]  peak_shadow;

  assign rows_config = {reg_band_row[5], reg_band_row[4], reg_band_row[3], reg_band_row[2], reg_band_row[1],
                        reg_band_row[0], reg_height, reg_width};

  always_comb begin
    filter_config[0] = reg_enable;
    for (int i = 0; i < PARAMS; i++) begin
      filter_config[24 * i + 1 +: 24] = reg_param[i];
    end
  end

  assign peak_config = {reg_margin_min, reg_score_min};

  cfg_cdc u_cdc (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .xfer_req      (xfer_req),
    .xfer_ack      (xfer_ack),
    .xfer_update   (xfer_update),
    .apb_live      (apb_live),
    .core_live     (core_live),
    .rows_config   (rows_config),
    .filter_config (filter_config),
    .peak_config   (peak_config),
    .rows_shadow   (rows_shadow),
    .filter_shadow (filter_shadow),
    .peak_shadow   (peak_shadow),
    .cfg_req       (cfg_req),
    .cfg_done      (cfg_done),
    .cfg_updated   (cfg_updated),
    .stat_valid    (stat_valid),
    .stat_flags    (stat_flags),
    .stat_frame    (stat_frame),
    .stat_dropped  (stat_dropped),
    .stat_accepted (stat_accepted),
    .stat_toggle   (stat_toggle),
    .stat_held     (stat_held),
    .window_req    (window_req),
    .window_macro  (reg_dbg_macro),
    .window_word   (reg_dbg_word),
    .window_ack    (window_ack),
    .window_data   (window_data),
    .dbg_req       (dbg_req),
    .dbg_macro     (dbg_macro),
    .dbg_addr      (dbg_addr),
    .dbg_ack       (dbg_ack),
    .dbg_rdata     (dbg_rdata)
  );

  // SHADOW OUTPUTS
  assign cfg_width      = rows_shadow[11:0];
  assign cfg_height     = rows_shadow[23:12];
  assign cfg_band_rows  = rows_shadow[95:24];
  assign cfg_enable     = filter_shadow[0];
  assign cfg_focal      = filter_shadow[1 +: 24];
  assign cfg_u0         = filter_shadow[25 +: 24];
  assign cfg_v0         = filter_shadow[49 +: 24];
  assign cfg_cam_height = filter_shadow[73 +: 24];
  assign cfg_lane_width = filter_shadow[97 +: 24];
  assign cfg_frame_dt   = filter_shadow[121 +: 24];
  assign cfg_speed      = filter_shadow[145 +: 24];
  assign cfg_yaw_rate   = filter_shadow[169 +: 24];
  assign cfg_q_y0       = filter_shadow[193 +: 24];
  assign cfg_q_psi      = filter_shadow[217 +: 24];
  assign cfg_q_c0       = filter_shadow[241 +: 24];
  assign cfg_q_c1       = filter_shadow[265 +: 24];
  assign cfg_meas_r     = filter_shadow[289 +: 24];
  assign cfg_p0_y0      = filter_shadow[313 +: 24];
  assign cfg_p0_psi     = filter_shadow[337 +: 24];
  assign cfg_p0_c0      = filter_shadow[361 +: 24];
  assign cfg_p0_c1      = filter_shadow[385 +: 24];
  assign cfg_score_min  = peak_shadow[12:0];
  assign cfg_margin_min = peak_shadow[25:13];

endmodule
