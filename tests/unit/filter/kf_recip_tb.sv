// Random bench of the filter reciprocal against its definition.
`timescale 1ns / 1ps

module kf_recip_tb;

  localparam int OPERANDS = 3000;
  localparam int LATENCY  = 25;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [23:0] operand = '0;
  logic        busy;
  logic [23:0] mantissa;
  logic [4:0]  exponent;

  always #4.2 clk = !clk;

  kf_recip dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .operand  (operand),
    .busy     (busy),
    .mantissa (mantissa),
    .exponent (exponent)
  );

  function automatic logic [23:0] pick(input int index);
    if (index < 24) begin
      return 24'(1 << index);
    end
    case ($urandom_range(5))
      0:       return 24'h7fffff;
      1:       return 24'h000000;
      2:       return 24'h800000 | 24'($urandom);
      3:       return 24'($urandom_range(1000, 1));
      4:       return 24'((1 << $urandom_range(22)) - 1);
      default: return 24'($urandom) & 24'h7fffff;
    endcase
  endfunction

  initial begin
    #50_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    int          errors;
    int          cycles;
    int          length;
    logic [23:0] value;
    logic [23:0] expected_mantissa;
    logic [4:0]  expected_exponent;

    errors = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int i = 0; i < OPERANDS; i++) begin
      value = pick(i);
      if (value[23] || value == 24'd0) begin
        expected_mantissa = '0;
        expected_exponent = '0;
      end else begin
        length = 0;
        for (int bit_index = 0; bit_index < 23; bit_index++) begin
          if (value[bit_index]) begin
            length = bit_index + 1;
          end
        end
        expected_exponent = 5'(23 - length);
        expected_mantissa = 24'((64'd1 << 44) / (64'(value) << expected_exponent));
      end

      @(negedge clk);
      start   = 1'b1;
      operand = value;
      @(negedge clk);
      start   = 1'b0;
      operand = '0;
      cycles  = 1;
      while (busy) begin
        @(negedge clk);
        cycles++;
      end
      if (cycles != LATENCY || mantissa !== expected_mantissa || exponent !== expected_exponent) begin
        $display("BENCH MISMATCH %h: %h %0d after %0d cycles, expected %h %0d", value, mantissa, exponent,
                 cycles, expected_mantissa, expected_exponent);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
    end
    $finish;
  end

endmodule
