// Record output bench on the real ingest and line-buffer pipeline.
`timescale 1ns/1ps
module tb_rec;

  localparam int W       = 16;
  localparam int H       = 16;
  localparam int LATENCY = 640;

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
  logic [11:0] cfg_width;
  logic [11:0] cfg_height;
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
  logic        rd_valid;
  logic [63:0] rd_data;
  logic        rd_collide;
  logic        dbg_ack;
  logic [31:0] dbg_rdata;

  // STAND-INS FOR CORRELATOR, PEAK AND FILTER
  logic        frame_track  = 1'b0;
  logic        corr_idle    = 1'b1;
  logic        mq_valid     = 1'b0;
  logic        kf_idle      = 1'b1;
  logic        res_collide  = 1'b0;
  logic        st_no_update = 1'b0;
  logic        st_restart   = 1'b0;
  logic [23:0] res_valid    = 24'd0;
  logic [23:0] res_accept   = 24'd0;
  logic [63:0] res_col      = 64'd0;
  logic [63:0] res_score    = 64'd0;
  logic [23:0] st_val [8];

  // RECORD SIDE
  logic        rec_capture;
  logic        res_clear;
  logic        snap_pending;
  logic [63:0] rec_tdata;
  logic        rec_tvalid;
  logic        rec_tlast;
  logic        rec_tready = 1'b1;
  logic        stat_valid;
  logic [7:0]  stat_flags;
  logic [15:0] stat_frame;
  logic [7:0]  stat_dropped;
  logic [4:0]  stat_accepted;

  pix_ingest u_ingest (
    .clk             (clk),
    .rst_n           (rst_n),
    .pix_tdata       (pix_tdata),
    .pix_tvalid      (pix_tvalid),
    .pix_tuser       (pix_tuser),
    .pix_tlast       (pix_tlast),
    .pix_tready      (pix_tready),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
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
    .test_mode     (1'b0),
    .cfg_band_rows (cfg_band_rows),
    .cfg_width     (cfg_width),
    .line_row      (line_row),
    .line_step     (line_step),
    .wr_valid      (wr_valid),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_last       (wr_last),
    .wr_fend       (wr_fend),
    .band_done     (band_done),
    .frame_end     (frame_end),
    .rd_req        (1'b0),
    .rd_band       (3'd0),
    .rd_addr0      (9'd0),
    .rd_addr1      (9'd0),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_collide    (rd_collide),
    .dbg_req       (1'b0),
    .dbg_macro     (4'd0),
    .dbg_addr      (9'd0),
    .dbg_ack       (dbg_ack),
    .dbg_rdata     (dbg_rdata)
  );

  rec_out u_rec (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .sof_evt          (sof_evt),
    .frame_track      (frame_track),
    .band_done_last   (band_done[5]),
    .frame_end        (frame_end),
    .corr_idle        (corr_idle),
    .mq_valid         (mq_valid),
    .kf_idle          (kf_idle),
    .flt_sof_in_line  (flt_sof_in_line),
    .flt_line_len     (flt_line_len),
    .res_collide      (res_collide),
    .st_no_update     (st_no_update),
    .st_restart       (st_restart),
    .res_valid        (res_valid),
    .res_accept       (res_accept),
    .res_bottom_col   (res_col),
    .res_bottom_score (res_score),
    .st_x0            (st_val[0]),
    .st_x1            (st_val[1]),
    .st_x2            (st_val[2]),
    .st_x3            (st_val[3]),
    .st_p00           (st_val[4]),
    .st_p11           (st_val[5]),
    .st_p22           (st_val[6]),
    .st_p33           (st_val[7]),
    .rec_capture      (rec_capture),
    .res_clear        (res_clear),
    .snap_pending     (snap_pending),
    .rec_tdata        (rec_tdata),
    .rec_tvalid       (rec_tvalid),
    .rec_tlast        (rec_tlast),
    .rec_tready       (rec_tready),
    .stat_valid       (stat_valid),
    .stat_flags       (stat_flags),
    .stat_frame       (stat_frame),
    .stat_dropped     (stat_dropped),
    .stat_accepted    (stat_accepted)
  );

  // TEST SELECTION
  string test;
  string bad;
  int    errors   = 0;
  int    checks   = 0;
  int    work     = 120;   // cycles of stand-in work after band 5
  int    records  = 0;
  int    band_row [6];
  int    line_gap = 4;     // idle cycles after each row

  assign cfg_width  = 12'(W);
  assign cfg_height = 12'(H);

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      cfg_band_rows[12*b +: 12] = 12'(band_row[b]);
    end
  end

  task automatic fail(input string what);
    errors++;
    $display("ERROR %0t %s", $time, what);
  endtask

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      fail(what);
    end
  endtask

  // EXPECTED RECORDS
  typedef struct {
    int  frame;
    int  end_edge;
    bit  short_frame;
    bit  overrun;
    bit  sof_in_line;
    bit  line_length;
    int  dropped;
    bit  drop;
  } frame_info_t;

  typedef struct {
    logic [23:0] st [8];
    logic [23:0] valid;
    logic [23:0] accept;
    logic [63:0] col;
    logic [63:0] score;
    logic        collide;
    logic        no_update;
    logic        restart;
  } snapshot_t;

  frame_info_t frames [int];
  frame_info_t sent [$];
  snapshot_t   snaps [$];
  snapshot_t   now_snap;
  snapshot_t   last_snap;

  // frame expectations set by the test before the frame starts
  bit exp_overrun [int];
  bit exp_drop [int];
  bit inj_sof_in_line [int];
  bit inj_line_length [int];
  int exp_dropped_field [int];

  // BENCH VIEW OF THE STREAM
  int  cyc        = 0;
  int  sof_count  = 0;
  int  col        = 0;
  int  row        = 4095;
  bit  open_frame = 0;
  int  open_no    = 0;
  int  track_due  = -1;
  int  busy_until = 0;
  bit  stat_valid_prev = 0;
  int  dropped_run  = 0;
  bit  prev_tvalid  = 0;
  int  beat_no      = 0;
  logic [63:0] beats [8];
  int  cur_frame    = 0;

  task automatic end_open(input int edge_no, input bit is_short);
    frames[open_no].end_edge    = edge_no;
    frames[open_no].short_frame = is_short;
    open_frame = 0;
  endtask

  always @(posedge clk) begin
    cyc++;

    if (!rst_n) begin
      prev_tvalid = 0;
    end else begin
      // accepted beats, seen exactly as the pipeline sees them
      if (pix_tvalid && pix_tready) begin : accepted
        bit band5_last;
        bit fend;

        if (pix_tuser) begin
          sof_count++;
          if (open_frame) begin
            end_open(cyc, 1);
          end
          col = 0;
          row = 0;
          track_due = cyc + 14;
        end
        band5_last = (row == band_row[5] + 1) && (col == W - 1) && (row < H);
        fend       = pix_tlast && (row == H - 1);
        if (open_frame && band5_last) begin
          end_open(cyc, 0);
        end else if (open_frame && fend) begin
          end_open(cyc, 1);
        end
        if (pix_tlast) begin
          col = 0;
          row = (row == 4095) ? row : row + 1;
        end else begin
          col++;
        end
      end

      // stand-in work after band 5, idle seen one cycle late
      if (band_done[5]) begin
        busy_until = cyc + work;
      end
      corr_idle <= (cyc >= busy_until);

      // stand-in frame start handshake
      frame_track <= 1'b0;
      if (track_due >= 0 && cyc >= track_due && !snap_pending) begin
        frame_track <= 1'b1;
        track_due = -1;
        open_frame = 1;
        open_no = sof_count;
        frames[open_no] = '{frame: sof_count, end_edge: -1, short_frame: 0,
                            overrun: exp_overrun.exists(sof_count) ? exp_overrun[sof_count] : 1'b0,
                            sof_in_line: inj_sof_in_line.exists(sof_count) ? inj_sof_in_line[sof_count] : 1'b0,
                            line_length: inj_line_length.exists(sof_count) ? inj_line_length[sof_count] : 1'b0,
                            dropped: dropped_run,
                            drop: exp_drop.exists(sof_count) ? exp_drop[sof_count] : 1'b0};
        if (frames[open_no].drop) begin
          dropped_run++;
        end
        for (int i = 0; i < 8; i++) begin
          st_val[i] <= 24'($urandom);
        end
        res_valid    <= 24'($urandom);
        res_accept   <= 24'($urandom);
        res_col      <= {$urandom, $urandom};
        res_score    <= {$urandom, $urandom};
        res_collide  <= 1'($urandom);
        st_no_update <= 1'($urandom);
        st_restart   <= 1'($urandom);
      end

      // capture and the result clear one cycle later
      if (rec_capture) begin
        snaps.push_back(last_snap);
        check(stat_valid, "stat_valid with rec_capture");
      end
      check(res_clear == (stat_valid_prev ^ (bad == "clear")), "res_clear one cycle after the capture or drop");
      stat_valid_prev = stat_valid;
      if (res_clear) begin
        res_valid   <= 24'd0;
        res_accept  <= 24'd0;
        res_col     <= 64'd0;
        res_score   <= 64'd0;
        res_collide <= 1'b0;
      end

      // status snapshot
      if (stat_valid) begin
        if (frames.exists(int'(stat_frame))) begin
          check(stat_flags[0] == (frames[int'(stat_frame)].short_frame ^ (bad == "stat")), $sformatf("stat short flag, frame %0d", stat_frame));
          check(stat_flags[1] == frames[int'(stat_frame)].overrun, $sformatf("stat overrun flag, frame %0d", stat_frame));
          if (frames[int'(stat_frame)].drop) begin
            check(stat_dropped == 8'(frames[int'(stat_frame)].dropped + 1), "stat dropped count at a drop");
          end
        end else begin
          fail($sformatf("status for unknown frame %0d", stat_frame));
        end
      end

      // record beats
      if (rec_tvalid && !prev_tvalid) begin
        int f;
        f = int'(rec_tdata[47:32]);
        cur_frame = f;
        if (!frames.exists(f)) begin
          fail($sformatf("record for unknown frame %0d", f));
        end else begin
          int lat;
          lat = cyc - frames[f].end_edge;
          if (bad == "latency") begin
            lat++;
          end
          check(lat == LATENCY, $sformatf("frame %0d first rec_tvalid %0d cycles after its last pixel", f, lat));
          $display("frame %0d latency %0d", f, lat);
          check(!frames[f].drop, $sformatf("frame %0d should have been dropped", f));
        end
      end
      if (rec_tvalid && rec_tready) begin
        beats[beat_no] = rec_tdata;
        check(rec_tlast == (beat_no == 7), "rec_tlast on beat 7 alone");
        beat_no++;
        if (beat_no == 8) begin
          check_record();
          beat_no = 0;
        end
      end
      prev_tvalid = rec_tvalid && !(rec_tready && rec_tlast);
    end

    last_snap = now_snap;
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      now_snap.st[i] = st_val[i];
    end
    now_snap.valid     = res_valid;
    now_snap.accept    = res_accept;
    now_snap.col       = res_col;
    now_snap.score     = res_score;
    now_snap.collide   = res_collide;
    now_snap.no_update = st_no_update;
    now_snap.restart   = st_restart;
  end

  task automatic check_record();
    snapshot_t   s;
    frame_info_t fi;
    logic [7:0]  flags;
    logic [63:0] expect_beat [8];
    int          accepted;

    records++;
    if (snaps.size() == 0) begin
      fail("record without a capture");
      return;
    end
    s  = snaps.pop_front();
    fi = frames[cur_frame];
    accepted = $countones(s.accept);
    flags = {1'b0, s.restart, s.collide, fi.line_length, fi.sof_in_line, s.no_update, fi.overrun, fi.short_frame};
    if (bad == "short") begin
      flags[0] = ~flags[0];
    end
    if (bad == "overrun") begin
      flags[1] = ~flags[1];
    end
    if (bad == "fault") begin
      flags[4] = ~flags[4];
    end
    if (exp_dropped_field.exists(fi.frame)) begin
      fi.dropped = exp_dropped_field[fi.frame];
    end
    expect_beat[0] = {16'h524D, 16'(fi.frame), 11'd0, 5'(accepted), 8'(fi.dropped), flags};
    if (bad == "drop") begin
      expect_beat[0][15:8] = 8'(fi.dropped + 1);
    end
    expect_beat[1] = {{8{s.st[0][23]}}, s.st[0], {8{s.st[1][23]}}, s.st[1]};
    expect_beat[2] = {{8{s.st[2][23]}}, s.st[2], {8{s.st[3][23]}}, s.st[3]};
    expect_beat[3] = {{8{s.st[4][23]}}, s.st[4], {8{s.st[5][23]}}, s.st[5]};
    expect_beat[4] = {{8{s.st[6][23]}}, s.st[6], {8{s.st[7][23]}}, s.st[7]};
    expect_beat[5] = {16'd0, s.valid, s.accept};
    expect_beat[6] = s.col;
    expect_beat[7] = s.score;
    if (bad == "content") begin
      expect_beat[3][0] = ~expect_beat[3][0];
    end
    for (int i = 0; i < 8; i++) begin
      check(beats[i] == expect_beat[i], $sformatf("frame %0d beat %0d: got %h expected %h", fi.frame, i, beats[i], expect_beat[i]));
    end
    sent.push_back(fi);
  endtask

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

  task automatic idle(input int n);
    repeat (n) @(posedge clk);
  endtask

  // rows: rows sent; short_row: row that ends 4 pixels early (-1 for none)
  task automatic frame(input int rows, input int short_row);
    for (int r = 0; r < rows; r++) begin
      int length;
      length = (r == short_row) ? W - 4 : W;
      for (int c = 0; c < length; c++) begin
        beat(8'($urandom), (r == 0 && c == 0), (c == length - 1));
      end
      idle(line_gap);
    end
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "normal";
    end
    if (!$value$plusargs("bad=%s", bad)) begin
      bad = "";
    end
    band_row = '{2, 4, 6, 8, 10, 12};
    for (int i = 0; i < 8; i++) begin
      st_val[i] = 24'd0;
    end

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    case (test)
      "normal": begin
        repeat (3) begin
          frame(H, -1);
          idle(800);
        end
      end
      "last_rows": begin
        band_row = '{2, 4, 6, 8, 10, H - 2};
        repeat (2) begin
          frame(H, -1);
          idle(800);
        end
      end
      "short_end": begin
        band_row = '{2, 4, 6, 8, 10, H - 1};
        frame(H, -1);
        idle(800);
        band_row = '{2, 4, 6, 8, 10, 12};
        frame(H, -1);
        idle(800);
      end
      "short_sof": begin
        line_gap = 320 - W;
        frame(8, -1);
        frame(H, -1);
        idle(800);
      end
      "early_end": begin
        // the second frame ends while the first record still waits for its send
        exp_drop[2] = 1;
        exp_dropped_field[1] = 1;
        exp_dropped_field[3] = 0;
        frame(8, -1);
        frame(H, -1);
        idle(800);
        frame(H, -1);
        idle(800);
      end
      "overrun": begin
        work = 2000;
        exp_overrun[1] = 1;
        frame(H, -1);
        idle(800);
        work = 120;
        frame(H, -1);
        idle(800);
      end
      "drop": begin
        exp_drop[2] = 1;
        rec_tready <= 1'b0;
        frame(H, -1);
        idle(800);
        frame(H, -1);
        idle(700);
        rec_tready <= 1'b1;
        idle(100);
        frame(H, -1);
        idle(800);
      end
      "faults": begin
        inj_line_length[2] = 1;
        inj_sof_in_line[3] = 1;
        frame(H, -1);
        idle(800);
        frame(H, 3);
        idle(800);
        beat(8'h11, 0, 0);
        beat(8'h22, 0, 0);
        frame(H, -1);
        idle(800);
        frame(H, -1);
        idle(800);
      end
      "backpressure": begin
        fork
          begin
            repeat (3) begin
              frame(H, -1);
              idle(800);
            end
          end
          begin
            forever begin
              @(posedge clk);
              rec_tready <= 1'($urandom_range(2) != 0);
            end
          end
        join_any
        disable fork;
        rec_tready <= 1'b1;
        idle(20);
      end
      default: begin
        fail({"unknown test ", test});
      end
    endcase

    begin
      int expected_records;
      expected_records = 0;
      foreach (frames[f]) begin
        if (!frames[f].drop) begin
          expected_records++;
        end
      end
      if (bad == "count") begin
        expected_records++;
      end
      check(records == expected_records, $sformatf("%0d records, expected %0d", records, expected_records));
    end

    if (errors == 0 && checks > 0) begin
      $display("PASS tb_rec %s (%0d checks)", test, checks);
      $finish;
    end else begin
      $display("FAIL tb_rec %s (%0d errors in %0d checks)", test, errors, checks);
      $fatal(1);
    end
  end

  // watchdog
  initial begin
    #2ms;
    $display("FAIL tb_rec watchdog");
    $fatal(1);
  end

endmodule
