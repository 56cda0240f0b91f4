`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_HALF_NS   = 8.417 / 2.0;
  localparam real PCLK_HALF_NS  = 10.0;
  localparam real PCLK_PHASE_NS = 3.1;         // keeps the two clocks off each other's edges
  localparam int  HOLD_CYCLES   = 16;          // pclk cycles with both resets asserted
  localparam int  SETTLE_CYCLES = 8;           // pclk cycles into the reset before checking starts
  localparam int  IDLE_CYCLES   = 400;         // core cycles after release

  // DUT PORTS
  logic        clk;
  logic        rst_n;
  logic [7:0]  pix_tdata;
  logic        pix_tvalid;
  logic        pix_tuser;
  logic        pix_tlast;
  logic        pix_tready;
  logic [63:0] rec_tdata;
  logic        rec_tvalid;
  logic        rec_tlast;
  logic        rec_tready;
  logic        pclk;
  logic        presetn;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  rmt_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pix_tdata   (pix_tdata),
    .pix_tvalid  (pix_tvalid),
    .pix_tuser   (pix_tuser),
    .pix_tlast   (pix_tlast),
    .pix_tready  (pix_tready),
    .rec_tdata   (rec_tdata),
    .rec_tvalid  (rec_tvalid),
    .rec_tlast   (rec_tlast),
    .rec_tready  (rec_tready),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_HALF_NS) clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE_NS);
    forever begin
      #(PCLK_HALF_NS) pclk = ~pclk;
    end
  end

  // OUTPUT RECORD
  // One count of unknown samples for each output; index order follows the names below.
  localparam int OUTPUTS = 8;
  // The first five are control outputs and must be known. In a laid-out netlist scan_out carries the last
  // register of its chain, which may hold data without a reset, so it is reported with the data.
  localparam int CONTROL = 5;
  string names [OUTPUTS] = '{"pix_tready", "rec_tvalid", "rec_tlast", "apb_pready", "apb_pslverr",
                             "scan_out", "rec_tdata", "apb_prdata"};
  int    samples [OUTPUTS];
  int    unknown [OUTPUTS];
  real   first_ns [OUTPUTS];
  bit    checking;

  function automatic void note(int index, bit is_unknown);
    samples[index]++;
    if (is_unknown) begin
      if (unknown[index] == 0) begin
        first_ns[index] = $realtime;
      end
      unknown[index]++;
    end
  endfunction

  // Outputs are sampled on the falling edge of their own clock, half a period after they change.
  always @(negedge clk) begin
    if (checking) begin
      note(0, $isunknown(pix_tready));
      note(1, $isunknown(rec_tvalid));
      note(2, $isunknown(rec_tlast));
      note(5, $isunknown(scan_out));
      note(6, $isunknown(rec_tdata));
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      note(3, $isunknown(apb_pready));
      note(4, $isunknown(apb_pslverr));
      note(7, $isunknown(apb_prdata));
    end
  end

  // RESET DRIVE
  // +x_reset=NAME leaves that reset at X for the whole run, to show that the check can fail.
  string x_reset;

  function automatic logic reset_level(string name, logic level);
    return x_reset == name ? 1'bx : level;
  endfunction

  // RUN
  initial begin
    int failures;
    checking = 1'b0;
    foreach (samples[index]) begin
      samples[index] = 0;
      unknown[index] = 0;
      first_ns[index] = 0.0;
    end
    if (!$value$plusargs("x_reset=%s", x_reset)) begin
      x_reset = "";
    end

    rst_n = reset_level("rst_n", 1'b1);
    presetn = reset_level("presetn", 1'b1);
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    pix_tdata = '0;
    pix_tvalid = 1'b0;
    pix_tuser = 1'b0;
    pix_tlast = 1'b0;
    rec_tready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;

    // both resets asserted ahead of the first clock edge, checked from the middle of the reset on
    #1.0;
    rst_n = reset_level("rst_n", 1'b0);
    presetn = reset_level("presetn", 1'b0);
    repeat (SETTLE_CYCLES) @(posedge pclk);
    checking = 1'b1;
    repeat (HOLD_CYCLES - SETTLE_CYCLES) @(posedge pclk);

    @(posedge clk);
    rst_n = reset_level("rst_n", 1'b1);
    @(posedge pclk);
    presetn = reset_level("presetn", 1'b1);
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge pclk);
    checking = 1'b0;

    failures = 0;
    $display("%12s %8s %8s %8s %12s  %s", "output", "kind", "samples", "unknown", "first_ns", "result");
    for (int index = 0; index < OUTPUTS; index++) begin
      string kind;
      string result;
      kind = index < CONTROL ? "control" : "data";
      if (unknown[index] == 0) begin
        result = "PASS";
      end else if (index < CONTROL) begin
        result = "FAIL";
        failures++;
      end else begin
        result = "reported";
      end
      $display("%12s %8s %8d %8d %12s  %s", names[index], kind, samples[index], unknown[index],
               unknown[index] == 0 ? "-" : $sformatf("%0.3f", first_ns[index]), result);
    end
    $display("rec_tdata at the end %h, apb_prdata %h", rec_tdata, apb_prdata);

    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
      $error("%0d control outputs were unknown after reset", failures);
    end
    $finish;
  end

endmodule
