// Projection table of the 24 markings, read by the correlator.
module proj (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic [11:0] cfg_width,
  input  logic        wr_valid,
  input  logic        wr_slope,      // 0 column and valid bit, 1 slope
  input  logic        wr_row_check,  // band row check, from the same value
  input  logic [2:0]  wr_band,
  input  logic [1:0]  wr_mark,
  input  logic [23:0] wr_value,
  input  logic [2:0]  pt_band,
  input  logic [1:0]  pt_mark,
  output logic [12:0] pt_col,
  output logic [3:0]  pt_slope,
  output logic        pt_valid
);

  localparam int ENTRIES = 24;

  logic [12:0] column [ENTRIES];
  logic [3:0]  slope [ENTRIES];
  logic        valid [ENTRIES];
  logic [5:0]  band_ok;
  logic [7:0]  band_ok_any;

  // COLUMN ROUNDING AND RANGE
  logic signed [16:0] rounded_col;
  logic signed [13:0] right_limit;
  logic               in_range;
  logic [12:0]        stored_col;
  logic               stored_valid;

  assign rounded_col  = 17'((25'(signed'(wr_value)) + 25'sd128) >>> 8);
  assign right_limit  = 14'(cfg_width) + 14'sd63;
  assign in_range     = rounded_col >= -17'sd64 && rounded_col <= 17'(right_limit);
  assign band_ok_any  = {2'b00, band_ok};
  assign stored_valid = band_ok_any[wr_band] && in_range;

  always_comb begin
    if (rounded_col > 17'sd4095) begin
      stored_col = 13'h0fff;
    end else if (rounded_col < -17'sd4096) begin
      stored_col = 13'h1000;
    end else begin
      stored_col = rounded_col[12:0];
    end
  end

  // SLOPE ROUNDING AND LIMIT
  logic signed [8:0] rounded_slope;
  logic [3:0]        stored_slope;

  assign rounded_slope = 9'((25'(signed'(wr_value)) + 25'sd32768) >>> 16);

  always_comb begin
    if (rounded_slope > 9'sd6) begin
      stored_slope = 4'd6;
    end else if (rounded_slope < -9'sd6) begin
      stored_slope = 4'(-6);
    end else begin
      stored_slope = rounded_slope[3:0];
    end
  end

  // BAND ROW CHECK
  // Eight rows below the horizon is 2,048 with eight fractional bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_ok <= '0;
    end else if (wr_valid && wr_row_check) begin
      band_ok[wr_band] <= !wr_value[23] && wr_value[22:11] != 12'd0;
    end
  end

  // TABLE
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic col_gclk;
    logic slope_gclk;
    logic hit;

    assign hit = wr_valid && !wr_row_check && {wr_band, wr_mark} == 5'(i);

    cg_icg u_cg_col (
      .clk     (clk),
      .en      (hit && !wr_slope),
      .test_en (test_en),
      .gclk    (col_gclk)
    );

    cg_icg u_cg_slope (
      .clk     (clk),
      .en      (hit && wr_slope),
      .test_en (test_en),
      .gclk    (slope_gclk)
    );

    logic [12:0] entry_col;
    logic        entry_valid;
    logic [3:0]  entry_slope;

    always_ff @(posedge col_gclk or negedge rst_n) begin
      if (!rst_n) begin
        entry_col   <= '0;
        entry_valid <= 1'b0;
      end else begin
        entry_col   <= stored_col;
        entry_valid <= stored_valid;
      end
    end

    always_ff @(posedge slope_gclk or negedge rst_n) begin
      if (!rst_n) begin
        entry_slope <= '0;
      end else begin
        entry_slope <= stored_slope;
      end
    end

    assign column[i] = entry_col;
    assign valid[i]  = entry_valid;
    assign slope[i]  = entry_slope;
  end

  // READ PORT
  logic [4:0] read_index;

  assign read_index = {pt_band, pt_mark};

  always_comb begin
    pt_col   = '0;
    pt_slope = '0;
    pt_valid = 1'b0;
    if (read_index < 5'(ENTRIES)) begin
      pt_col   = column[read_index];
      pt_slope = slope[read_index];
      pt_valid = valid[read_index];
    end
  end

endmodule
