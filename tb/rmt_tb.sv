`timescale 1ns/1ps

module rmt_tb;

  // CASE FILE LAYOUT
  localparam int MEM_WORDS    = 1 << 19;
  localparam int MAGIC        = 32'h524D_4342;
  localparam int RECORD_WORDS = 34;
  localparam int LATENCY      = 640;
  localparam int P_DEFAULT    = 10;          // correlator width that rmt_top builds by default
  localparam int RESET_GRACE  = 8;           // core cycles after rst_n rises before pix_tready must be high
  localparam int DEBUG_BOUND  = 16;          // pclk cycles that a debug window read may wait
  localparam real PCLK_NS     = 20.0;

  // The APB side sees the core live from the third pclk edge after the tenth core edge that follows the
  // rise of rst_n: two edges of reset synchronizer, eight of settling count, then a two-stage synchronizer.
  localparam int LIVE_CLK_EDGES  = 10;
  localparam int LIVE_PCLK_EDGES = 2;

  // COMMAND CODES
  localparam logic [7:0] OP_END        = 8'h00;
  localparam logic [7:0] OP_WRITE      = 8'h01;
  localparam logic [7:0] OP_READ       = 8'h02;
  localparam logic [7:0] OP_FRAME      = 8'h03;
  localparam logic [7:0] OP_WAIT_IDLE  = 8'h04;
  localparam logic [7:0] OP_WAIT_BEAT  = 8'h05;
  localparam logic [7:0] OP_WAIT_CLK   = 8'h06;
  localparam logic [7:0] OP_WAIT_PCLK  = 8'h07;
  localparam logic [7:0] OP_CORE_RESET = 8'h08;
  localparam logic [7:0] OP_APB_RESET  = 8'h09;
  localparam logic [7:0] OP_SINK_HOLD  = 8'h0A;
  localparam logic [7:0] OP_SINK_RAND  = 8'h0B;
  localparam logic [7:0] OP_POLL       = 8'h0C;
  localparam logic [7:0] OP_WAIT_RESET = 8'h0D;
  localparam logic [7:0] OP_LIVE_SWEEP = 8'h0E;
  localparam logic [7:0] OP_MARK       = 8'h0F;

  // MARKS
  localparam int MARK_RUN_FROM  = 0;
  localparam int MARK_BUSY_FROM = 1;
  localparam int MARK_BUSY_TO   = 2;
  localparam int MARKS          = 3;

  // READ AND WRITE FLAGS
  localparam int F_SLVERR      = 0;          // expect apb_pslverr high
  localparam int F_SLVERR_ANY  = 1;          // either response is allowed
  localparam int F_ONE_WAIT    = 2;          // exactly one wait state
  localparam int F_DEBUG       = 3;          // debug window read, wait measured
  localparam int F_ABORT_OK    = 4;          // an APB reset may cut the access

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

  assign scan_en   = 1'b0;
  assign test_mode = 1'b0;
  assign scan_in   = 8'h00;

  // CASE DATA
  logic [31:0] mem [0:MEM_WORDS-1];
  string       test_name;
  string       case_file;
  int          cmd_base;
  int          row_base;
  int          rec_base;
  int          chain_count;
  int          record_count;
  int          watchdog_us = 0;

  // RUN STATE
  bit          trace = 1'b0;
  int          errors = 0;
  int          cycle = 0;
  bit          started = 1'b0;
  int          stalls = 0;
  int          since_release = 0;
  int          beat_count = 0;
  int          beat_cycle [0:MEM_WORDS-1];
  int          latency_max = 0;
  int          latency_min;
  int          latency_checked = 0;
  int          debug_wait_max = 0;
  int          debug_reads = 0;
  int          band_cycles = 0;
  int          aborted_accesses = 0;
  int          run_start = 0;
  int          sweeps = 0;
  int          mark_beat [MARKS];
  real         last_record_ns = 0.0;

  // reset and release handshakes between the reset drivers and the masters
  bit          apb_go = 1'b0;
  bit          pix_abort = 1'b0;
  int          resets_running = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("%0.1f ns: ERROR %s", $realtime, message);
    end
  endfunction

  function automatic logic [7:0] pixel(input int store, input int index);
    logic [31:0] word;
    word = mem[mem[row_base + store] + (index >> 2)];
    return word[8 * (index & 3) +: 8];
  endfunction

  // CLOCKS
  real clk_half;

  // the accepting edge of a beat, from its cycle number: edge n rises at (2n + 1) half periods
  function automatic longint beat_ns(input int index);
    return longint'((2.0 * beat_cycle[index] + 1.0) * clk_half);
  endfunction

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.417;
    end
    clk_half = period_ns / 2.0;
    clk = 1'b0;
    forever begin
      #(clk_half);
      clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    #3.1;
    forever begin
      #10.0;
      pclk = ~pclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // WATCHDOG
  initial begin
    wait (watchdog_us > 0);
    #(1000.0 * watchdog_us);
    $display("%0.1f ns: ERROR watchdog expired", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // PIXEL SOURCE
  int frame_queue [$];
  bit pix_busy = 1'b0;
  bit pix_taken = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      since_release <= 0;
    end else if (since_release < RESET_GRACE) begin
      since_release <= since_release + 1;
    end
  end

  always @(posedge clk) begin
    pix_taken = pix_tvalid && pix_tready;
    if (started && pix_tvalid && pix_tready) begin
      beat_cycle[beat_count] = cycle;
      beat_count = beat_count + 1;
    end
    if (started && rst_n && since_release >= RESET_GRACE && pix_tvalid && !pix_tready) begin
      stalls = stalls + 1;
    end
  end

  task automatic stream_frame(input int base);
    int rows;
    rows = mem[base] & 32'hFFFF;
    for (int r = 0; r < rows && !pix_abort; r++) begin
      logic [31:0] a;
      logic [31:0] b;
      int store;
      int beats;
      int offset;
      int blank;
      a = mem[base + 1 + 2 * r];
      b = mem[base + 2 + 2 * r];
      store = a[31:16];
      beats = a[15:4];
      offset = b[31:16];
      blank = b[15:0];
      for (int i = 0; i < beats && !pix_abort; i++) begin
        pix_tdata  = pixel(store, offset + i);
        pix_tuser  = a[0] && i == 0;
        pix_tlast  = a[1] && i == beats - 1;
        pix_tvalid = 1'b1;
        @(negedge clk);
        while (!pix_taken && !pix_abort) begin
          @(negedge clk);
        end
      end
      pix_tvalid = 1'b0;
      pix_tuser  = 1'b0;
      pix_tlast  = 1'b0;
      for (int i = 0; i < blank && !pix_abort; i++) begin
        @(negedge clk);
      end
    end
    pix_tvalid = 1'b0;
  endtask

  initial begin
    pix_tvalid = 1'b0;
    pix_tuser  = 1'b0;
    pix_tlast  = 1'b0;
    pix_tdata  = 8'h00;
      // frames follow each other with no idle cycle beyond their own blanking
    forever begin
      if (frame_queue.size() != 0) begin
        pix_busy = 1'b1;
        pix_abort = 1'b0;
        stream_frame(frame_queue.pop_front());
        pix_busy = 1'b0;
      end else begin
        @(negedge clk);
      end
    end
  end

  // PORTS IN RESET
  always @(posedge clk) begin
    if (started && !rst_n && (pix_tready || rec_tvalid)) begin
      fail("pix_tready or rec_tvalid high during a core reset");
    end
  end

  always @(posedge pclk) begin
    if (started && !presetn && apb_pready) begin
      fail("apb_pready high during an APB reset");
    end
  end

  // APB MASTER
  bit          apb_taken = 1'b0;
  logic [31:0] apb_sampled_data;
  bit          apb_sampled_error;

  real         access_edge_ns = 0.0;
  bit          access_seen = 1'b0;
  real         pclk_rise_ns = 0.0;

  always @(posedge pclk) begin
    apb_taken = apb_psel && apb_penable && apb_pready;
    apb_sampled_data = apb_prdata;
    apb_sampled_error = apb_pslverr;
    pclk_rise_ns = $realtime;
    if (!apb_psel) begin
      access_seen = 1'b0;
    end else if (apb_penable && !access_seen) begin
      access_edge_ns = $realtime;
      access_seen = 1'b1;
    end
  end

  task automatic apb_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                            input logic [3:0] strb, output logic [31:0] rdata, output bit slverr,
                            output int waits, output bit aborted);
    aborted = 1'b0;
    waits = 0;
    rdata = '0;
    slverr = 1'b0;
    @(negedge pclk);
    while (!apb_go) begin
      @(negedge pclk);
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = write ? data : 32'h0;
    apb_pstrb   = write ? strb : 4'h0;
    @(negedge pclk);
    if (!presetn) begin
      aborted = 1'b1;
    end else begin
      apb_penable = 1'b1;
      forever begin
        @(negedge pclk);
        if (!presetn) begin
          aborted = 1'b1;
          break;
        end
        if (apb_taken) begin
          break;
        end
        waits++;
        if (waits > 2000) begin
          fail($sformatf("APB access to 0x%03h never completed", addr));
          break;
        end
      end
    end
    rdata = apb_sampled_data;
    slverr = apb_sampled_error;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic check_response(input logic [7:0] flags, input logic [15:0] addr, input bit slverr,
                                input int waits, input bit aborted, output bit judged);
    judged = 1'b0;
    if (aborted) begin
      aborted_accesses++;
      if (!flags[F_ABORT_OK]) begin
        fail($sformatf("access to 0x%03h cut by a reset the case did not allow for", addr));
      end
      return;
    end
    judged = 1'b1;
    if (!flags[F_SLVERR_ANY] && slverr != flags[F_SLVERR]) begin
      fail($sformatf("access to 0x%03h: pslverr %0d, expected %0d", addr, slverr, flags[F_SLVERR]));
    end
    if (flags[F_ONE_WAIT] && waits != 1) begin
      fail($sformatf("access to 0x%03h took %0d wait states, expected 1", addr, waits));
    end
  endtask

  // RECORD SINK
  int          sink_hold = 0;
  int          sink_random = 0;
  int          records_in = 0;
  int          beat_index = 0;
  bit          in_record = 1'b0;
  bit          last_stalled = 1'b0;
  logic [63:0] last_data;
  logic        last_tlast;
  logic [63:0] record_beats [0:7];
  bit          chain_alive [0:3];

  always @(posedge clk) begin
    if (sink_hold > 0) begin
      sink_hold <= sink_hold - 1;
      rec_tready <= 1'b0;
    end else if (sink_random > 0) begin
      rec_tready <= ($urandom % 100) >= sink_random;
    end else begin
      rec_tready <= 1'b1;
    end
  end

  function automatic logic [63:0] expected_word(input int chain, input int index, input int word);
    int base;
    base = rec_base + (chain * record_count + index) * RECORD_WORDS;
    return {mem[base + 2 * word], mem[base + 2 * word + 1]};
  endfunction

  task automatic judge_record(input int index, input int first_cycle);
    int alive;
    int start_beat;
    int latency;
    int base;
    if (index >= record_count) begin
      fail($sformatf("record %0d was not expected (frame %0d)", index, record_beats[0][47:32]));
      return;
    end
    alive = 0;
    for (int c = 0; c < chain_count; c++) begin
      if (chain_alive[c]) begin
        for (int w = 0; w < 8; w++) begin
          if (((record_beats[w] ^ expected_word(c, index, w)) & expected_word(c, index, 8 + w)) != 0) begin
            chain_alive[c] = 1'b0;
          end
        end
      end
      alive += chain_alive[c];
    end
    if (alive == 0) begin
      fail($sformatf("record %0d differs from the model", index));
      for (int c = 0; c < chain_count; c++) begin
        for (int w = 0; w < 8; w++) begin
          if (((record_beats[w] ^ expected_word(c, index, w)) & expected_word(c, index, 8 + w)) != 0) begin
            $display("    outcome %0d beat %0d: got %016h expected %016h mask %016h", c, w,
                     record_beats[w], expected_word(c, index, w), expected_word(c, index, 8 + w));
          end
        end
        chain_alive[c] = 1'b1;
      end
    end
    base = rec_base + index * RECORD_WORDS;
    start_beat = mem[base + 32];
    if (mem[base + 33][0]) begin
      if (start_beat >= beat_count) begin
        fail($sformatf("record %0d arrived before its bottom band ended", index));
      end else begin
        latency = first_cycle - beat_cycle[start_beat];
        latency_checked++;
        if (latency > latency_max) latency_max = latency;
        if (latency < latency_min) latency_min = latency;
        if (latency != LATENCY) begin
          fail($sformatf("record %0d: first rec_tvalid %0d cycles after its last pixel, expected %0d",
                         index, latency, LATENCY));
        end
      end
    end
  endtask

  int first_valid_cycle = 0;

  always @(posedge clk) begin
    if (!started || !rst_n) begin
      in_record = 1'b0;
      beat_index = 0;
      last_stalled = 1'b0;
    end else begin
      if (last_stalled && (!rec_tvalid || rec_tdata !== last_data || rec_tlast !== last_tlast)) begin
        fail("record beat changed while held back");
      end
      if (rec_tvalid) begin
        if (!in_record) begin
          in_record = 1'b1;
          first_valid_cycle = cycle;
        end
        if (rec_tready) begin
          record_beats[beat_index] = rec_tdata;
          if (rec_tlast !== (beat_index == 7)) begin
            fail($sformatf("rec_tlast %0b on beat %0d", rec_tlast, beat_index));
          end
          beat_index = beat_index + 1;
          if (beat_index == 8) begin
            last_record_ns = $realtime;
            judge_record(records_in, first_valid_cycle);
            records_in = records_in + 1;
            beat_index = 0;
            in_record = 1'b0;
          end
        end
      end
      last_stalled = rec_tvalid && !rec_tready;
      last_data = rec_tdata;
      last_tlast = rec_tlast;
    end
  end

  // RESET DRIVERS
  task automatic core_reset(input int delay, input int length);
    resets_running++;
    repeat (delay) @(posedge clk);
    #(clk_half / 2.0);
    rst_n = 1'b0;
    pix_abort = 1'b1;
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    resets_running--;
  endtask

  task automatic apb_reset(input int delay, input int length);
    resets_running++;
    repeat (delay) @(posedge pclk);
    #4.0;
    presetn = 1'b0;
    apb_go = 1'b0;
    // the waiting master sees apb_go on the same falling edge that releases presetn
    repeat (length) @(posedge pclk);
    apb_go = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    resets_running--;
  endtask

  // CORE RESET SEEN FROM THE APB SIDE
  // A core reset with register reads whose first access-phase edges fall on every fourth pclk edge around the
  // last edge at which the APB side must still answer with an error. The residue picks which edge of four.
  task automatic live_sweep(input int residue, input int reads, input int length, input logic [11:0] addr,
                            input logic [31:0] expected, input logic [31:0] mask);
    real live_ns;
    real edge_ns;
    real boundary_ns;
    // The reset starts at a core edge that puts the last pclk edge before the core end goes live 4 to
    // 12.4 ns ahead of it, so that no pclk edge is close enough to that core edge to go either way.
    do begin
      @(posedge clk);
      live_ns = $realtime + 2.0 * clk_half * (length + LIVE_CLK_EDGES);
      edge_ns = pclk_rise_ns;
      while (edge_ns <= live_ns) begin
        edge_ns += PCLK_NS;
      end
    end while (live_ns - (edge_ns - PCLK_NS) < 4.0 || live_ns - (edge_ns - PCLK_NS) >= 4.0 + 2.0 * clk_half);
    fork
      automatic int hold = length;
      core_reset(0, hold);
    join_none
    boundary_ns = edge_ns + PCLK_NS * (LIVE_PCLK_EDGES - 1);
    sweeps++;
    for (int i = 0; i < reads; i++) begin
      real taken_ns;
      logic [31:0] rdata;
      bit slverr;
      int waits;
      bit aborted;
      bit error_due;
      taken_ns = boundary_ns + PCLK_NS * (4 * (i - reads / 2) + residue);
      if (taken_ns - 40.0 > $realtime) begin
        #(taken_ns - 40.0 - $realtime);
      end
      apb_access(1'b0, {4'h0, addr}, 32'h0, 4'h0, rdata, slverr, waits, aborted);
      error_due = taken_ns < boundary_ns + 1.0;
      if (access_edge_ns < taken_ns - 1.0 || access_edge_ns > taken_ns + 1.0) begin
        fail($sformatf("sweep read taken at %0.1f ns, planned for %0.1f ns", access_edge_ns, taken_ns));
      end else if (aborted) begin
        fail($sformatf("sweep read of 0x%03h cut by a reset", addr));
      end else begin
        if (slverr != error_due) begin
          fail($sformatf("read of 0x%03h taken %0.1f ns after rst_n rose: pslverr %0d, expected %0d", addr,
                         taken_ns - (live_ns - 2.0 * clk_half * LIVE_CLK_EDGES + clk_half), slverr, error_due));
        end
        if (waits != 1) begin
          fail($sformatf("sweep read of 0x%03h took %0d wait states, expected 1", addr, waits));
        end
        if (((rdata ^ expected) & mask) != 0) begin
          fail($sformatf("sweep read of 0x%03h gave %08h, expected %08h", addr, rdata, expected));
        end
      end
    end
  endtask

  // COMMAND SEQUENCER
  task automatic run_commands();
    int pc;
    logic [31:0] word;
    logic [7:0] op;
    pc = cmd_base;
    forever begin
      word = mem[pc];
      op = word[31:24];
      if (trace) begin
        $display("%0.1f ns: command %08h at %0d, beat %0d, records %0d", $realtime, word, pc, beat_count, records_in);
      end
      case (op)
        OP_END: begin
          return;
        end
        OP_WRITE: begin
          logic [31:0] rdata;
          bit slverr;
          int waits;
          bit aborted;
          bit judged;
          apb_access(1'b1, {4'h0, word[11:0]}, mem[pc + 1], word[15:12], rdata, slverr, waits, aborted);
          check_response(word[23:16], {4'h0, word[11:0]}, slverr, waits, aborted, judged);
          pc += 2;
        end
        OP_READ: begin
          logic [31:0] rdata;
          bit slverr;
          int waits;
          bit aborted;
          bit judged;
          apb_access(1'b0, {4'h0, word[11:0]}, 32'h0, 4'h0, rdata, slverr, waits, aborted);
          check_response(word[23:16], {4'h0, word[11:0]}, slverr, waits, aborted, judged);
          if (judged && ((rdata ^ mem[pc + 1]) & mem[pc + 2]) != 0) begin
            fail($sformatf("read of 0x%03h gave %08h, expected %08h under mask %08h",
                           word[11:0], rdata, mem[pc + 1], mem[pc + 2]));
          end
          if (judged && word[16 + F_DEBUG]) begin
            debug_reads++;
            if (waits > debug_wait_max) debug_wait_max = waits;
            if (waits > DEBUG_BOUND) begin
              fail($sformatf("debug read waited %0d pclk cycles, the bound is %0d", waits, DEBUG_BOUND));
            end
          end
          pc += 3;
        end
        OP_FRAME: begin
          frame_queue.push_back(pc);
          pc += 1 + 2 * word[15:0];
        end
        OP_WAIT_IDLE: begin
          while (frame_queue.size() != 0 || pix_busy) begin
            @(posedge clk);
          end
          pc += 1;
        end
        OP_WAIT_BEAT: begin
          while (beat_count < mem[pc + 1]) begin
            @(posedge clk);
          end
          pc += 2;
        end
        OP_WAIT_CLK: begin
          repeat (word[23:0]) @(posedge clk);
          pc += 1;
        end
        OP_WAIT_PCLK: begin
          repeat (word[23:0]) @(posedge pclk);
          pc += 1;
        end
        OP_CORE_RESET: begin
          // copies made at the fork, because the call's arguments are read when the process starts
          fork
            automatic int delay = mem[pc + 1];
            automatic int length = word[23:0];
            core_reset(delay, length);
          join_none
          pc += 2;
        end
        OP_APB_RESET: begin
          // copies made at the fork, because the call's arguments are read when the process starts
          fork
            automatic int delay = mem[pc + 1];
            automatic int length = word[23:0];
            apb_reset(delay, length);
          join_none
          pc += 2;
        end
        OP_SINK_HOLD: begin
          sink_hold = word[23:0];
          pc += 1;
        end
        OP_SINK_RAND: begin
          sink_random = word[7:0];
          pc += 1;
        end
        OP_POLL: begin
          logic [31:0] rdata;
          bit slverr;
          int waits;
          bit aborted;
          int start_beat;
          int tries;
          start_beat = mem[pc + 3];
          while (beat_count <= start_beat) begin
            @(posedge clk);
          end
          tries = 0;
          do begin
            apb_access(1'b0, {4'h0, word[11:0]}, 32'h0, 4'h0, rdata, slverr, waits, aborted);
            tries++;
          end while (((rdata ^ mem[pc + 1]) & mem[pc + 2]) != 0 && tries < 1000);
          if (tries >= 1000) begin
            fail($sformatf("poll of 0x%03h never saw %08h", word[11:0], mem[pc + 1]));
          end else begin
            band_cycles = cycle - beat_cycle[start_beat];
          end
          pc += 4;
        end
        OP_WAIT_RESET: begin
          while (resets_running != 0) begin
            @(posedge clk);
          end
          pc += 1;
        end
        OP_LIVE_SWEEP: begin
          live_sweep(word[23:16], word[15:8], mem[pc + 1], mem[pc + 2][11:0], mem[pc + 3], mem[pc + 4]);
          pc += 5;
        end
        OP_MARK: begin
          mark_beat[word[7:0]] = mem[pc + 1];
          pc += 2;
        end
        default: begin
          fail($sformatf("unknown command %08h at word %0d", word, pc));
          return;
        end
      endcase
    end
  endtask

  // MAIN
  initial begin
    int end_wait;
    rst_n = 1'b0;
    presetn = 1'b0;
    apb_go = 1'b0;
    rec_tready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    latency_min = 1 << 30;
    for (int c = 0; c < 4; c++) chain_alive[c] = 1'b1;
    for (int m = 0; m < MARKS; m++) mark_beat[m] = -1;

    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    case_file = {"tests/cases/", test_name, ".hex"};
    $readmemh(case_file, mem);
    if (mem[0] !== MAGIC) begin
      $display("ERROR %s is not a case file", case_file);
      $display("BENCH FAIL");
      $finish;
    end
    cmd_base = mem[1];
    row_base = mem[2];
    rec_base = mem[3];
    chain_count = mem[4];
    record_count = mem[5];
    end_wait = mem[8];
    watchdog_us = mem[7];
    $display("case %s: %0d records, %0d outcomes", test_name, record_count, chain_count);

    // both resets from power-up
    repeat (20) @(posedge clk);
    @(posedge pclk);
    apb_go = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    run_start = cycle;
    started = 1'b1;
    repeat (20) @(posedge clk);

    run_commands();

    // drain the records still due, then look for extra ones
    for (int i = 0; i < end_wait && records_in < record_count; i++) begin
      @(posedge clk);
    end
    repeat (2000) @(posedge clk);
    if (records_in != record_count) begin
      fail($sformatf("%0d records arrived, %0d expected", records_in, record_count));
    end
    if (stalls != 0) begin
      fail($sformatf("pix_tready low for %0d cycles of valid pixels", stalls));
    end
    for (int m = 0; m < MARKS; m++) begin
      if (mark_beat[m] >= beat_count) begin
        fail($sformatf("mark %0d names beat %0d, but only %0d beats were accepted", m, mark_beat[m], beat_count));
        mark_beat[m] = -1;
      end
    end
    if (band_cycles != 0) begin
      int floor_cycles;
      floor_cycles = 4 * ((512 + P_DEFAULT - 1) / P_DEFAULT);
      if (band_cycles < floor_cycles || band_cycles > floor_cycles + 80) begin
        fail($sformatf("band work took %0d cycles, outside %0d to %0d", band_cycles, floor_cycles,
                       floor_cycles + 80));
      end
    end

    if (latency_checked != 0) begin
      $display("FIGURE record_latency %0d", latency_max == LATENCY ? latency_min : latency_max);
    end
    $display("FIGURE pixel_stalls %0d", stalls);
    if (band_cycles != 0) begin
      $display("FIGURE band_cycles %0d", band_cycles);
    end
    if (debug_reads != 0) begin
      $display("FIGURE debug_wait_max %0d", debug_wait_max);
    end
    if (mark_beat[MARK_RUN_FROM] >= 0) begin
      $display("FIGURE run_from_ns %0d", beat_ns(mark_beat[MARK_RUN_FROM]));
      $display("FIGURE run_to_ns %0d", longint'(last_record_ns));
    end
    if (mark_beat[MARK_BUSY_FROM] >= 0 && mark_beat[MARK_BUSY_TO] >= 0) begin
      $display("FIGURE busy_from_ns %0d", beat_ns(mark_beat[MARK_BUSY_FROM]));
      $display("FIGURE busy_to_ns %0d", beat_ns(mark_beat[MARK_BUSY_TO]));
    end
    $display("FIGURE cycles %0d", cycle - run_start);
    $display("records %0d, latency checks %0d, debug reads %0d, cut accesses %0d, reset sweeps %0d", records_in,
             latency_checked, debug_reads, aborted_accesses, sweeps);
    if (chain_count > 1) begin
      for (int c = 0; c < chain_count; c++) begin
        $display("outcome %0d %s", c, chain_alive[c] ? "matched" : "not matched");
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
