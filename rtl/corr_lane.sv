// One correlator lane: window select and the two-row template sum.
module corr_lane #(
  parameter int P    = 8,
  parameter int LANE = 0,
  parameter int WIN0 = 9,
  parameter int WIN1 = 12
) (
  input  logic              clk,
  input  logic              phase,      // score base is 2 mod 4
  input  logic [8*WIN0-1:0] window0,
  input  logic [8*WIN1-1:0] window1,
  input  logic              ok_in,
  output logic [12:0]       score,
  output logic              ok
);

  // STATIC OFFSETS
  // Lane order is position then template, so the offsets only change with the phase.
  localparam int SPAN0    = LANE >> 2;
  localparam int SHIFT0   = SPAN0 + (LANE & 3);
  localparam int SPAN1    = (LANE + 2) >> 2;
  localparam int SHIFT1   = SPAN1 + ((LANE + 2) & 3);
  localparam bit TWO_WAY  = (P % 4) == 2;

  // WINDOW SELECT
  logic [63:0] row0;
  logic [63:0] row1;

  if (TWO_WAY) begin : g_two_way
    assign row0 = phase ? window0[8*SPAN1 +: 64] : window0[8*SPAN0 +: 64];
    assign row1 = phase ? window1[8*SHIFT1 +: 64] : window1[8*SHIFT0 +: 64];
  end else begin : g_one_way
    assign row0 = window0[8*SPAN0 +: 64];
    assign row1 = window1[8*SHIFT0 +: 64];
  end

  // FIRST ADDER LEVEL
  logic [8:0] centre0;
  logic [8:0] centre1;
  logic [8:0] left0;
  logic [8:0] left1;
  logic [8:0] right0;
  logic [8:0] right1;
  logic       ok_stage;

  always_ff @(posedge clk) begin
    centre0  <= row0[31:24] + row0[39:32];
    centre1  <= row1[31:24] + row1[39:32];
    left0    <= row0[7:0] + row0[15:8];
    left1    <= row1[7:0] + row1[15:8];
    right0   <= row0[55:48] + row0[63:56];
    right1   <= row1[55:48] + row1[63:56];
    ok_stage <= ok_in;
  end

  // REST OF THE TREE
  logic [12:0] positive;
  logic [12:0] negative;

  assign positive = 13'(centre0) + 13'(centre1);
  assign negative = 13'(left0) + 13'(left1) + 13'(right0) + 13'(right1);

  always_ff @(posedge clk) begin
    score <= positive - negative;
    ok    <= ok_stage;
  end

endmodule
