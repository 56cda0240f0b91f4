// Frame record timer, record buffer and record stream master.
module rec_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sof_evt,
  input  logic        frame_track,
  input  logic [1:0]  sof_waiting,
  input  logic        sof_lost,
  input  logic        band_done_last,
  input  logic        frame_end,
  input  logic        corr_idle,
  input  logic        mq_valid,
  input  logic        kf_idle,
  input  logic        flt_sof_in_line,
  input  logic        flt_line_len,
  input  logic        res_collide,
  input  logic        st_no_update,
  input  logic        st_restart,
  input  logic [23:0] res_valid,
  input  logic [23:0] res_accept,
  input  logic [63:0] res_bottom_col,
  input  logic [63:0] res_bottom_score,
  input  logic [23:0] st_x0,
  input  logic [23:0] st_x1,
  input  logic [23:0] st_x2,
  input  logic [23:0] st_x3,
  input  logic [23:0] st_p00,
  input  logic [23:0] st_p11,
  input  logic [23:0] st_p22,
  input  logic [23:0] st_p33,
  output logic        rec_capture,
  output logic        res_clear,
  output logic        snap_pending,
  output logic [63:0] rec_tdata,
  output logic        rec_tvalid,
  output logic        rec_tlast,
  input  logic        rec_tready,
  output logic        stat_valid,
  output logic [7:0]  stat_flags,
  output logic [15:0] stat_frame,
  output logic [7:0]  stat_dropped,
  output logic [4:0]  stat_accepted
);

  // TIMER CONSTANTS
  // band_done_last and frame_end are sampled 3 edges after the pixel's acceptance
  // edge and sof_evt 1 edge after it. The timer loads on that edge, the record is
  // launched on the edge after it reads zero, and rec_tvalid is sampled high one
  // edge later, which makes exactly 640.
  localparam int         LATENCY      = 640;
  localparam int         DONE_SEEN    = 3;
  localparam int         SOF_SEEN     = 1;
  localparam logic [9:0] PRESET_DONE  = 10'(LATENCY - DONE_SEEN - 2);
  localparam logic [9:0] PRESET_SOF   = 10'(LATENCY - SOF_SEEN - 2);
  localparam logic [9:0] DEADLINE     = 10'd2;

  // Capture is held off for the first cycles after the timer starts, so that
  // corr_idle and kf_idle have seen the event that started it.
  localparam logic [9:0] CAPTURE_OPEN = 10'd630;

  // FRAME NUMBER
  logic [15:0] frame_count;
  logic [15:0] frame_number;
  logic        count_clk;

  cg_icg u_count_gate (
    .clk     (clk),
    .en      (sof_evt),
    .test_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 16'd0;
    end else begin
      frame_count <= frame_count + 16'd1;
    end
  end

  // FRAME CONTROL
  logic       frame_open;
  logic       timing;
  logic       captured;
  logic       short_frame;
  logic       sof_seen;
  logic [9:0] timer;
  logic       track_go;
  logic       track_late;
  logic       end_sof;
  logic       end_event;
  logic       event_short;
  logic       timer_start;
  logic       waiting;
  logic       work_done;
  logic       work_ready;
  logic       at_deadline;
  logic       capture_go;
  logic       drop_early;
  logic       drop_late;
  logic       drop;
  logic       close;
  logic       launch;

  assign snap_pending = frame_open | waiting;
  assign track_go     = frame_track & ~snap_pending;
  assign end_sof      = sof_evt | track_late;
  assign end_event    = frame_open & (band_done_last | frame_end | end_sof);
  assign event_short  = ~band_done_last | end_sof;
  assign timer_start  = end_event & ~timing;
  assign waiting      = timing & ~captured;
  assign work_done    = corr_idle & ~mq_valid & kf_idle;
  assign work_ready   = work_done | (sof_seen & kf_idle);
  assign at_deadline  = waiting & (timer == DEADLINE);
  assign capture_go   = waiting & ~rec_tvalid & ((work_ready & (timer <= CAPTURE_OPEN)) | (timer == DEADLINE));
  assign drop_early   = end_event & timing;
  assign drop_late    = at_deadline & rec_tvalid;
  assign drop         = drop_early | drop_late;
  assign close        = capture_go | drop;
  assign launch       = timing & captured & (timer == 10'd0);

  logic number_clk;
  logic timer_clk;

  cg_icg u_number_gate (
    .clk     (clk),
    .en      (track_go),
    .test_en (scan_en),
    .gclk    (number_clk)
  );

  // A frame whose frame_track comes after later starts of frame takes the number of its own start and
  // ends in the next cycle, as at a start of frame.
  always_ff @(posedge number_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number <= 16'd0;
    end else begin
      frame_number <= frame_count - 16'(sof_waiting);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_late <= 1'b0;
    end else begin
      track_late <= track_go && (sof_waiting != 2'd0 || sof_evt);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
    end else if (track_go) begin
      frame_open <= 1'b1;
    end else if (end_event) begin
      frame_open <= 1'b0;
    end
  end

  cg_icg u_timer_gate (
    .clk     (clk),
    .en      (timer_start || timing),
    .test_en (scan_en),
    .gclk    (timer_clk)
  );

  always_ff @(posedge timer_clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= 10'd0;
    end else if (timer_start) begin
      timer <= (band_done_last | frame_end) && !track_late ? PRESET_DONE : PRESET_SOF;
    end else begin
      timer <= timer - 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing      <= 1'b0;
      captured    <= 1'b0;
      short_frame <= 1'b0;
      sof_seen    <= 1'b0;
    end else if (timer_start) begin
      timing      <= 1'b1;
      captured    <= 1'b0;
      short_frame <= event_short;
      sof_seen    <= end_sof;
    end else if (timing) begin
      if (launch || drop_late) begin
        timing <= 1'b0;
      end
      if (capture_go) begin
        captured <= 1'b1;
      end
      if (waiting && sof_evt) begin
        sof_seen    <= 1'b1;
        short_frame <= 1'b1;
      end
    end
  end

  // FLAGS OF THE CLOSING RECORD
  logic       sof_in_line_seen;
  logic       line_length_seen;
  logic [7:0] flags_now;
  logic [4:0] accepted_now;
  logic [7:0] dropped;
  logic [7:0] dropped_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sof_in_line_seen <= 1'b0;
      line_length_seen <= 1'b0;
    end else if (close) begin
      sof_in_line_seen <= 1'b0;
      line_length_seen <= 1'b0;
    end else begin
      sof_in_line_seen <= sof_in_line_seen | flt_sof_in_line;
      line_length_seen <= line_length_seen | flt_line_len;
    end
  end

  assign flags_now[0] = drop_early ? event_short : (short_frame | sof_evt);
  assign flags_now[1] = at_deadline & ~work_ready;
  assign flags_now[2] = st_no_update;
  assign flags_now[3] = sof_in_line_seen | flt_sof_in_line;
  assign flags_now[4] = line_length_seen | flt_line_len;
  assign flags_now[5] = res_collide;
  assign flags_now[6] = st_restart;
  assign flags_now[7] = 1'b0;

  always_comb begin
    accepted_now = 5'd0;
    for (int i = 0; i < 24; i++) begin
      accepted_now = accepted_now + 5'(res_accept[i]);
    end
  end

  // DROPPED RECORDS
  // A start of frame given up before its transfer counts here without a status event of its own.
  logic [7:0] dropped_kept;
  logic [8:0] dropped_sum;

  assign dropped_kept = launch ? 8'd0 : dropped;
  assign dropped_sum  = {1'b0, dropped_kept} + 9'(drop) + 9'(sof_lost);

  always_comb begin
    if (dropped_sum[8]) begin
      dropped_next = 8'hFF;
    end else begin
      dropped_next = dropped_sum[7:0];
    end
  end

  logic dropped_clk;

  cg_icg u_dropped_gate (
    .clk     (clk),
    .en      (launch || drop || sof_lost),
    .test_en (scan_en),
    .gclk    (dropped_clk)
  );

  always_ff @(posedge dropped_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= 8'd0;
    end else begin
      dropped <= dropped_next;
    end
  end

  // STATUS SNAPSHOT
  logic close_seen;
  logic status_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_capture <= 1'b0;
      close_seen  <= 1'b0;
      res_clear   <= 1'b0;
      stat_valid  <= 1'b0;
    end else begin
      rec_capture <= capture_go;
      close_seen  <= close;
      res_clear   <= close_seen;
      stat_valid  <= close;
    end
  end

  cg_icg u_status_gate (
    .clk     (clk),
    .en      (close),
    .test_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_flags    <= 8'd0;
      stat_frame    <= 16'd0;
      stat_dropped  <= 8'd0;
      stat_accepted <= 5'd0;
    end else begin
      stat_flags    <= flags_now;
      stat_frame    <= frame_number;
      stat_dropped  <= dropped_next;
      stat_accepted <= accepted_now;
    end
  end

  // RECORD BUFFER
  logic        buffer_clk;
  logic [15:0] buf_frame;
  logic [4:0]  buf_accepted;
  logic [6:0]  buf_flags;
  logic [23:0] buf_state [8];
  logic [23:0] buf_valid;
  logic [23:0] buf_accept;
  logic [63:0] buf_col;
  logic [63:0] buf_score;

  cg_icg u_buffer_gate (
    .clk     (clk),
    .en      (capture_go),
    .test_en (scan_en),
    .gclk    (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buf_frame    <= frame_number;
    buf_accepted <= accepted_now;
    buf_flags    <= flags_now[6:0];
    buf_state[0] <= st_x0;
    buf_state[1] <= st_x1;
    buf_state[2] <= st_x2;
    buf_state[3] <= st_x3;
    buf_state[4] <= st_p00;
    buf_state[5] <= st_p11;
    buf_state[6] <= st_p22;
    buf_state[7] <= st_p33;
    buf_valid    <= res_valid;
    buf_accept   <= res_accept;
    buf_col      <= res_bottom_col;
    buf_score    <= res_bottom_score;
  end

  // BEATS
  logic [2:0]  beat;
  logic [63:0] first_word;
  logic [63:0] next_word;
  logic [31:0] state_wide [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      state_wide[i] = {{8{buf_state[i][23]}}, buf_state[i]};
    end
  end

  assign first_word = {16'h524D, buf_frame, 11'd0, buf_accepted, dropped, 1'b0, buf_flags};

  always_comb begin
    case (beat)
      3'd0:    next_word = {state_wide[0], state_wide[1]};
      3'd1:    next_word = {state_wide[2], state_wide[3]};
      3'd2:    next_word = {state_wide[4], state_wide[5]};
      3'd3:    next_word = {state_wide[6], state_wide[7]};
      3'd4:    next_word = {16'd0, buf_valid, buf_accept};
      3'd5:    next_word = buf_col;
      default: next_word = buf_score;
    endcase
  end

  // OUTPUT SLICE
  // rec_tready arrives late from the east pin, so it is the last select in front of every slice flop. Both
  // next states are formed first and kept as nets, because synthesis otherwise folds rec_tready into the
  // beat increment and the launch. It never reaches a clock gate enable, where a bench that drives it on the
  // clock edge would race the latch, so the data flops are gated by the launch and rec_tvalid and keep
  // their select.
  (* keep *) logic [63:0] data_stay;     // with rec_tready low
  (* keep *) logic        valid_stay;
  (* keep *) logic        last_stay;
  (* keep *) logic [2:0]  beat_stay;
  (* keep *) logic [63:0] data_ready;    // with rec_tready high
  (* keep *) logic        valid_ready;
  (* keep *) logic        last_ready;
  (* keep *) logic [2:0]  beat_ready;
  logic [63:0] data_take;
  logic        valid_take;
  logic        last_take;
  logic [2:0]  beat_take;

  always_comb begin
    if (launch) begin
      data_stay  = first_word;
      valid_stay = 1'b1;
      last_stay  = 1'b0;
      beat_stay  = 3'd0;
    end else begin
      data_stay  = rec_tdata;
      valid_stay = rec_tvalid;
      last_stay  = rec_tlast;
      beat_stay  = beat;
    end
  end

  // after beat 7 the select stays on the last word, so the data holds
  always_comb begin
    data_take  = next_word;
    valid_take = ~rec_tlast;
    last_take  = (beat == 3'd6);
    beat_take  = rec_tlast ? beat : beat + 3'd1;
  end

  assign data_ready  = rec_tvalid ? data_take : data_stay;
  assign valid_ready = rec_tvalid ? valid_take : valid_stay;
  assign last_ready  = rec_tvalid ? last_take : last_stay;
  assign beat_ready  = rec_tvalid ? beat_take : beat_stay;

  logic slice_clk;

  cg_icg u_slice_gate (
    .clk     (clk),
    .en      (launch || rec_tvalid),
    .test_en (scan_en),
    .gclk    (slice_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_tvalid <= 1'b0;
      rec_tlast  <= 1'b0;
      beat       <= 3'd0;
    end else begin
      rec_tvalid <= rec_tready ? valid_ready : valid_stay;
      rec_tlast  <= rec_tready ? last_ready : last_stay;
      beat       <= rec_tready ? beat_ready : beat_stay;
    end
  end

  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_tdata <= 64'd0;
    end else begin
      rec_tdata <= rec_tready ? data_ready : data_stay;
    end
  end

endmodule
