// Core end of the APB crossings: configuration shadows, status snapshot and debug window.
module cfg_cdc (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  output logic         xfer_req,
  input  logic         xfer_ack,        // pclk
  input  logic         xfer_update,     // pclk, held while xfer_ack is high
  input  logic         apb_live,        // pclk
  output logic         core_live,
  input  logic [95:0]  rows_config,     // pclk, held during a transfer
  input  logic [408:0] filter_config,   // pclk, held during a transfer
  input  logic [25:0]  peak_config,     // pclk, held during a transfer
  output logic [95:0]  rows_shadow,
  output logic [408:0] filter_shadow,
  output logic [25:0]  peak_shadow,
  input  logic         cfg_req,
  output logic         cfg_done,
  output logic         cfg_updated,
  input  logic         stat_valid,
  input  logic [7:0]   stat_flags,
  input  logic [15:0]  stat_frame,
  input  logic [7:0]   stat_dropped,
  input  logic [4:0]   stat_accepted,
  output logic         stat_toggle,
  output logic [34:0]  stat_held,
  input  logic         window_req,      // pclk
  input  logic [3:0]   window_macro,    // pclk, held while window_req is high
  input  logic [8:0]   window_word,     // pclk, held while window_req is high
  output logic         window_ack,
  output logic [31:0]  window_data,
  output logic         dbg_req,
  output logic [3:0]   dbg_macro,
  output logic [8:0]   dbg_addr,
  input  logic         dbg_ack,
  input  logic [31:0]  dbg_rdata
);

  // SYNCHRONIZERS INTO CLK
  logic xfer_ack_sync;
  logic apb_live_sync;
  logic window_req_sync;

  sync_2ff u_sync_xfer_ack (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (xfer_ack),
    .q     (xfer_ack_sync)
  );

  sync_2ff u_sync_apb_live (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (apb_live),
    .q     (apb_live_sync)
  );

  sync_2ff u_sync_window_req (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (window_req),
    .q     (window_req_sync)
  );

  // RESET STRETCH
  // core_live stays low for eight cycles after the reset ends, so that the APB side sees even the
  // shortest core reset.
  logic [2:0] live_count;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      live_count <= 3'd0;
      core_live  <= 1'b0;
    end else if (!core_live) begin
      live_count <= live_count + 3'd1;
      core_live  <= live_count == 3'd7;
    end
  end

  // TRANSFER HANDSHAKE, CORE END
  typedef enum logic [1:0] {
    XFER_IDLE,
    XFER_WAIT,
    XFER_LOAD,
    XFER_CLOSE
  } xfer_state_t;

  xfer_state_t xfer_state;
  logic        answered;       // cfg_done given, cfg_req not yet dropped
  logic        updated;
  logic        load;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      xfer_state  <= XFER_IDLE;
      xfer_req    <= 1'b0;
      updated     <= 1'b0;
      answered    <= 1'b0;
      cfg_done    <= 1'b0;
      cfg_updated <= 1'b0;
    end else begin
      cfg_done <= 1'b0;
      if (!cfg_req) begin
        answered <= 1'b0;
      end
      case (xfer_state)
        XFER_IDLE: begin
          if (cfg_req && !answered && core_live && !xfer_ack_sync) begin
            xfer_req   <= 1'b1;
            xfer_state <= XFER_WAIT;
          end
        end
        XFER_WAIT: begin
          if (xfer_ack_sync && apb_live_sync) begin
            updated    <= xfer_update;
            xfer_state <= XFER_LOAD;
          end
        end
        XFER_LOAD: begin
          xfer_req    <= 1'b0;
          cfg_done    <= 1'b1;
          cfg_updated <= load;
          answered    <= 1'b1;
          xfer_state  <= XFER_CLOSE;
        end
        default: begin
          if (!xfer_ack_sync) begin
            xfer_state <= XFER_IDLE;
          end
        end
      endcase
    end
  end

  // an APB reset seen here in time blocks the load, and the transfer counts as no update
  assign load = xfer_state == XFER_LOAD && updated && apb_live_sync;

  // CONFIGURATION SHADOWS
  logic rows_gclk;
  logic filter_gclk;
  logic peak_gclk;

  cg_icg u_cg_rows (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (rows_gclk)
  );

  cg_icg u_cg_filter (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (filter_gclk)
  );

  cg_icg u_cg_peak (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (peak_gclk)
  );

  always_ff @(posedge rows_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rows_shadow <= '0;
    end else begin
      rows_shadow <= rows_config;
    end
  end

  always_ff @(posedge filter_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      filter_shadow <= '0;
    end else begin
      filter_shadow <= filter_config;
    end
  end

  always_ff @(posedge peak_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      peak_shadow <= '0;
    end else begin
      peak_shadow <= peak_config;
    end
  end

  // STATUS SNAPSHOT
  // STATUS bits 0 to 5: overrun, short frame, sof in line, line length, record dropped, read collision
  logic [5:0] stat_bits;

  assign stat_bits = {stat_flags[5], stat_dropped != 8'd0, stat_flags[4], stat_flags[3], stat_flags[0],
                      stat_flags[1]};

  logic held_gclk;

  cg_icg u_cg_held (
    .clk     (clk),
    .en      (apb_live_sync && stat_valid),
    .test_en (scan_en),
    .gclk    (held_gclk)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stat_toggle <= 1'b0;
    end else if (!apb_live_sync) begin
      stat_toggle <= 1'b0;
    end else if (stat_valid) begin
      stat_toggle <= !stat_toggle;
    end
  end

  // the snapshot has no reset, so that a core reset cannot change it while the APB side samples it
  always_ff @(posedge held_gclk) begin
    stat_held <= {stat_bits, stat_accepted, stat_dropped, stat_frame};
  end

  // DEBUG WINDOW, CORE END
  typedef enum logic [1:0] {
    WINDOW_IDLE,
    WINDOW_READ,
    WINDOW_ABORT,
    WINDOW_HOLD
  } window_state_t;

  window_state_t window_state;
  logic          window_open;

  assign window_open = window_req_sync && apb_live_sync;

  logic window_start;
  logic window_load;
  logic address_gclk;
  logic data_gclk;

  assign window_start = window_state == WINDOW_IDLE && window_open && core_live;
  assign window_load  = window_state == WINDOW_READ && dbg_ack;

  cg_icg u_cg_address (
    .clk     (clk),
    .en      (window_start),
    .test_en (scan_en),
    .gclk    (address_gclk)
  );

  always_ff @(posedge address_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dbg_macro <= 4'd0;
      dbg_addr  <= 9'd0;
    end else begin
      dbg_macro <= window_macro;
      dbg_addr  <= window_word;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_state <= WINDOW_IDLE;
      window_ack   <= 1'b0;
      dbg_req      <= 1'b0;
    end else begin
      dbg_req <= 1'b0;
      case (window_state)
        WINDOW_IDLE: begin
          if (window_open && core_live) begin
            dbg_req      <= 1'b1;
            window_state <= WINDOW_READ;
          end
        end
        WINDOW_READ: begin
          if (dbg_ack && window_open) begin
            window_ack   <= 1'b1;
            window_state <= WINDOW_HOLD;
          end else if (dbg_ack) begin
            window_state <= WINDOW_IDLE;
          end else if (!window_open) begin
            window_state <= WINDOW_ABORT;
          end
        end
        WINDOW_ABORT: begin
          if (dbg_ack) begin
            window_state <= WINDOW_IDLE;
          end
        end
        default: begin
          if (!window_open) begin
            window_ack   <= 1'b0;
            window_state <= WINDOW_IDLE;
          end
        end
      endcase
    end
  end

  // the word has no reset, so that a core reset cannot change it while the APB side samples it
  cg_icg u_cg_data (
    .clk     (clk),
    .en      (window_load),
    .test_en (scan_en),
    .gclk    (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    window_data <= dbg_rdata;
  end

endmodule
