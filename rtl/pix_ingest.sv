// Pixel stream slave that packs four pixels to a line-buffer word.
module pix_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  pix_tdata,
  input  logic        pix_tvalid,
  input  logic        pix_tuser,
  input  logic        pix_tlast,
  output logic        pix_tready,
  input  logic [11:0] cfg_width,
  input  logic [11:0] cfg_height,
  output logic [11:0] line_row,
  output logic        line_step,
  output logic        wr_valid,
  output logic [8:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic        wr_last,
  output logic        wr_fend,
  output logic        sof_evt,
  output logic        flt_sof_in_line,
  output logic        flt_line_len
);

  // Row value before the first start of frame; such rows are never written.
  localparam logic [11:0] NO_ROW = 12'hFFF;

  // INPUT STAGE
  logic       beat;
  logic       in_valid;
  logic       in_user;
  logic       in_last;
  logic [7:0] in_data;

  assign beat = pix_tvalid & pix_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_tready <= 1'b0;
      in_valid   <= 1'b0;
      in_user    <= 1'b0;
      in_last    <= 1'b0;
    end else begin
      pix_tready <= 1'b1;
      in_valid   <= beat;
      in_user    <= beat & pix_tuser;
      in_last    <= beat & pix_tlast;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= pix_tdata;
  end

  assign sof_evt = in_user;

  // POSITION OF THE BEAT
  logic [11:0] column;
  logic [11:0] row;
  logic [11:0] col_cur;
  logic [11:0] row_cur;
  logic [11:0] col_next;
  logic [11:0] row_next;
  logic [11:0] last_col;
  logic        in_frame;
  logic        at_last_col;

  assign col_cur     = in_user ? 12'd0 : column;
  assign row_cur     = in_user ? 12'd0 : row;
  assign col_next    = (col_cur == 12'hFFF) ? col_cur : col_cur + 12'd1;
  assign row_next    = (row_cur == NO_ROW) ? row_cur : row_cur + 12'd1;
  assign last_col    = cfg_width - 12'd1;
  assign in_frame    = (row_cur != NO_ROW);
  assign at_last_col = (col_cur == last_col);

  // The gate is open in reset, so that a simulation that starts in reset, with no falling edge of it,
  // still loads the row's reset value, which is not zero.
  logic position_clk;

  cg_icg u_position_gate (
    .clk     (clk),
    .en      (in_valid || !rst_n),
    .test_en (scan_en),
    .gclk    (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= 12'd0;
      row    <= NO_ROW;
    end else begin
      column <= in_last ? 12'd0 : col_next;
      row    <= in_last ? row_next : row_cur;
    end
  end

  assign line_row  = row;
  assign line_step = in_valid;

  // PACKING
  // Each byte lane of the packing register has its own gate.
  logic [23:0] pack;
  logic        word_done;
  logic        word_write;

  for (genvar k = 0; k < 3; k++) begin : g_pack
    logic       lane_clk;
    logic [7:0] byte_q;

    cg_icg u_pack_gate (
      .clk     (clk),
      .en      (in_valid && col_cur[1:0] == 2'(k)),
      .test_en (scan_en),
      .gclk    (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      byte_q <= in_data;
    end

    assign pack[8*k +: 8] = byte_q;
  end

  assign word_done  = in_valid & (col_cur[1:0] == 2'd3);
  assign word_write = word_done & (col_cur[11:2] < cfg_width[11:2]) & (row_cur < cfg_height);

  // WRITE BUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_last  <= 1'b0;
      wr_fend  <= 1'b0;
    end else begin
      wr_valid <= word_write;
      wr_last  <= word_write & (col_cur[11:2] == last_col[11:2]);
      wr_fend  <= in_valid & in_last & ({1'b0, row_cur} + 13'd1 == {1'b0, cfg_height});
    end
  end

  // The bus fields are read only with wr_valid, so they load only when a word is complete.
  logic bus_clk;

  cg_icg u_bus_gate (
    .clk     (clk),
    .en      (word_done),
    .test_en (scan_en),
    .gclk    (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    wr_addr <= col_cur[10:2];
    wr_data <= {in_data, pack};
  end

  // STREAM FAULTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flt_sof_in_line <= 1'b0;
      flt_line_len    <= 1'b0;
    end else begin
      flt_sof_in_line <= in_user & (column != 12'd0) & (row != NO_ROW);
      flt_line_len    <= in_valid & in_frame & (in_last ^ at_last_col);
    end
  end

endmodule
