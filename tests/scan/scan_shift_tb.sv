`timescale 1ns/1ps

module scan_shift_tb;

  localparam int    CHAINS     = 8;
  localparam int    MARGIN     = 256;        // cycles shifted beyond the longest chain
  localparam int    MAX_CYCLES = 8192;
  localparam real   HALF_NS    = 20.0;       // both clocks at the 40 ns shift period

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

  // SHIFT RECORD
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  int                expected [CHAINS];
  int                cycles;
  int unsigned       seed;
  int                failures;

  // EXPECTED LENGTHS
  task automatic read_lengths();
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, expected[chain])) begin
        $display("no expected length for chain %0d", chain);
        $display("SCAN FAIL");
        $fatal(1);
      end
      if (expected[chain] > longest) begin
        longest = expected[chain];
      end
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("chains longer than the bench holds (%0d cycles)", cycles);
      $display("SCAN FAIL");
      $fatal(1);
    end
  endtask

  // SHIFT
  // Every flop starts at X and no reset is applied, so a chain shows X until the pattern reaches its end.
  // Inputs change and outputs are sampled half a period away from the rising edge.
  task automatic shift();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      seen[cycle] = scan_out;
      scan_in = CHAINS'($urandom());
      sent[cycle] = scan_in;
      #(HALF_NS);
      clk = 1'b1;
      pclk = 1'b1;
      #(HALF_NS);
      clk = 1'b0;
      pclk = 1'b0;
    end
  endtask

  // CHECK ONE CHAIN
  // The measured length is the shortest delay at which every sampled bit equals the bit sent that many
  // cycles before, over the whole run.
  task automatic check_chain(int chain);
    int mismatches;
    int unknown;
    int measured;
    string verdict;
    mismatches = 0;
    unknown = 0;
    for (int cycle = expected[chain]; cycle < cycles; cycle++) begin
      if (seen[cycle][chain] !== sent[cycle - expected[chain]][chain]) begin
        mismatches++;
      end
      if ($isunknown(seen[cycle][chain])) begin
        unknown++;
      end
    end

    measured = -1;
    for (int delay = 1; delay <= cycles - MARGIN / 2 && measured < 0; delay++) begin
      bit match;
      match = 1'b1;
      for (int cycle = delay; cycle < cycles && match; cycle++) begin
        if (seen[cycle][chain] !== sent[cycle - delay][chain]) begin
          match = 1'b0;
        end
      end
      if (match) begin
        measured = delay;
      end
    end

    if (mismatches == 0 && measured == expected[chain]) begin
      verdict = "PASS";
    end else begin
      verdict = "FAIL";
      failures++;
    end
    $display("chain %0d  expected %5d  measured %5s  compared %5d  mismatches %5d  unknown %5d  %s",
             chain, expected[chain], measured < 0 ? "none" : $sformatf("%0d", measured),
             cycles - expected[chain], mismatches, unknown, verdict);
  endtask

  // RUN
  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b1;
    presetn = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    pix_tdata = '0;
    pix_tvalid = 1'b0;
    pix_tuser = 1'b0;
    pix_tlast = 1'b0;
    rec_tready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    read_lengths();
    $display("shifting %0d cycles of %0d ns, seed %0d", cycles, int'(2 * HALF_NS), seed);

    shift();

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $error("%0d of %0d chains failed", failures, CHAINS);
    end
    $finish;
  end

endmodule
