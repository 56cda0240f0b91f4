// Random bench of the filter multiplier against the arithmetic of the specification.
`timescale 1ns / 1ps

module kf_mul_tb;

  localparam int OPERATIONS = 20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [23:0] in_a = '0;
  logic [23:0] in_b = '0;
  logic [5:0]  in_shift = '0;
  logic [1:0]  in_mode = '0;
  logic        acc_last = 1'b0;
  logic [23:0] acc_value = '0;
  logic        out_valid;
  logic [23:0] out_result;
  logic [23:0] last_result;

  always #4.2 clk = !clk;

  kf_mul dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_a        (in_a),
    .in_b        (in_b),
    .in_shift    (in_shift),
    .in_mode     (in_mode),
    .acc_last    (acc_last),
    .acc_value   (acc_value),
    .out_valid   (out_valid),
    .out_result  (out_result),
    .last_result (last_result)
  );

  // REFERENCE
  function automatic longint saturate(input longint value);
    if (value > 64'sd8388607) begin
      return 64'sd8388607;
    end
    if (value < -64'sd8388608) begin
      return -64'sd8388608;
    end
    return value;
  endfunction

  function automatic longint term_of(input logic [23:0] a, input logic [23:0] b, input logic [5:0] shift);
    longint product;
    longint rounded;
    product = longint'(signed'(a)) * longint'(signed'(b));
    if (shift == 6'd0) begin
      rounded = product;
    end else begin
      rounded = (product + (64'sd1 <<< (shift - 6'd1))) >>> shift;
    end
    return saturate(rounded);
  endfunction

  function automatic logic [23:0] pick();
    case ($urandom_range(7))
      0:       return 24'h7fffff;
      1:       return 24'h800000;
      2:       return 24'h000000;
      3:       return 24'hffffff;
      4:       return 24'(1 << $urandom_range(23));
      5:       return 24'($urandom_range(255));
      default: return 24'($urandom);
    endcase
  endfunction

  // ISSUE AND CHECK
  longint queue_term [$];
  logic [1:0] queue_mode [$];
  longint last;
  longint expected;
  longint addend;
  int     errors;
  int     checked;

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      addend = acc_last ? last : longint'(signed'(acc_value));
      case (queue_mode[0])
        2'd0:    expected = queue_term[0];
        2'd1:    expected = saturate(addend + queue_term[0]);
        2'd2:    expected = saturate(addend - queue_term[0]);
        default: expected = saturate(-queue_term[0]);
      endcase
      if (out_result !== 24'(expected)) begin
        $display("BENCH MISMATCH result %h, expected %h", out_result, 24'(expected));
        errors++;
      end
      last = expected;
      void'(queue_term.pop_front());
      void'(queue_mode.pop_front());
      checked++;
    end
  end

  initial begin
    #5_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // one operation alone, with the addend held until it leaves
  task automatic directed(input logic [23:0] a, input logic [23:0] b, input logic [5:0] shift,
                          input logic [1:0] mode, input logic [23:0] addend_value);
    @(negedge clk);
    acc_last  = 1'b0;
    acc_value = addend_value;
    in_valid  = 1'b1;
    in_a      = a;
    in_b      = b;
    in_shift  = shift;
    in_mode   = mode;
    queue_term.push_back(term_of(a, b, shift));
    queue_mode.push_back(mode);
    @(negedge clk);
    in_valid = 1'b0;
    repeat (5) @(negedge clk);
  endtask

  initial begin
    errors  = 0;
    checked = 0;
    last    = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // saturation and rounding boundaries
    directed(24'h000002, 24'h400000, 6'd0, 2'd0, 24'h0);          // 2^23
    directed(24'hfffffd, 24'd2796203, 6'd0, 2'd0, 24'h0);         // -2^23 - 1
    directed(24'h7fffff, 24'h000001, 6'd0, 2'd0, 24'h0);
    directed(24'h800000, 24'h000001, 6'd0, 2'd0, 24'h0);
    directed(24'h800000, 24'h800000, 6'd47, 2'd0, 24'h0);         // 2^46 rounds up to 1
    directed(24'h800000, 24'h800000, 6'd46, 2'd0, 24'h0);
    directed(24'h800000, 24'h800000, 6'd48, 2'd0, 24'h0);
    directed(24'hfffffd, 24'h000001, 6'd1, 2'd0, 24'h0);          // -1.5 rounds to -1
    directed(24'h000003, 24'h000001, 6'd1, 2'd0, 24'h0);          // 1.5 rounds to 2
    directed(24'h000001, 24'h000001, 6'd0, 2'd1, 24'h7fffff);
    directed(24'h000001, 24'h000001, 6'd0, 2'd2, 24'h800000);
    directed(24'h800000, 24'h000001, 6'd0, 2'd3, 24'h0);          // -(-2^23)
    directed(24'h800000, 24'h000001, 6'd0, 2'd2, 24'h000000);
    directed(24'h7fffff, 24'h000001, 6'd0, 2'd1, 24'h7fffff);

    for (int i = 0; i < OPERATIONS; i++) begin
      @(negedge clk);
      acc_last  = $urandom_range(1) == 1;
      acc_value = pick();
      in_valid  = $urandom_range(3) != 0;
      in_a      = pick();
      in_b      = pick();
      in_shift  = $urandom_range(3) == 0 ? 6'($urandom_range(63)) : 6'($urandom_range(47, 10));
      in_mode   = 2'($urandom_range(3));
      if (in_valid) begin
        queue_term.push_back(term_of(in_a, in_b, in_shift));
        queue_mode.push_back(in_mode);
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (8) @(negedge clk);
    $display("FIGURE multiplier_operations %0d", checked);
    if (errors == 0 && checked > OPERATIONS / 2 && queue_term.size() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
    end
    $finish;
  end

endmodule
