// Pipelined 24x24 signed multiply with rounding shift, saturation and accumulation.
module kf_mul (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        in_valid,
  input  logic [23:0] in_a,
  input  logic [23:0] in_b,
  input  logic [5:0]  in_shift,
  input  logic [1:0]  in_mode,       // 0 set, 1 add, 2 subtract, 3 negate
  input  logic        acc_last,      // accumulate on the last result instead of acc_value
  input  logic [23:0] acc_value,
  output logic        out_valid,     // stage 4 result, written at the next edge
  output logic [23:0] out_result,
  output logic [23:0] last_result
);

  localparam logic [1:0] MODE_SET = 2'd0;
  localparam logic [1:0] MODE_ADD = 2'd1;
  localparam logic [1:0] MODE_SUB = 2'd2;

  // OPERAND REGISTERS
  // The data of every stage loads only with the valid bit of the stage before it, through its own gate.
  logic               op_valid;
  logic signed [23:0] op_a;
  logic signed [23:0] op_b;
  logic [5:0]         op_shift;
  logic [1:0]         op_mode;
  logic               op_gclk;

  cg_icg u_cg_op (
    .clk     (clk),
    .en      (in_valid),
    .test_en (test_en),
    .gclk    (op_gclk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= in_valid;
    end
  end

  always_ff @(posedge op_gclk or negedge rst_n) begin
    if (!rst_n) begin
      op_a     <= '0;
      op_b     <= '0;
      op_shift <= '0;
      op_mode  <= '0;
    end else begin
      op_a     <= in_a;
      op_b     <= in_b;
      op_shift <= in_shift;
      op_mode  <= in_mode;
    end
  end

  // STAGE 1: THREE 24x8 PARTIAL PRODUCTS
  logic signed [31:0] pp_low;
  logic signed [31:0] pp_mid;
  logic signed [31:0] pp_high;
  logic signed [31:0] wide_a;
  logic signed [31:0] b_low;
  logic signed [31:0] b_mid;
  logic signed [31:0] b_high;
  logic               s1_valid;
  logic [5:0]         s1_shift;
  logic [1:0]         s1_mode;
  logic               s1_gclk;

  assign wide_a = 32'(op_a);
  assign b_low  = {24'd0, op_b[7:0]};
  assign b_mid  = {24'd0, op_b[15:8]};
  assign b_high = 32'(signed'(op_b[23:16]));

  cg_icg u_cg_s1 (
    .clk     (clk),
    .en      (op_valid),
    .test_en (test_en),
    .gclk    (s1_gclk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= op_valid;
    end
  end

  always_ff @(posedge s1_gclk or negedge rst_n) begin
    if (!rst_n) begin
      pp_low   <= '0;
      pp_mid   <= '0;
      pp_high  <= '0;
      s1_shift <= '0;
      s1_mode  <= '0;
    end else begin
      pp_low   <= wide_a * b_low;
      pp_mid   <= wide_a * b_mid;
      pp_high  <= wide_a * b_high;
      s1_shift <= op_shift;
      s1_mode  <= op_mode;
    end
  end

  // STAGE 2: PRODUCT SUM WITH ROUNDING CONSTANT
  logic signed [48:0] round_const;
  logic signed [48:0] s2_sum;
  logic               s2_zero;
  logic               s2_valid;
  logic [5:0]         s2_shift;
  logic [1:0]         s2_mode;
  logic               s2_gclk;

  always_comb begin
    round_const = '0;
    if (s1_shift != 6'd0 && s1_shift <= 6'd47) begin
      round_const[s1_shift - 6'd1] = 1'b1;
    end
  end

  cg_icg u_cg_s2 (
    .clk     (clk),
    .en      (s1_valid),
    .test_en (test_en),
    .gclk    (s2_gclk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge s2_gclk or negedge rst_n) begin
    if (!rst_n) begin
      s2_sum   <= '0;
      s2_zero  <= 1'b0;
      s2_shift <= '0;
      s2_mode  <= '0;
    end else begin
      s2_sum   <= 49'(pp_low) + (49'(pp_mid) <<< 8) + (49'(pp_high) <<< 16) + round_const;
      s2_zero  <= s1_shift > 6'd47;
      s2_shift <= s1_shift;
      s2_mode  <= s1_mode;
    end
  end

  // STAGE 3: SHIFT AND SATURATE
  // A shift beyond 47 rounds every 48-bit product to zero.
  logic signed [48:0] shifted;
  logic signed [23:0] term;
  logic               s3_valid;
  logic signed [23:0] s3_term;
  logic [1:0]         s3_mode;
  logic               s3_gclk;

  assign shifted = s2_sum >>> s2_shift;

  always_comb begin
    if (s2_zero) begin
      term = '0;
    end else if (shifted > 49'sd8388607) begin
      term = 24'sh7fffff;
    end else if (shifted < -49'sd8388608) begin
      term = 24'sh800000;
    end else begin
      term = shifted[23:0];
    end
  end

  cg_icg u_cg_s3 (
    .clk     (clk),
    .en      (s2_valid),
    .test_en (test_en),
    .gclk    (s3_gclk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge s3_gclk or negedge rst_n) begin
    if (!rst_n) begin
      s3_term <= '0;
      s3_mode <= '0;
    end else begin
      s3_term <= term;
      s3_mode <= s2_mode;
    end
  end

  // STAGE 4: ACCUMULATE AND SATURATE
  logic signed [23:0] addend;
  logic signed [24:0] total;

  assign addend = acc_last ? last_result : acc_value;

  always_comb begin
    case (s3_mode)
      MODE_SET: total = 25'(s3_term);
      MODE_ADD: total = 25'(addend) + 25'(s3_term);
      MODE_SUB: total = 25'(addend) - 25'(s3_term);
      default:  total = -25'(s3_term);
    endcase
  end

  always_comb begin
    if (total > 25'sd8388607) begin
      out_result = 24'h7fffff;
    end else if (total < -25'sd8388608) begin
      out_result = 24'h800000;
    end else begin
      out_result = total[23:0];
    end
  end

  assign out_valid = s3_valid;

  logic result_gclk;

  cg_icg u_cg_result (
    .clk     (clk),
    .en      (s3_valid),
    .test_en (test_en),
    .gclk    (result_gclk)
  );

  always_ff @(posedge result_gclk or negedge rst_n) begin
    if (!rst_n) begin
      last_result <= '0;
    end else begin
      last_result <= out_result;
    end
  end

endmodule
