// Iterative normalised reciprocal, one quotient bit a cycle.
module kf_recip (
  input  logic        clk,
  input  logic        rst_n,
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      value     <= '0;
      divisor   <= '0;
      remainder <= '0;
      quotient  <= '0;
      count     <= '0;
      mantissa  <= '0;
      exponent  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            value <= operand;
            state <= NORMALISE;
          end
        end

        NORMALISE: begin
          divisor   <= value[22:0] << zeros;
          remainder <= 24'd1 << 21;
          quotient  <= '0;
          count     <= 5'(STEPS - 1);
          exponent  <= positive ? zeros : 5'd0;
          state     <= DIVIDE;
        end

        DIVIDE: begin
          if (reduced[24]) begin
            remainder <= doubled[23:0];
            quotient  <= {quotient[20:0], 1'b0};
          end else begin
            remainder <= reduced[23:0];
            quotient  <= {quotient[20:0], 1'b1};
          end
          count <= count - 5'd1;
          if (count == 5'd0) begin
            mantissa <= positive ? {1'b0, quotient[21:0], !reduced[24]} : 24'd0;
            state    <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;

endmodule
