// Line-buffer bench: capture rows, band events, read latency, collisions and debug reads.
`timescale 1ns/1ps
module tb_lb;

  localparam int W = 32;
  localparam int H = 16;

  // CLOCK AND RESET
  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #4.2085 clk = ~clk;

  // PIXEL STREAM
  logic [7:0] pix_tdata  = 8'd0;
  logic       pix_tvalid = 1'b0;
  logic       pix_tuser  = 1'b0;
  logic       pix_tlast  = 1'b0;
  logic       pix_tready;

  // FRONT PIPELINE
  logic [71:0] cfg_band_rows;
  logic [11:0] line_row;
  logic        line_step;
  logic        wr_valid;
  logic [8:0]  wr_addr;
  logic [31:0] wr_data;
  logic        wr_last;
  logic        wr_fend;
  logic        sof_evt;
  logic        flt_sof_in_line;
  logic        flt_line_len;
  logic [5:0]  band_done;
  logic        frame_end;
  logic        test_mode = 1'b0;
  logic        rd_req    = 1'b0;
  logic [2:0]  rd_band   = 3'd0;
  logic [8:0]  rd_addr0  = 9'd0;
  logic [8:0]  rd_addr1  = 9'd0;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic        rd_collide;
  logic        dbg_req   = 1'b0;
  logic [3:0]  dbg_macro = 4'd0;
  logic [8:0]  dbg_addr  = 9'd0;
  logic        dbg_ack;
  logic [31:0] dbg_rdata;

  pix_ingest u_ingest (
    .clk             (clk),
    .rst_n           (rst_n),
    .pix_tdata       (pix_tdata),
    .pix_tvalid      (pix_tvalid),
    .pix_tuser       (pix_tuser),
    .pix_tlast       (pix_tlast),
    .pix_tready      (pix_tready),
    .cfg_width       (12'(W)),
    .cfg_height      (12'(H)),
    .line_row        (line_row),
    .line_step       (line_step),
    .wr_valid        (wr_valid),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .wr_last         (wr_last),
    .wr_fend         (wr_fend),
    .sof_evt         (sof_evt),
    .flt_sof_in_line (flt_sof_in_line),
    .flt_line_len    (flt_line_len)
  );

  lb_ctrl u_lb (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .cfg_band_rows (cfg_band_rows),
    .cfg_width     (12'(W)),
    .line_row      (line_row),
    .line_step     (line_step),
    .wr_valid      (wr_valid),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_last       (wr_last),
    .wr_fend       (wr_fend),
    .band_done     (band_done),
    .frame_end     (frame_end),
    .rd_req        (rd_req),
    .rd_band       (rd_band),
    .rd_addr0      (rd_addr0),
    .rd_addr1      (rd_addr1),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_collide    (rd_collide),
    .dbg_req       (dbg_req),
    .dbg_macro     (dbg_macro),
    .dbg_addr      (dbg_addr),
    .dbg_ack       (dbg_ack),
    .dbg_rdata     (dbg_rdata)
  );

  // TEST SELECTION
  string bad;
  int    errors = 0;
  int    checks = 0;
  int    band_row [6] = '{2, 4, 6, 8, 10, 12};
  int    collisions = 0;
  int    reads_done = 0;

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      cfg_band_rows[12*b +: 12] = 12'(band_row[b]);
    end
  end

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t %s", $time, what);
    end
  endtask

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      fail(what);
    end
  endtask

  // MODEL
  typedef struct {
    int          macro;
    int          addr;
    logic [31:0] data;
  } write_t;

  typedef struct {
    int band;
    int addr0;
    int addr1;
  } read_t;

  typedef struct {
    logic        collide;
    logic [63:0] data;
  } result_t;

  logic [31:0] mem [12][512];
  write_t      writes [int][$];
  read_t       reads [int];
  result_t     results [int];
  logic [5:0]  exp_done [int];
  bit          exp_fend [int];
  logic [7:0]  row_pixels [4096];

  int cyc = 0;
  int col = 0;
  int row = 4095;

  // write edge, band-done edge and read result edge, counted from the sampling edge
  int write_delay = 3;
  int done_delay  = 3;
  int read_delay  = 5;

  always @(posedge clk) begin
    cyc++;

    if (rst_n) begin
      // outputs due at this edge
      check(band_done == (exp_done.exists(cyc) ? exp_done[cyc] : 6'd0),
            $sformatf("band_done %b at edge %0d", band_done, cyc));
      check(frame_end == (exp_fend.exists(cyc) ? exp_fend[cyc] : 1'b0), "frame_end timing");
      check(rd_valid == results.exists(cyc), "rd_valid exactly 5 cycles after rd_req");
      if (results.exists(cyc) && !test_mode) begin
        check(rd_collide == results[cyc].collide, $sformatf("rd_collide %b at edge %0d", rd_collide, cyc));
        check(rd_data == results[cyc].data, $sformatf("rd_data %h expected %h at edge %0d", rd_data, results[cyc].data, cyc));
        reads_done++;
      end
      results.delete(cyc);

      // macro pins: one operation a macro, one band a channel, nothing in test mode
      for (int m = 0; m < 12; m++) begin
        check(!(u_lb.sram_wen[m] && u_lb.sram_ren[m]), "write and read on one macro");
        check(!(test_mode && u_lb.sram_men[m]), "macro enabled in test mode");
      end
      for (int c = 0; c < 2; c++) begin
        int bands;
        bands = 0;
        for (int b = 3 * c; b < 3 * c + 3; b++) begin
          bands += (u_lb.sram_ren[2*b] || u_lb.sram_ren[2*b+1]) ? 1 : 0;
        end
        check(bands <= 1, $sformatf("%0d bands of channel %0d read in one cycle", bands, c));
      end

      // accepted beat
      if (pix_tvalid && pix_tready) begin
        if (pix_tuser) begin
          col = 0;
          row = 0;
        end
        row_pixels[col] = pix_tdata;
        if (col % 4 == 3 && col < W && row < H) begin
          for (int b = 0; b < 6; b++) begin
            int r0;
            r0 = band_row[b] + ((bad == "rows") ? 1 : 0);
            if (row == r0 || row == r0 + 1) begin
              write_t w;
              w.macro = 2 * b + ((row == r0) ? 0 : 1);
              w.addr  = col / 4;
              w.data  = {row_pixels[col], row_pixels[col-1], row_pixels[col-2], row_pixels[col-3]};
              writes[cyc + write_delay].push_back(w);
              if (row == r0 + 1 && col == W - 1) begin
                int e;
                e = cyc + done_delay + ((bad == "done") ? 1 : 0);
                exp_done[e] = (exp_done.exists(e) ? exp_done[e] : 6'd0) | 6'(1 << b);
              end
            end
          end
        end
        if (pix_tlast && row == H - 1) begin
          exp_fend[cyc + done_delay] = 1'b1;
        end
        if (pix_tlast) begin
          col = 0;
          row = (row == 4095) ? row : row + 1;
        end else begin
          col++;
        end
      end

      // read request
      if (rd_req) begin
        read_t r;
        r.band  = rd_band;
        r.addr0 = rd_addr0;
        r.addr1 = rd_addr1;
        reads[cyc + 2] = r;
      end

      // read at the macro edge, before this edge's writes land
      if (reads.exists(cyc)) begin
        result_t res;
        read_t   r;
        bit      hit;
        r   = reads[cyc];
        hit = 0;
        if (writes.exists(cyc) && r.band < 6) begin
          foreach (writes[cyc][i]) begin
            if (writes[cyc][i].macro / 2 == r.band) begin
              hit = 1;
            end
          end
        end
        if (bad == "collide") begin
          hit = 0;
        end
        res.collide = hit;
        if (r.band > 5 || hit) begin
          res.data = 64'd0;
        end else begin
          res.data = {mem[2*r.band+1][r.addr1], mem[2*r.band][r.addr0]};
        end
        collisions += hit ? 1 : 0;
        results[cyc + read_delay - 2 + ((bad == "latency") ? 1 : 0)] = res;
        reads.delete(cyc);
      end

      if (writes.exists(cyc)) begin
        foreach (writes[cyc][i]) begin
          mem[writes[cyc][i].macro][writes[cyc][i].addr] = writes[cyc][i].data;
        end
        writes.delete(cyc);
      end
    end
  end

  // PIXEL SOURCE
  task automatic beat(input logic [7:0] data, input bit user, input bit last);
    pix_tdata  <= data;
    pix_tvalid <= 1'b1;
    pix_tuser  <= user;
    pix_tlast  <= last;
    @(posedge clk);
    pix_tvalid <= 1'b0;
    pix_tuser  <= 1'b0;
    pix_tlast  <= 1'b0;
    if ($urandom_range(3) == 0) begin
      @(posedge clk);
    end
  endtask

  task automatic frame(input int rows);
    for (int r = 0; r < rows; r++) begin
      for (int c = 0; c < W; c++) begin
        beat(8'($urandom), (r == 0 && c == 0), (c == W - 1));
      end
      repeat (6) @(posedge clk);
    end
  endtask

  // CORRELATOR STAND-IN
  task automatic read(input int band, input int addr0, input int addr1);
    rd_req   <= #1 1'b1;
    rd_band  <= #1 3'(band);
    rd_addr0 <= #1 9'(addr0);
    rd_addr1 <= #1 9'(addr1);
    @(posedge clk);
    rd_req   <= #1 1'b0;
  endtask

  task automatic read_back();
    for (int b = 0; b < 6; b++) begin
      for (int a = 0; a < W / 4; a++) begin
        read(b, a, (a + 3) % (W / 4));
      end
    end
  endtask

  task automatic random_reads(input int n, input int idle_in);
    repeat (n) begin
      if ($urandom_range(idle_in) == 0) begin
        read($urandom_range(7), $urandom_range(W / 4 - 1), $urandom_range(W / 4 - 1));
      end else begin
        @(posedge clk);
      end
    end
  endtask

  // channel reads in three cycles of four, the busiest the correlator gets
  task automatic channel_reads(input int chan, input int n, input int per_four);
    for (int i = 0; i < n; i++) begin
      if (i % 4 < per_four) begin
        read(3 * chan + $urandom_range(2), $urandom_range(W / 4 - 1), $urandom_range(W / 4 - 1));
      end else begin
        @(posedge clk);
      end
    end
  endtask

  // DEBUG WINDOW STAND-IN
  int dbg_wait;

  task automatic debug_read(input int macro, input int addr, input int limit);
    logic [31:0] expected;
    dbg_macro <= #1 4'(macro);
    dbg_addr  <= #1 9'(addr);
    dbg_req   <= #1 1'b1;
    @(posedge clk);
    dbg_req   <= #1 1'b0;
    dbg_wait = 0;
    while (!dbg_ack && dbg_wait < 1000) begin
      @(posedge clk);
      dbg_wait++;
    end
    expected = (macro < 12) ? mem[macro][addr] : 32'd0;
    if (bad == "dbg") begin
      expected[5] = ~expected[5];
    end
    check(dbg_ack, $sformatf("debug read of macro %0d never acknowledged", macro));
    check(dbg_rdata == expected, $sformatf("debug macro %0d word %0d: %h expected %h", macro, addr, dbg_rdata, expected));
    check(dbg_wait <= limit, $sformatf("debug read waited %0d cycles, limit %0d", dbg_wait, limit));
    @(posedge clk);
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("bad=%s", bad)) begin
      bad = "";
    end

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // capture rows, then read every band back
    frame(H);
    repeat (20) @(posedge clk);
    read_back();
    random_reads(200, 0);
    repeat (10) @(posedge clk);

    // second frame with reads in every cycle, some meeting capture writes
    fork
      frame(H);
      random_reads(H * (W + 10) * 5 / 4, 0);
    join
    repeat (10) @(posedge clk);
    check(collisions > 0 || bad == "collide", "no read met a capture write");
    $display("collisions %0d", collisions);
    read_back();

    // debug reads: idle, then beside the busiest correlator load on either channel
    debug_read(0, 1, 8);
    debug_read(11, 7, 8);
    fork
      channel_reads(0, 100, 3);
      begin
        repeat (3) @(posedge clk);
        debug_read(2, 3, 8);
        debug_read(7, 2, 8);
        debug_read(4, 5, 8);
      end
    join
    fork
      channel_reads(1, 100, 3);
      begin
        repeat (3) @(posedge clk);
        debug_read(9, 3, 8);
        debug_read(1, 2, 8);
      end
    join

    // a fully read channel holds the debug read off until it frees
    fork
      channel_reads(0, 60, 4);
      begin
        repeat (2) @(posedge clk);
        debug_read(3, 4, (bad == "wait") ? 20 : 70);
        check(dbg_wait >= 55 || bad == "wait", $sformatf("debug read passed a busy channel after %0d cycles", dbg_wait));
      end
    join

    // debug read of a macro under capture, and of an unused macro number
    fork
      frame(H);
      begin
        while (!(row == band_row[3] && col > 8)) begin
          @(posedge clk);
        end
        debug_read(6, 0, 12);
        debug_read(6, 1, 12);
      end
    join
    debug_read(13, 0, 8);
    repeat (10) @(posedge clk);
    read_back();

    // test mode keeps every macro disabled
    test_mode <= 1'b1;
    if (bad == "testmode") begin
      force u_lb.sram_men[5] = 1'b1;
    end
    fork
      frame(H);
      random_reads(300, 1);
    join
    results.delete();
    repeat (10) @(posedge clk);

    check(reads_done > 500, $sformatf("only %0d reads checked", reads_done));
    if (errors == 0) begin
      $display("PASS tb_lb (%0d checks, %0d reads)", checks, reads_done);
      $finish;
    end else begin
      $display("FAIL tb_lb (%0d errors in %0d checks)", errors, checks);
      $fatal(1);
    end
  end

  initial begin
    #3ms;
    $display("FAIL tb_lb watchdog");
    $fatal(1);
  end

endmodule
