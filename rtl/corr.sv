// Correlator: band order, window fetch, P lanes and the score stream.
module corr #(
  parameter int P = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            frame_abort,
  input  logic [5:0]      band_done,
  input  logic            proj_ready,
  input  logic [11:0]     cfg_width,
  output logic [2:0]      pt_band,
  output logic [1:0]      pt_mark,
  input  logic [12:0]     pt_col,
  input  logic [3:0]      pt_slope,
  input  logic            pt_valid,
  output logic            rd_req,
  output logic [2:0]      rd_band,
  output logic [8:0]      rd_addr0,
  output logic [8:0]      rd_addr1,
  input  logic            rd_valid,
  input  logic [63:0]     rd_data,
  input  logic            rd_collide,
  output logic            sc_valid,
  output logic            sc_first,
  output logic            sc_last,
  output logic [2:0]      sc_band,
  output logic [1:0]      sc_mark,
  output logic [12:0]     sc_col,
  output logic [9:0]      sc_base,
  output logic [13*P-1:0] sc_score,
  output logic [P-1:0]    sc_ok,
  input  logic            pk_ready,
  output logic            corr_idle
);

  // SIZES
  localparam int SPAN      = (P - 1 + ((P % 4) == 2 ? 2 : 0)) >> 2;  // widest lane offset in positions
  localparam int WIN0      = SPAN + 8;
  localparam int WIN1      = SPAN + 11;
  localparam int REQUESTS  = 36;     // row words per marking, one ahead for alignment
  localparam int DEPTH     = 8;      // stream words behind the head, a power of two for the pointers
  localparam int PEAK_WAIT = 5;      // peak select takes 6 cycles from a beat to its result
  localparam int READ_RUN  = 14;     // longest run of reads that a debug read may wait out

  // BAND ORDER
  logic [5:0] pending;
  logic [7:0] pending_any;
  logic [5:0] band_ahead;
  logic [5:0] band_taken;
  logic [2:0] table_band;
  logic [1:0] table_mark;
  logic       table_slot;
  logic       table_read;
  logic [1:0] live;
  logic       beat_slot;

  for (genvar b = 0; b < 6; b++) begin : g_ahead
    assign band_ahead[b] = table_band <= 3'(b);
    assign band_taken[b] = table_read && table_mark == 2'd3 && table_band == 3'(b);
  end

  // bands 6 and 7 read a zero bit, so no index leaves the vector
  assign pending_any = {2'b00, pending};
  assign table_read  = !live[table_slot] && table_band < 3'd6 && pending_any[table_band] && proj_ready;
  assign pt_band    = table_band;
  assign pt_mark    = table_mark;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending    <= '0;
      table_band <= '0;
      table_mark <= '0;
      table_slot <= 1'b0;
    end else if (frame_abort) begin
      pending    <= '0;
      table_band <= '0;
      table_mark <= '0;
      table_slot <= 1'b0;
    end else begin
      pending <= (pending | band_done) & band_ahead & ~band_taken;
      if (table_read) begin
        table_mark <= table_mark + 2'd1;
        table_slot <= !table_slot;
        if (table_mark == 2'd3) begin
          table_band <= table_band + 3'd1;
        end
      end
    end
  end

  // MARKING GEOMETRY
  // Row 1 starts s0 - 1 columns right of row 0, so template t reads it t pixels further on.
  logic signed [15:0] col_wide;
  logic signed [15:0] slope_wide;
  logic signed [15:0] start0;
  logic signed [15:0] start1;
  logic signed [15:0] width_wide;

  assign col_wide   = 16'(signed'(pt_col));
  assign slope_wide = 16'(signed'(pt_slope));
  assign width_wide = signed'({4'd0, cfg_width});
  assign start0     = col_wide - 16'sd68;
  assign start1     = col_wide - 16'sd69 + slope_wide;

  function automatic logic [7:0] clamp_position(input logic signed [15:0] value);
    if (value < 0) begin
      return 8'd0;
    end else if (value > 16'sd255) begin
      return 8'd255;
    end else begin
      return value[7:0];
    end
  endfunction

  // Positions from the end bound on are outside the image or past position 127.
  logic [7:0] end0;

  assign end0 = clamp_position(width_wide - 16'sd7 - start0);

  // MARKING SLOTS
  // Two markings are live at most: the one in the lanes and the one being fetched.
  logic [2:0]         slot_band   [2];
  logic [1:0]         slot_mark   [2];
  logic [12:0]        slot_col    [2];
  logic               slot_valid  [2];
  logic signed [13:0] slot_word0  [2];
  logic signed [13:0] slot_word1  [2];
  logic [1:0]         slot_align0 [2];
  logic [1:0]         slot_align1 [2];
  logic [7:0]         slot_low0   [2];
  logic [7:0]         slot_end0   [2];
  logic [7:0]         slot_low1   [2];
  logic [7:0]         slot_end1   [2];
  logic [5:0]         slot_index  [2];

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic               slot_clk;
    logic [2:0]         band_q;
    logic [1:0]         mark_q;
    logic [12:0]        col_q;
    logic               valid_q;
    logic signed [13:0] word0_q;
    logic signed [13:0] word1_q;
    logic [1:0]         align0_q;
    logic [1:0]         align1_q;
    logic [7:0]         low0_q;
    logic [7:0]         end0_q;
    logic [7:0]         low1_q;
    logic [7:0]         end1_q;

    cg_icg u_slot_gate (
      .clk     (clk),
      .en      (table_read && table_slot == 1'(s)),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      band_q   <= table_band;
      mark_q   <= table_mark;
      col_q    <= pt_col;
      valid_q  <= pt_valid;
      word0_q  <= 14'(start0 >>> 2);
      word1_q  <= 14'(start1 >>> 2);
      align0_q <= start0[1:0];
      align1_q <= start1[1:0];
      low0_q   <= clamp_position(-start0);
      end0_q   <= end0 > 8'd128 ? 8'd128 : end0;
      low1_q   <= clamp_position(-start1);
      end1_q   <= clamp_position(width_wide - 16'sd7 - start1);
    end

    assign slot_band[s]   = band_q;
    assign slot_mark[s]   = mark_q;
    assign slot_col[s]    = col_q;
    assign slot_valid[s]  = valid_q;
    assign slot_word0[s]  = word0_q;
    assign slot_word1[s]  = word1_q;
    assign slot_align0[s] = align0_q;
    assign slot_align1[s] = align1_q;
    assign slot_low0[s]   = low0_q;
    assign slot_end0[s]   = end0_q;
    assign slot_low1[s]   = low1_q;
    assign slot_end1[s]   = end1_q;
  end

  // READ REQUESTS
  // The marking in the lanes has first call on the read slots, and the next marking
  // takes the free ones. Words 1 to 4 of a marking go to the head buffer, later ones
  // to the stream queue, which the older marking must have finished filling.
  localparam int TAG_STAGES = 6;

  logic       next_head_busy;
  logic       next_head_owner;
  logic [2:0] next_head_count;
  logic [3:0] queue_claimed;
  logic [1:0] wants;
  logic       grant;
  logic       grant_slot;
  logic [5:0] grant_index;
  logic       pull;

  for (genvar s = 0; s < 2; s++) begin : g_wants
    logic older_filling;
    logic head_free;

    assign older_filling = 1'(s) != beat_slot && live[beat_slot] && slot_valid[beat_slot]
                           && slot_index[beat_slot] < 6'(REQUESTS);
    assign head_free     = !next_head_busy || next_head_owner == 1'(s);
    assign wants[s]      = live[s] && slot_valid[s] && slot_index[s] < 6'(REQUESTS)
                           && (slot_index[s] < 6'd5 ? head_free
                                                    : queue_claimed < 4'(DEPTH) && !older_filling);
  end

  // A debug read needs a cycle without a correlator read on its channel, and its macro may be taking a
  // capture write in one cycle of every four. A run of reads is therefore followed by two free cycles,
  // of which a write can take only one.
  logic [3:0] read_run;

  assign grant       = |wants && read_run < 4'(READ_RUN);
  assign grant_slot  = wants[beat_slot] ? beat_slot : !beat_slot;
  assign grant_index = slot_index[grant_slot];

  // ADDRESSES
  logic signed [13:0] word0;
  logic signed [13:0] word1;
  logic signed [13:0] row_words;
  logic               real0;
  logic               real1;

  assign word0     = slot_word0[grant_slot] + 14'(grant_index);
  assign word1     = slot_word1[grant_slot] + 14'(grant_index);
  assign row_words = signed'({4'd0, cfg_width[11:2]});
  assign real0     = word0 >= 0 && word0 < row_words;
  assign real1     = word1 >= 0 && word1 < row_words;

  logic       tag_valid [TAG_STAGES];
  logic       tag_slot  [TAG_STAGES];
  logic [5:0] tag_index [TAG_STAGES];
  logic       tag_real0 [TAG_STAGES];
  logic       tag_real1 [TAG_STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_run <= '0;
    end else if (grant && !frame_abort && (real0 || real1)) begin
      read_run <= read_run + 4'd1;
    end else if (read_run == 4'(READ_RUN)) begin
      read_run <= read_run + 4'd1;
    end else begin
      read_run <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req <= 1'b0;
    end else begin
      rd_req <= grant && !frame_abort && (real0 || real1);
    end
  end

  // The read address and the first tag stage are taken only with a grant.
  logic grant_clk;

  cg_icg u_grant_gate (
    .clk     (clk),
    .en      (grant),
    .test_en (scan_en),
    .gclk    (grant_clk)
  );

  always_ff @(posedge grant_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_band  <= '0;
      rd_addr0 <= '0;
      rd_addr1 <= '0;
    end else begin
      rd_band  <= slot_band[grant_slot];
      rd_addr0 <= word0[8:0];
      rd_addr1 <= word1[8:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < TAG_STAGES; stage++) begin
        tag_valid[stage] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= grant && !frame_abort;
      for (int stage = 1; stage < TAG_STAGES; stage++) begin
        tag_valid[stage] <= tag_valid[stage-1] && !frame_abort;
      end
    end
  end

  // A tag stage moves only when the stage before it holds a read, and the first with a grant.
  for (genvar stage = 0; stage < TAG_STAGES; stage++) begin : g_tag
    logic       slot_q;
    logic [5:0] index_q;
    logic       real0_q;
    logic       real1_q;

    if (stage == 0) begin : g_first
      always_ff @(posedge grant_clk) begin
        slot_q  <= grant_slot;
        index_q <= grant_index;
        real0_q <= real0;
        real1_q <= real1;
      end
    end else begin : g_later
      logic tag_clk;

      cg_icg u_tag_gate (
        .clk     (clk),
        .en      (tag_valid[stage-1]),
        .test_en (scan_en),
        .gclk    (tag_clk)
      );

      always_ff @(posedge tag_clk) begin
        slot_q  <= tag_slot[stage-1];
        index_q <= tag_index[stage-1];
        real0_q <= tag_real0[stage-1];
        real1_q <= tag_real1[stage-1];
      end
    end

    assign tag_slot[stage]  = slot_q;
    assign tag_index[stage] = index_q;
    assign tag_real0[stage] = real0_q;
    assign tag_real1[stage] = real1_q;
  end

  // ALIGNMENT
  // Each slot keeps its last row word, so stream word n joins row words n and n + 1.
  localparam int LAST = TAG_STAGES - 1;

  logic        arrive;
  logic        arrive_slot;
  logic [5:0]  arrive_index;
  logic [31:0] data0;
  logic [31:0] data1;
  logic [31:0] prev0 [2];
  logic [31:0] prev1 [2];
  logic [63:0] joined0;
  logic [63:0] joined1;
  logic [63:0] stream_word;
  logic        to_head;
  logic        to_queue;

  assign arrive       = tag_valid[LAST];
  assign arrive_slot  = tag_slot[LAST];
  assign arrive_index = tag_index[LAST];
  assign data0        = rd_valid && tag_real0[LAST] ? rd_data[31:0] : 32'd0;
  assign data1        = rd_valid && tag_real1[LAST] ? rd_data[63:32] : 32'd0;
  assign joined0      = {data0, prev0[arrive_slot]} >> (8 * slot_align0[arrive_slot]);
  assign joined1      = {data1, prev1[arrive_slot]} >> (8 * slot_align1[arrive_slot]);
  assign stream_word  = {joined1[31:0], joined0[31:0]};
  assign to_head      = arrive && arrive_index != 6'd0 && arrive_index < 6'd5;
  assign to_queue     = arrive && arrive_index >= 6'd5;

  for (genvar s = 0; s < 2; s++) begin : g_prev
    logic prev_clk;

    cg_icg u_prev_gate (
      .clk     (clk),
      .en      (arrive && arrive_slot == 1'(s)),
      .test_en (scan_en),
      .gclk    (prev_clk)
    );

    logic [31:0] prev0_q;
    logic [31:0] prev1_q;

    always_ff @(posedge prev_clk) begin
      prev0_q <= data0;
      prev1_q <= data1;
    end

    assign prev0[s] = prev0_q;
    assign prev1[s] = prev1_q;
  end

  // NEXT HEAD
  logic [63:0] next_head [4];

  for (genvar w = 0; w < 4; w++) begin : g_next_head
    logic head_clk;

    cg_icg u_head_gate (
      .clk     (clk),
      .en      (to_head && arrive_index == 6'(w + 1)),
      .test_en (scan_en),
      .gclk    (head_clk)
    );

    logic [63:0] word_q;

    always_ff @(posedge head_clk) begin
      word_q <= stream_word;
    end

    assign next_head[w] = word_q;
  end

  // STREAM QUEUE
  logic [63:0] queue_word [DEPTH];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [3:0]  queue_count;

  for (genvar e = 0; e < DEPTH; e++) begin : g_queue
    logic entry_clk;

    cg_icg u_entry_gate (
      .clk     (clk),
      .en      (to_queue && queue_write == 3'(e)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [63:0] word_q;

    always_ff @(posedge entry_clk) begin
      word_q <= stream_word;
    end

    assign queue_word[e] = word_q;
  end

  // BEAT ENGINE
  logic        run;
  logic [9:0]  base;
  logic        start;
  logic        issue;
  logic [9:0]  beat_base;
  logic [9:0]  beat_next;
  logic        beat_valid;
  logic        beat_last;
  logic        beat_pop;
  logic [7:0]  position;
  logic [1:0]  offset;
  logic        phase;

  assign start      = !run && live[beat_slot] && (!slot_valid[beat_slot] || next_head_count == 3'd4) && pk_ready;
  assign issue      = run || start;
  assign beat_base  = run ? base : 10'd0;
  assign beat_next  = beat_base + 10'(P);
  assign beat_valid = slot_valid[beat_slot];
  assign beat_last  = !beat_valid || beat_next >= 10'd512;
  assign beat_pop   = beat_valid && beat_next[9:4] != beat_base[9:4];
  assign pull       = issue && beat_pop && !beat_last;
  assign position   = beat_base[9:2];
  assign offset     = beat_base[3:2];
  assign phase      = beat_base[1];

  logic base_clk;

  cg_icg u_base_gate (
    .clk     (clk),
    .en      (issue || frame_abort),
    .test_en (scan_en),
    .gclk    (base_clk)
  );

  always_ff @(posedge base_clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= '0;
    end else if (frame_abort) begin
      base <= '0;
    end else begin
      base <= beat_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run       <= 1'b0;
      beat_slot <= 1'b0;
      live      <= '0;
    end else if (frame_abort) begin
      run       <= 1'b0;
      beat_slot <= 1'b0;
      live      <= '0;
    end else begin
      if (issue) begin
        run <= !beat_last;
      end
      if (issue && beat_last) begin
        beat_slot <= !beat_slot;
      end
      for (int s = 0; s < 2; s++) begin
        if (table_read && table_slot == 1'(s)) begin
          live[s] <= 1'b1;
        end else if (issue && beat_last && beat_slot == 1'(s)) begin
          live[s] <= 1'b0;
        end
      end
    end
  end

  // REQUEST BOOKKEEPING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_index[0]   <= '0;
      slot_index[1]   <= '0;
      next_head_busy  <= 1'b0;
      next_head_owner <= 1'b0;
      next_head_count <= '0;
      queue_claimed   <= '0;
      queue_write     <= '0;
      queue_read      <= '0;
      queue_count     <= '0;
    end else if (frame_abort) begin
      slot_index[0]   <= '0;
      slot_index[1]   <= '0;
      next_head_busy  <= 1'b0;
      next_head_owner <= 1'b0;
      next_head_count <= '0;
      queue_claimed   <= '0;
      queue_write     <= '0;
      queue_read      <= '0;
      queue_count     <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (table_read && table_slot == 1'(s)) begin
          slot_index[s] <= '0;
        end else if (grant && grant_slot == 1'(s)) begin
          slot_index[s] <= slot_index[s] + 6'd1;
        end
      end

      if (grant && grant_index == 6'd0) begin
        next_head_busy  <= 1'b1;
        next_head_owner <= grant_slot;
      end else if (start && beat_valid) begin
        next_head_busy <= 1'b0;
      end

      if (start && beat_valid) begin
        next_head_count <= '0;
      end else if (to_head) begin
        next_head_count <= next_head_count + 3'd1;
      end

      queue_claimed <= queue_claimed + 4'(grant && grant_index >= 6'd5) - 4'(pull);
      queue_count <= queue_count + 4'(to_queue) - 4'(pull);
      if (to_queue) begin
        queue_write <= queue_write + 3'd1;
      end
      if (pull) begin
        queue_read <= queue_read + 3'd1;
      end
    end
  end

  // The fetch runs far enough ahead that a pull never finds the queue empty.
  assert property (@(posedge clk) disable iff (!rst_n) !pull || queue_count != 4'd0);

  // HEAD WINDOW
  logic [63:0] head [4];
  logic        head_clk;

  cg_icg u_head_gate (
    .clk     (clk),
    .en      (issue && beat_valid && (start || beat_pop)),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (start) begin
      head <= next_head;
    end else begin
      head[0] <= head[1];
      head[1] <= head[2];
      head[2] <= head[3];
      head[3] <= queue_word[queue_read];
    end
  end

  // WINDOW STAGE
  // Stream word n holds pixels 4n to 4n + 3 of each row in its own half.
  logic [127:0]     head_row0;
  logic [127:0]     head_row1;
  logic [127:0]     next_row0;
  logic [127:0]     next_row1;
  localparam int BITS0 = 8 * WIN0;
  localparam int BITS1 = 8 * WIN1;

  logic [BITS0-1:0] window0_next;
  logic [BITS1-1:0] window1_next;

  for (genvar w = 0; w < 4; w++) begin : g_rows
    assign head_row0[32*w +: 32] = head[w][31:0];
    assign head_row1[32*w +: 32] = head[w][63:32];
    assign next_row0[32*w +: 32] = next_head[w][31:0];
    assign next_row1[32*w +: 32] = next_head[w][63:32];
  end

  assign window0_next = start ? next_row0[BITS0-1:0] : BITS0'(head_row0 >> (8 * offset));
  assign window1_next = start ? next_row1[BITS1-1:0] : BITS1'(head_row1 >> (8 * offset));

  // PAIR VALIDITY
  logic [SPAN:0]   inside0;
  logic [SPAN+3:0] inside1;
  logic [P-1:0]    ok_next;

  for (genvar v = 0; v <= SPAN; v++) begin : g_inside0
    assign inside0[v] = position + 8'(v) >= slot_low0[beat_slot] && position + 8'(v) < slot_end0[beat_slot];
  end

  for (genvar v = 0; v <= SPAN + 3; v++) begin : g_inside1
    assign inside1[v] = position + 8'(v) >= slot_low1[beat_slot] && position + 8'(v) < slot_end1[beat_slot];
  end

  for (genvar l = 0; l < P; l++) begin : g_ok
    localparam int SPAN_EVEN  = l >> 2;
    localparam int SHIFT_EVEN = SPAN_EVEN + (l & 3);
    localparam int SPAN_ODD   = (l + 2) >> 2;
    localparam int SHIFT_ODD  = SPAN_ODD + ((l + 2) & 3);

    if ((P % 4) == 2) begin : g_two_way
      assign ok_next[l] = beat_valid && (phase ? inside0[SPAN_ODD] && inside1[SHIFT_ODD]
                                               : inside0[SPAN_EVEN] && inside1[SHIFT_EVEN]);
    end else begin : g_one_way
      assign ok_next[l] = beat_valid && inside0[SPAN_EVEN] && inside1[SHIFT_EVEN];
    end
  end

  // PIPELINE VALIDS
  logic window_valid;
  logic lane_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      lane_valid   <= 1'b0;
      sc_valid     <= 1'b0;
    end else begin
      window_valid <= issue && !frame_abort;
      lane_valid   <= window_valid && !frame_abort;
      sc_valid     <= lane_valid && !frame_abort;
    end
  end

  // WINDOW AND BEAT REGISTERS
  logic              window_clk;
  logic [8*WIN0-1:0] window0;
  logic [8*WIN1-1:0] window1;
  logic              window_phase;
  logic [P-1:0]      window_ok;
  logic              window_first;
  logic              window_last;
  logic [2:0]        window_band;
  logic [1:0]        window_mark;
  logic [12:0]       window_col;
  logic [9:0]        window_base;

  cg_icg u_window_gate (
    .clk     (clk),
    .en      (issue),
    .test_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window0      <= window0_next;
    window1      <= window1_next;
    window_phase <= phase;
    window_ok    <= ok_next;
    window_first <= start;
    window_last  <= beat_last;
    window_band  <= slot_band[beat_slot];
    window_mark  <= slot_mark[beat_slot];
    window_col   <= slot_col[beat_slot];
    window_base  <= beat_base;
  end

  // LANES
  logic        lane_clk;
  logic        lane_first;
  logic        lane_last;
  logic [2:0]  lane_band;
  logic [1:0]  lane_mark;
  logic [12:0] lane_col;
  logic [9:0]  lane_base;

  cg_icg u_lane_gate (
    .clk     (clk),
    .en      (window_valid || lane_valid),
    .test_en (scan_en),
    .gclk    (lane_clk)
  );

  for (genvar l = 0; l < P; l++) begin : g_lane
    corr_lane #(
      .P    (P),
      .LANE (l),
      .WIN0 (WIN0),
      .WIN1 (WIN1)
    ) u_lane (
      .clk     (lane_clk),
      .phase   (window_phase),
      .window0 (window0),
      .window1 (window1),
      .ok_in   (window_ok[l]),
      .score   (sc_score[13*l +: 13]),
      .ok      (sc_ok[l])
    );
  end

  always_ff @(posedge lane_clk) begin
    lane_first <= window_first;
    lane_last  <= window_last;
    lane_band  <= window_band;
    lane_mark  <= window_mark;
    lane_col   <= window_col;
    lane_base  <= window_base;
    sc_first   <= lane_first;
    sc_last    <= lane_last;
    sc_band    <= lane_band;
    sc_mark    <= lane_mark;
    sc_col     <= lane_col;
    sc_base    <= lane_base;
  end

  // IDLE
  logic [2:0] drain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= '0;
    end else if (frame_abort) begin
      drain <= '0;
    end else if (sc_valid) begin
      drain <= 3'(PEAK_WAIT);
    end else if (drain != 3'd0) begin
      drain <= drain - 3'd1;
    end
  end

  // A band completing in this cycle already counts as waiting.
  assign corr_idle = live == 2'b00 && (pending | (band_done & band_ahead)) == 6'd0
                     && !window_valid && !lane_valid && !sc_valid && drain == 3'd0;

endmodule
