// Iterative normalised reciprocal, one quotient bit a cycle.
module kf_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        start,
  input  logic [23:0] operand,
  output logic        busy,
  output logic [23:0] mantissa,
  output logic [4:0]  exponent
);

  localparam int STEPS = 23;

  typedef enum logic [1:0] {
    IDLE,
    NORMALISE,
    DIVIDE
  } state_t;

  state_t      state;
  logic [23:0] value;
  logic [22:0] divisor;
  logic [23:0] remainder;
  logic [21:0] quotient;
  logic [4:0]  count;
  logic [4:0]  zeros;
  logic        positive;
  logic [24:0] doubled;
  logic [24:0] reduced;

  // LEADING ZEROS BELOW THE SIGN BIT
  always_comb begin
    zeros = 5'd22;
    for (int i = 0; i < 23; i++) begin
      if (value[i]) begin
        zeros = 5'(22 - i);
      end
    end
  end

  assign positive = !value[23] && (value[22:0] != 23'd0);
  assign doubled  = {remainder[23:0], 1'b0};
  assign reduced  = doubled - {2'b00, divisor};

  // STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= NORMALISE;
          end
        end

        NORMALISE: begin
          state <= DIVIDE;
        end

        DIVIDE: begin
          if (count == 5'd0) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // DATA REGISTERS
  // Each group has its own gate, opened in the state that writes it.
  logic operand_gclk;
  logic normalise_gclk;
  logic divide_gclk;
  logic result_gclk;

  cg_icg u_cg_operand (
    .clk     (clk),
    .en      (state == IDLE && start),
    .test_en (test_en),
    .gclk    (operand_gclk)
  );

  cg_icg u_cg_normalise (
    .clk     (clk),
    .en      (state == NORMALISE),
    .test_en (test_en),
    .gclk    (normalise_gclk)
  );

  cg_icg u_cg_divide (
    .clk     (clk),
    .en      (state == NORMALISE || state == DIVIDE),
    .test_en (test_en),
    .gclk    (divide_gclk)
  );

  cg_icg u_cg_result (
    .clk     (clk),
    .en      (state == DIVIDE && count == 5'd0),
    .test_en (test_en),
    .gclk    (result_gclk)
  );

  always_ff @(posedge operand_gclk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      value <= operand;
    end
  end

  always_ff @(posedge normalise_gclk or negedge rst_n) begin
    if (!rst_n) begin
      divisor  <= '0;
      exponent <= '0;
    end else begin
      divisor  <= value[22:0] << zeros;
      exponent <= positive ? zeros : 5'd0;
    end
  end

  always_ff @(posedge divide_gclk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      quotient  <= '0;
      count     <= '0;
    end else if (state == NORMALISE) begin
      remainder <= 24'd1 << 21;
      quotient  <= '0;
      count     <= 5'(STEPS - 1);
    end else if (reduced[24]) begin
      remainder <= doubled[23:0];
      quotient  <= {quotient[20:0], 1'b0};
      count     <= count - 5'd1;
    end else begin
      remainder <= reduced[23:0];
      quotient  <= {quotient[20:0], 1'b1};
      count     <= count - 5'd1;
    end
  end

  always_ff @(posedge result_gclk or negedge rst_n) begin
    if (!rst_n) begin
      mantissa <= '0;
    end else begin
      mantissa <= positive ? {1'b0, quotient[21:0], !reduced[24]} : 24'd0;
    end
  end

  assign busy = state != IDLE;

endmodule
