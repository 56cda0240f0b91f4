`timescale 1ns / 1ps

module corr_tb;

  parameter int P = 8;

  localparam int FRAMES    = 9;
  localparam int CFG_WORDS = 10;
  localparam int BEATS     = (512 + P - 1) / P;
  localparam int FILL      = 13;   // first read to first beat of an idle correlator
  localparam int TIMING    = 1;
  localparam int ABORT     = 2;
  localparam int COLLIDE   = 4;
  localparam int SEAMLESS  = 8;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #4.2085 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // VECTORS
  logic [31:0] cfg_mem    [FRAMES*CFG_WORDS];
  logic [31:0] row_mem    [FRAMES*12*512];
  logic [17:0] table_mem  [FRAMES*24];
  logic [27:0] expect_mem [FRAMES*24];
  string       vectors;
  int          frame = 0;
  int          errors = 0;

  function automatic int cfg_word(int index);
    return int'(cfg_mem[frame*CFG_WORDS + index]);
  endfunction

  task automatic fail(string message);
    $display("ERROR cycle %0d frame %0d: %s", cycle, frame, message);
    errors++;
  endtask

  // DUT
  logic            frame_abort = 1'b0;
  logic [5:0]      band_done = '0;
  logic            proj_ready = 1'b0;
  logic [11:0]     cfg_width;
  logic [12:0]     cfg_score_min;
  logic [12:0]     cfg_margin_min;
  logic [2:0]      pt_band;
  logic [1:0]      pt_mark;
  logic [12:0]     pt_col;
  logic [3:0]      pt_slope;
  logic            pt_valid;
  logic            rd_req;
  logic [2:0]      rd_band;
  logic [8:0]      rd_addr0;
  logic [8:0]      rd_addr1;
  logic            rd_valid;
  logic [63:0]     rd_data;
  logic            rd_collide = 1'b0;
  logic            sc_valid;
  logic            sc_first;
  logic            sc_last;
  logic [2:0]      sc_band;
  logic [1:0]      sc_mark;
  logic [12:0]     sc_col;
  logic [9:0]      sc_base;
  logic [13*P-1:0] sc_score;
  logic [P-1:0]    sc_ok;
  logic            pk_ready;
  logic            corr_idle;
  logic            mq_valid;
  logic [2:0]      mq_band;
  logic [1:0]      mq_mark;
  logic [12:0]     mq_col;
  logic            mq_pop = 1'b0;
  logic            res_clear = 1'b0;
  logic [23:0]     res_valid;
  logic [23:0]     res_accept;
  logic [63:0]     res_bottom_col;
  logic [63:0]     res_bottom_score;
  logic            res_collide;

  assign cfg_width      = 12'(cfg_word(0));
  assign cfg_score_min  = 13'(cfg_word(1));
  assign cfg_margin_min = 13'(cfg_word(2));

  corr #(.P(P)) u_corr (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .frame_abort (frame_abort),
    .band_done   (band_done),
    .proj_ready  (proj_ready),
    .cfg_width   (cfg_width),
    .pt_band     (pt_band),
    .pt_mark     (pt_mark),
    .pt_col      (pt_col),
    .pt_slope    (pt_slope),
    .pt_valid    (pt_valid),
    .rd_req      (rd_req),
    .rd_band     (rd_band),
    .rd_addr0    (rd_addr0),
    .rd_addr1    (rd_addr1),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .rd_collide  (rd_collide),
    .sc_valid    (sc_valid),
    .sc_first    (sc_first),
    .sc_last     (sc_last),
    .sc_band     (sc_band),
    .sc_mark     (sc_mark),
    .sc_col      (sc_col),
    .sc_base     (sc_base),
    .sc_score    (sc_score),
    .sc_ok       (sc_ok),
    .pk_ready    (pk_ready),
    .corr_idle   (corr_idle)
  );

  peak #(.P(P)) u_peak (
    .clk              (clk),
    .rst_n            (rst_n),
    .frame_abort      (frame_abort),
    .cfg_score_min    (cfg_score_min),
    .cfg_margin_min   (cfg_margin_min),
    .sc_valid         (sc_valid),
    .sc_first         (sc_first),
    .sc_last          (sc_last),
    .sc_band          (sc_band),
    .sc_mark          (sc_mark),
    .sc_col           (sc_col),
    .sc_base          (sc_base),
    .sc_score         (sc_score),
    .sc_ok            (sc_ok),
    .rd_collide       (rd_collide),
    .pk_ready         (pk_ready),
    .mq_valid         (mq_valid),
    .mq_band          (mq_band),
    .mq_mark          (mq_mark),
    .mq_col           (mq_col),
    .mq_pop           (mq_pop),
    .res_clear        (res_clear),
    .res_valid        (res_valid),
    .res_accept       (res_accept),
    .res_bottom_col   (res_bottom_col),
    .res_bottom_score (res_bottom_score),
    .res_collide      (res_collide)
  );

  // PROJECTION TABLE
  logic [17:0] entry;

  assign entry    = pt_band < 3'd6 ? table_mem[frame*24 + 4*pt_band + pt_mark] : 18'd0;
  assign pt_col   = entry[12:0];
  assign pt_slope = entry[16:13];
  assign pt_valid = entry[17];

  // LINE BUFFERS
  // Reads return exactly five cycles after the request, as the line buffers do.
  logic [63:0] read_data  [6];
  logic        read_valid [6];

  function automatic logic [31:0] row_word(int band, int row, int address);
    return row_mem[((frame*12) + 2*band + row)*512 + address];
  endfunction

  always @(posedge clk) begin
    read_valid[1] <= rd_req;
    read_data[1]  <= {row_word(int'(rd_band), 1, int'(rd_addr1)), row_word(int'(rd_band), 0, int'(rd_addr0))};
    for (int stage = 2; stage <= 5; stage++) begin
      read_valid[stage] <= read_valid[stage-1];
      read_data[stage]  <= read_data[stage-1];
    end
  end

  assign rd_valid = read_valid[5];
  assign rd_data  = read_valid[5] ? read_data[5] : 64'd0;

  // REFERENCE SCORES
  function automatic int pixel(int band, int row, int column);
    logic [31:0] word;
    word = row_word(band, row, column >> 2);
    return int'(word[8*(column & 3) +: 8]);
  endfunction

  function automatic int reference_score(int band, int first, int delta);
    int weights [8] = '{-1, -1, 0, 1, 1, 0, -1, -1};
    int total = 0;
    for (int tap = 0; tap < 8; tap++) begin
      total += weights[tap] * (pixel(band, 0, first + tap) + pixel(band, 1, first + tap + delta));
    end
    return total;
  endfunction

  // SCORE STREAM CHECKS
  logic in_marking = 1'b0;
  int   next_base;
  int   next_marking;
  int   band_first_read [6];
  int   band_last_score [6];

  always @(posedge clk) begin
    if (rst_n && frame_abort) begin
      in_marking   <= 1'b0;
      next_marking <= 0;
    end else if (rst_n && sc_valid) begin
      automatic int          marking = 4*int'(sc_band) + int'(sc_mark);
      automatic logic [17:0] item    = table_mem[frame*24 + marking];
      automatic int          col     = int'(signed'(item[12:0]));
      automatic int          slope   = int'(signed'(item[16:13]));
      automatic int          width   = cfg_word(0);
      automatic int          base    = int'(sc_base);

      if (sc_first != (base == 0)) begin
        fail("sc_first does not mark base 0");
      end
      if (sc_first && in_marking) begin
        fail("a marking started inside another");
      end
      if (!sc_first && !in_marking) begin
        fail("a beat outside any marking");
      end
      if (!sc_first && base != next_base) begin
        fail($sformatf("beat base %0d, expected %0d", base, next_base));
      end
      if (sc_first && marking != next_marking) begin
        fail($sformatf("marking %0d started, expected %0d", marking, next_marking));
      end
      if (sc_col != item[12:0]) begin
        fail("sc_col differs from the table");
      end
      if (sc_last != (!item[17] || base + P >= 512)) begin
        fail("sc_last misplaced");
      end

      for (int lane = 0; lane < P; lane++) begin
        automatic int   index    = base + lane;
        automatic int   position = index >> 2;
        automatic int   first    = col - 68 + position;
        automatic int   delta    = slope - 1 + (index & 3);
        automatic logic ok       = item[17] && index < 512 && first + (delta < 0 ? delta : 0) >= 0
                                   && first + 7 + (delta > 0 ? delta : 0) <= width - 1;
        if (sc_ok[lane] != ok) begin
          fail($sformatf("marking %0d score %0d ok %0d, expected %0d", marking, index, sc_ok[lane], ok));
        end else if (ok && int'(signed'(sc_score[13*lane +: 13])) != reference_score(int'(sc_band), first, delta)) begin
          fail($sformatf("marking %0d score %0d is %0d, expected %0d", marking, index,
                         int'(signed'(sc_score[13*lane +: 13])), reference_score(int'(sc_band), first, delta)));
        end
      end

      in_marking   <= !sc_last;
      next_base    <= base + P;
      next_marking <= sc_last ? marking + 1 : marking;
      if (sc_last && sc_mark == 2'd3) begin
        band_last_score[sc_band] <= cycle;
      end
    end else if (rst_n && in_marking) begin
      fail("gap inside a marking");
    end
  end

  // longest run of reads, which a debug read may have to wait out
  int read_run = 0;
  int read_run_max = 0;

  always @(posedge clk) begin
    if (rd_req && band_first_read[rd_band] < 0) begin
      band_first_read[rd_band] <= cycle;
    end
    read_run <= rd_req ? read_run + 1 : 0;
    if (rd_req && read_run + 1 > read_run_max) begin
      read_run_max <= read_run + 1;
    end
  end

  // IDLE
  // corr_idle rises in the cycle in which the last marking's result shows.
  int   last_beat = -1;
  int   last_abort = 0;
  logic idle_before = 1'b1;

  always @(posedge clk) begin
    idle_before <= corr_idle;
    if (frame_abort) begin
      last_abort <= cycle;
    end
    if (sc_valid) begin
      last_beat <= cycle;
    end
    if (rst_n && corr_idle && !idle_before && last_beat > last_abort && cycle - last_beat != 6) begin
      fail($sformatf("corr_idle rose %0d cycles after the last beat", cycle - last_beat));
    end
  end

  // MEASUREMENT QUEUE
  int expected_entries [$];
  int popped = 0;

  initial begin
    forever begin
      @(negedge clk);
      mq_pop = 1'b0;
      if (mq_valid && !frame_abort) begin
        repeat ($urandom_range(cfg_word(6), 0)) @(negedge clk);
        if (mq_valid && !frame_abort) begin
          if (expected_entries.size() == 0) begin
            fail($sformatf("unexpected queue entry band %0d marking %0d", mq_band, mq_mark));
          end else begin
            automatic int want = expected_entries.pop_front();
            if ({mq_band, mq_mark, mq_col} != 18'(want)) begin
              fail($sformatf("queue entry %h, expected %h", {mq_band, mq_mark, mq_col}, 18'(want)));
            end
          end
          popped++;
          mq_pop = 1'b1;
        end
      end
    end
  end

  // FRAME RESULTS
  task automatic check_results();
    for (int marking = 0; marking < 24; marking++) begin
      automatic logic [27:0] want  = expect_mem[frame*24 + marking];
      automatic logic [15:0] col   = want[27] ? 16'(signed'(want[25:13])) : 16'd0;
      automatic logic [15:0] score = want[27] ? 16'(signed'(want[12:0])) : 16'h8000;
      if (res_valid[marking] != want[27] || res_accept[marking] != want[26]) begin
        fail($sformatf("marking %0d valid/accept %b%b, expected %b%b", marking, res_valid[marking],
                       res_accept[marking], want[27], want[26]));
      end
      if (marking >= 20 && res_bottom_col[16*(marking-20) +: 16] != col) begin
        fail($sformatf("bottom column %0d is %h, expected %h", marking - 20, res_bottom_col[16*(marking-20) +: 16], col));
      end
      if (marking >= 20 && res_bottom_score[16*(marking-20) +: 16] != score) begin
        fail($sformatf("bottom score %0d is %h, expected %h", marking - 20, res_bottom_score[16*(marking-20) +: 16],
                       score));
      end
    end
    if (res_collide != ((cfg_word(7) & COLLIDE) != 0)) begin
      fail("res_collide wrong");
    end
    if (expected_entries.size() != 0) begin
      fail($sformatf("%0d accepted markings never reached the queue", expected_entries.size()));
    end
  endtask

  // FRAME SEQUENCE
  task automatic run_frame(int number);
    automatic int order;
    automatic int mode;

    @(negedge clk);
    frame       = number;
    frame_abort = 1'b1;
    proj_ready  = 1'b0;
    for (int band = 0; band < 6; band++) begin
      band_first_read[band] = -1;
      band_last_score[band] = -1;
    end
    expected_entries.delete();
    for (int marking = 0; marking < 24; marking++) begin
      automatic logic [27:0] want = expect_mem[frame*24 + marking];
      if (want[26]) begin
        expected_entries.push_back(int'({3'(marking / 4), 2'(marking % 4), want[25:13]}));
      end
    end
    order = cfg_word(3);
    mode  = cfg_word(7);

    @(negedge clk);
    frame_abort = 1'b0;
    res_clear   = 1'b1;
    rd_collide  = (mode & COLLIDE) != 0;
    @(negedge clk);
    res_clear  = 1'b0;
    rd_collide = 1'b0;

    fork
      begin
        repeat (cfg_word(4)) @(negedge clk);
        proj_ready = 1'b1;
      end
      begin
        for (int step = 0; step < 6; step++) begin
          if (cfg_word(5) == 0) begin
            band_done = 6'b111111;
            break;
          end
          band_done = 6'd1 << ((order >> (3 * step)) & 7);
          @(negedge clk);
          band_done = '0;
          repeat (cfg_word(5)) @(negedge clk);
        end
        @(negedge clk);
        band_done = '0;
      end
    join

    if ((mode & ABORT) != 0) begin
      automatic logic [23:0] held;
      repeat (cfg_word(8)) @(negedge clk);
      frame_abort = 1'b1;
      held        = res_valid;
      @(negedge clk);
      frame_abort = 1'b0;
      if (mq_valid || sc_valid || !corr_idle || !pk_ready) begin
        fail("work left after frame_abort");
      end
      if ((res_valid & held) != held) begin
        fail("frame_abort cleared results");
      end
      return;
    end

    while (!(corr_idle && !mq_valid)) begin
      @(negedge clk);
    end
    check_results();

    if ((mode & SEAMLESS) != 0) begin
      automatic int spent = band_last_score[5] - band_first_read[0] + 1;
      $display("FIGURE frame_cycles %0d (P = %0d, frame %0d)", spent, P, frame);
      if (spent != 24 * BEATS + FILL) begin
        fail($sformatf("six bands took %0d cycles, expected %0d", spent, 24 * BEATS + FILL));
      end
    end

    if ((mode & TIMING) != 0) begin
      for (int band = 0; band < 6; band++) begin
        automatic int spent = band_last_score[band] - band_first_read[band] + 1;
        $display("FIGURE band_cycles %0d (P = %0d, frame %0d, band %0d)", spent, P, frame, band);
        if (spent != 4 * BEATS + FILL) begin
          fail($sformatf("band %0d took %0d cycles, expected %0d", band, spent, 4 * BEATS + FILL));
        end
      end
    end
  endtask

  // WATCHDOG
  initial begin
    #10ms;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/corr/vectors";
    end
    $readmemh({vectors, "/cfg.hex"}, cfg_mem);
    $readmemh({vectors, "/rows.hex"}, row_mem);
    $readmemh({vectors, "/table.hex"}, table_mem);
    $readmemh({vectors, "/expect.hex"}, expect_mem);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int number = 0; number < FRAMES; number++) begin
      run_frame(number);
    end

    $display("FIGURE read_run %0d", read_run_max);
    $display("FIGURE cycles %0d", cycle);
    $display("%0d queue entries checked, %0d errors", popped, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
