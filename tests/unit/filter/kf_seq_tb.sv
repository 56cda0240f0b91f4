// Unit bench of the filter sequencer against vectors from the reference model.
`timescale 1ns / 1ps

module kf_seq_tb;

  localparam int MAX_WORDS      = 4096;
  localparam int FRAME_LIMIT    = 600;
  localparam int UPDATE_LIMIT   = 96;
  localparam int CONFIG_WORDS   = 17;
  localparam int STATE_WORDS    = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        sof_evt = 1'b0;
  logic        snap_pending = 1'b0;
  logic        cfg_req;
  logic        cfg_done = 1'b0;
  logic        cfg_updated = 1'b0;
  logic        cfg_enable = 1'b0;
  logic [11:0] cfg_width = '0;
  logic [71:0] cfg_band_rows = '0;
  logic [23:0] cfg_word [CONFIG_WORDS];
  logic        frame_track;
  logic        proj_ready;
  logic        kf_idle;
  logic [2:0]  pt_band = '0;
  logic [1:0]  pt_mark = '0;
  logic [12:0] pt_col;
  logic [3:0]  pt_slope;
  logic        pt_valid;
  logic        mq_valid = 1'b0;
  logic [2:0]  mq_band = '0;
  logic [1:0]  mq_mark = '0;
  logic [12:0] mq_col = '0;
  logic        mq_pop;
  logic        st_no_update;
  logic        st_restart;
  logic [23:0] st_word [STATE_WORDS];

  always #4.2 clk = !clk;

  kf_seq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .sof_evt        (sof_evt),
    .snap_pending   (snap_pending),
    .cfg_req        (cfg_req),
    .cfg_done       (cfg_done),
    .cfg_updated    (cfg_updated),
    .cfg_enable     (cfg_enable),
    .cfg_width      (cfg_width),
    .cfg_band_rows  (cfg_band_rows),
    .cfg_focal      (cfg_word[0]),
    .cfg_u0         (cfg_word[1]),
    .cfg_v0         (cfg_word[2]),
    .cfg_cam_height (cfg_word[3]),
    .cfg_lane_width (cfg_word[4]),
    .cfg_frame_dt   (cfg_word[5]),
    .cfg_speed      (cfg_word[6]),
    .cfg_yaw_rate   (cfg_word[7]),
    .cfg_q_y0       (cfg_word[8]),
    .cfg_q_psi      (cfg_word[9]),
    .cfg_q_c0       (cfg_word[10]),
    .cfg_q_c1       (cfg_word[11]),
    .cfg_meas_r     (cfg_word[12]),
    .cfg_p0_y0      (cfg_word[13]),
    .cfg_p0_psi     (cfg_word[14]),
    .cfg_p0_c0      (cfg_word[15]),
    .cfg_p0_c1      (cfg_word[16]),
    .frame_track    (frame_track),
    .proj_ready     (proj_ready),
    .kf_idle        (kf_idle),
    .pt_band        (pt_band),
    .pt_mark        (pt_mark),
    .pt_col         (pt_col),
    .pt_slope       (pt_slope),
    .pt_valid       (pt_valid),
    .mq_valid       (mq_valid),
    .mq_band        (mq_band),
    .mq_mark        (mq_mark),
    .mq_col         (mq_col),
    .mq_pop         (mq_pop),
    .st_no_update   (st_no_update),
    .st_restart     (st_restart),
    .st_x0          (st_word[0]),
    .st_x1          (st_word[1]),
    .st_x2          (st_word[2]),
    .st_x3          (st_word[3]),
    .st_p00         (st_word[4]),
    .st_p11         (st_word[5]),
    .st_p22         (st_word[6]),
    .st_p33         (st_word[7])
  );

  // VECTORS
  logic [23:0] vector [MAX_WORDS];
  int          position;
  int          errors;
  int          frame_cycles_max;
  int          update_cycles_max;
  int          track_pulses;
  logic        sof_given;

  function automatic logic [23:0] next_word();
    next_word = vector[position];
    position++;
  endfunction

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected) begin
      $display("BENCH MISMATCH %s: got %h, expected %h", what, got, expected);
      errors++;
    end
  endtask

  always @(posedge clk) begin
    if (frame_track) begin
      track_pulses <= track_pulses + 1;
    end
  end

  // WATCHDOG
  initial begin
    #2_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // FRAME
  task automatic transfer(input logic enable, input logic updated, input logic [11:0] width,
                          input logic [11:0] rows [6], input logic [23:0] config_value [CONFIG_WORDS]);
    while (!cfg_req) begin
      @(negedge clk);
    end
    repeat (3) @(negedge clk);
    if (updated) begin
      cfg_enable = enable;
      cfg_width  = width;
      for (int i = 0; i < 6; i++) begin
        cfg_band_rows[12 * i +: 12] = rows[i];
      end
      for (int i = 0; i < CONFIG_WORDS; i++) begin
        cfg_word[i] = config_value[i];
      end
    end
    cfg_updated = updated;
    cfg_done    = 1'b1;
    @(negedge clk);
    cfg_done    = 1'b0;
    cfg_updated = 1'b0;
    check("request dropped", 32'(cfg_req), 32'd0);
  endtask

  task automatic run_frame(input int frame);
    int          event_kind;
    logic        enable;
    logic        updated;
    logic [11:0] width;
    logic [11:0] rows [6];
    logic [23:0] config_value [CONFIG_WORDS];
    logic [23:0] table_word [24];
    int          updates;
    logic [17:0] update_word [32];
    logic [23:0] state_value [STATE_WORDS];
    logic        restart;
    logic        no_update;
    int          cycles;
    int          pulses_before;
    int          taken;

    event_kind = int'(next_word());
    enable     = next_word() != 0;
    updated    = next_word() != 0;
    width   = 12'(next_word());
    for (int i = 0; i < 6; i++) begin
      rows[i] = 12'(next_word());
    end
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      config_value[i] = next_word();
    end
    for (int i = 0; i < 24; i++) begin
      table_word[i] = next_word();
    end
    updates = int'(next_word());
    for (int i = 0; i < updates; i++) begin
      update_word[i] = 18'(next_word());
    end
    for (int i = 0; i < STATE_WORDS; i++) begin
      state_value[i] = next_word();
    end
    restart   = next_word() != 0;
    no_update = next_word() != 0;

    // start of frame while the last record waits for capture
    pulses_before = track_pulses;
    @(negedge clk);
    sof_evt      = !sof_given;
    snap_pending = frame % 2 == 1 && !sof_given;
    sof_given    = 1'b0;
    @(negedge clk);
    sof_evt = 1'b0;
    check("proj_ready cleared", 32'(proj_ready), 32'd0);
    repeat (20) begin
      @(negedge clk);
      if (snap_pending) begin
        check("no request while a snapshot waits", 32'(cfg_req), 32'd0);
        check("idle while a snapshot waits", 32'(kf_idle), 32'd1);
      end
    end
    snap_pending = 1'b0;

    transfer(enable, updated, width, rows, config_value);

    // core reset in the middle of the programs, a start of frame in the first cycle after it
    if (event_kind == 1) begin
      repeat (40) @(negedge clk);
      rst_n = 1'b0;
      repeat (3) @(negedge clk);
      check("reset clears", {29'd0, cfg_req, proj_ready, kf_idle}, 32'b001);
      check("reset clears state", {8'd0, st_word[0] | st_word[4] | st_word[7]}, 32'd0);
      rst_n   = 1'b1;
      sof_evt = 1'b1;
      @(negedge clk);
      sof_evt = 1'b0;
      pulses_before = track_pulses;
      transfer(enable, updated, width, rows, config_value);
    end

    // programs and table
    cycles = 1;
    while (!proj_ready && cycles < 2000) begin
      @(negedge clk);
      cycles++;
      if (!enable && cycles > 50) begin
        break;
      end
    end
    if (enable) begin
      check("frame program in time", 32'(cycles <= FRAME_LIMIT), 32'd1);
      if (cycles > frame_cycles_max) begin
        frame_cycles_max = cycles;
      end
      check("one frame_track pulse", 32'(track_pulses - pulses_before), 32'd1);
      for (int i = 0; i < 24; i++) begin
        pt_band = 3'(i / 4);
        pt_mark = 2'(i % 4);
        #1;
        if (table_word[i][17]) begin
          check($sformatf("frame %0d entry %0d", frame, i), {14'd0, pt_valid, pt_slope, pt_col},
                {14'd0, table_word[i][17:0]});
        end else begin
          check($sformatf("frame %0d entry %0d valid", frame, i), 32'(pt_valid), 32'd0);
        end
      end
    end else begin
      check("untracked frame pulses", 32'(track_pulses - pulses_before), 32'd0);
      check("untracked frame table", 32'(proj_ready), 32'd0);
    end

    // scalar updates, queued back to back
    taken  = 0;
    cycles = 0;
    while (taken < updates) begin
      @(negedge clk);
      mq_valid = 1'b1;
      mq_band  = update_word[taken][17:15];
      mq_mark  = update_word[taken][14:13];
      mq_col   = update_word[taken][12:0];
      #1;
      if (mq_pop) begin
        if (taken > 0 && enable) begin
          check("update in time", 32'(cycles <= UPDATE_LIMIT), 32'd1);
          if (cycles > update_cycles_max) begin
            update_cycles_max = cycles;
          end
        end
        taken++;
        cycles = 0;
      end
      cycles++;
    end
    @(negedge clk);
    mq_valid = 1'b0;

    // the next frame starts while the last update runs; the update finishes first
    if (event_kind == 2) begin
      sof_evt = 1'b1;
      @(negedge clk);
      sof_evt   = 1'b0;
      sof_given = 1'b1;
      cycles++;
      while (!kf_idle) begin
        check("no request during an update", 32'(cfg_req), 32'd0);
        @(negedge clk);
        cycles++;
      end
    end

    while (!kf_idle) begin
      @(negedge clk);
      cycles++;
    end
    if (updates > 0 && enable) begin
      check("update in time", 32'(cycles <= UPDATE_LIMIT), 32'd1);
      if (cycles > update_cycles_max) begin
        update_cycles_max = cycles;
      end
    end
    check("idle after the updates", 32'(kf_idle), 32'd1);

    for (int i = 0; i < STATE_WORDS; i++) begin
      check($sformatf("frame %0d state %0d", frame, i), 32'(st_word[i]), 32'(state_value[i]));
    end
    check($sformatf("frame %0d restart", frame), 32'(st_restart), 32'(restart));
    check($sformatf("frame %0d no_update", frame), 32'(st_no_update), 32'(no_update));
  endtask

  // SEQUENCE
  initial begin
    string path;
    int    frames;

    errors            = 0;
    frame_cycles_max  = 0;
    update_cycles_max = 0;
    track_pulses      = 0;
    sof_given         = 1'b0;
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      cfg_word[i] = '0;
    end
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/filter/vectors.hex";
    end
    $readmemh(path, vector);
    position = 0;
    frames   = int'(next_word());

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    check("idle after reset", {29'd0, cfg_req, proj_ready, kf_idle}, 32'b001);

    for (int frame = 0; frame < frames; frame++) begin
      run_frame(frame);
    end

    $display("FIGURE frame_program_cycles %0d", frame_cycles_max);
    $display("FIGURE update_cycles %0d", update_cycles_max);
    if (errors == 0 && frames > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
    end
    $finish;
  end

endmodule
