// Peak select: best position, runner-up test, measurement queue and frame results.
module peak #(
  parameter int P = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            frame_abort,
  input  logic [12:0]     cfg_score_min,
  input  logic [12:0]     cfg_margin_min,
  input  logic            sc_valid,
  input  logic            sc_first,
  input  logic            sc_last,
  input  logic [2:0]      sc_band,
  input  logic [1:0]      sc_mark,
  input  logic [12:0]     sc_col,
  input  logic [9:0]      sc_base,
  input  logic [13*P-1:0] sc_score,
  input  logic [P-1:0]    sc_ok,
  input  logic            rd_collide,
  output logic            pk_ready,
  output logic            mq_valid,
  output logic [2:0]      mq_band,
  output logic [1:0]      mq_mark,
  output logic [12:0]     mq_col,
  input  logic            mq_pop,
  input  logic            res_clear,
  output logic [23:0]     res_valid,
  output logic [23:0]     res_accept,
  output logic [63:0]     res_bottom_col,
  output logic [63:0]     res_bottom_score,
  output logic            res_collide
);

  // A score below is {ok, value}: bit 13 marks a valid score.
  localparam int HALVES = P / 2;
  localparam int SLOTS  = (HALVES + 1) / 2;    // positions touched by one beat
  localparam bit CARRY  = (HALVES % 2) == 1;   // a position can straddle two beats

  localparam logic [13:0] NONE = 14'd0;

  // BEAT CLOCK
  // Stage 1 and the straddle carry take a beat only in the cycle of sc_valid.
  logic stage1_clk;

  cg_icg u_stage1_gate (
    .clk     (clk),
    .en      (sc_valid),
    .test_en (scan_en),
    .gclk    (stage1_clk)
  );

  function automatic logic [13:0] larger(input logic [13:0] a, input logic [13:0] b);
    if (a[13] && (!b[13] || signed'(a[12:0]) >= signed'(b[12:0]))) begin
      return a;
    end else begin
      return b;
    end
  endfunction

  // PAIRS OF TEMPLATES
  // Lanes 2i and 2i + 1 always share a position, because the score base is even.
  logic [13:0] pair [HALVES];
  logic [13:0] slot_score [SLOTS];
  logic        last_exists;

  for (genvar i = 0; i < HALVES; i++) begin : g_pair
    assign pair[i] = larger({sc_ok[2*i], sc_score[26*i +: 13]}, {sc_ok[2*i+1], sc_score[26*i+13 +: 13]});
  end

  if (CARRY) begin : g_carry
    logic        straddle;
    logic [13:0] carry;

    assign straddle    = sc_base[1];
    assign last_exists = straddle;

    for (genvar u = 0; u < SLOTS; u++) begin : g_slot
      if (u == 0) begin : g_first
        assign slot_score[u] = straddle ? larger(carry, pair[0]) : larger(pair[0], pair[1]);
      end else if (2 * u + 1 < HALVES) begin : g_middle
        assign slot_score[u] = straddle ? larger(pair[2*u-1], pair[2*u]) : larger(pair[2*u], pair[2*u+1]);
      end else begin : g_end
        assign slot_score[u] = straddle ? larger(pair[2*u-1], pair[2*u]) : NONE;
      end
    end

    // Straddling beats follow aligned ones, so the carry is always fresh when read.
    always_ff @(posedge stage1_clk) begin
      carry <= pair[HALVES-1];
    end
  end else begin : g_aligned
    assign last_exists = 1'b1;

    for (genvar u = 0; u < SLOTS; u++) begin : g_slot
      assign slot_score[u] = larger(pair[2*u], pair[2*u+1]);
    end
  end

  // STAGE 1 REGISTERS
  logic        stage1_valid;
  logic        stage1_first;
  logic        stage1_last;
  logic [2:0]  stage1_band;
  logic [1:0]  stage1_mark;
  logic [12:0] stage1_col;
  logic [7:0]  stage1_position;
  logic        stage1_last_exists;
  logic [14*SLOTS-1:0] stage1_slot;    // one 14-bit field a slot

  always_ff @(posedge stage1_clk) begin
    stage1_first       <= sc_first;
    stage1_last        <= sc_last;
    stage1_band        <= sc_band;
    stage1_mark        <= sc_mark;
    stage1_col         <= sc_col;
    stage1_position    <= sc_base[9:2];
    stage1_last_exists <= last_exists;
    for (int u = 0; u < SLOTS; u++) begin
      stage1_slot[14*u +: 14] <= slot_score[u];
    end
  end

  // BEAT BEST AND BLOCK SPLIT
  // At most one position of a beat ends a block of eight.
  logic [13:0] beat_best;
  logic [7:0]  beat_best_position;
  logic [13:0] prefix [SLOTS];
  logic [13:0] suffix [SLOTS];
  logic        closes;
  logic [13:0] ending;
  logic [13:0] starting;
  logic [3:0]  closed_block;

  always_comb begin
    beat_best          = stage1_slot[13:0];
    beat_best_position = stage1_position;
    for (int u = 1; u < SLOTS; u++) begin
      if (stage1_slot[14*u+13] && (!beat_best[13] || signed'(stage1_slot[14*u +: 13]) > signed'(beat_best[12:0]))) begin
        beat_best          = stage1_slot[14*u +: 14];
        beat_best_position = stage1_position + 8'(u);
      end
    end
  end

  always_comb begin
    prefix[0] = stage1_slot[13:0];
    for (int u = 1; u < SLOTS; u++) begin
      prefix[u] = larger(prefix[u-1], stage1_slot[14*u +: 14]);
    end
    suffix[SLOTS-1] = stage1_slot[14*(SLOTS-1) +: 14];
    for (int u = SLOTS - 2; u >= 0; u--) begin
      suffix[u] = larger(stage1_slot[14*u +: 14], suffix[u+1]);
    end
  end

  always_comb begin
    closes       = 1'b0;
    ending       = prefix[SLOTS-1];
    starting     = NONE;
    closed_block = stage1_position[6:3];
    for (int u = 0; u < SLOTS; u++) begin
      logic [7:0] here;
      here = stage1_position + 8'(u);
      if (here[2:0] == 3'd7 && (u < SLOTS - 1 || stage1_last_exists)) begin
        closes       = 1'b1;
        ending       = prefix[u];
        starting     = u < SLOTS - 1 ? suffix[u < SLOTS - 1 ? u + 1 : u] : NONE;
        closed_block = here[6:3];
      end
    end
  end

  // STAGE 2 REGISTERS
  logic        stage2_valid;
  logic        stage2_first;
  logic        stage2_last;
  logic [2:0]  stage2_band;
  logic [1:0]  stage2_mark;
  logic [12:0] stage2_col;
  logic [13:0] stage2_beat_best;
  logic [7:0]  stage2_beat_position;
  logic        stage2_closes;
  logic [13:0] stage2_ending;
  logic [13:0] stage2_starting;
  logic [3:0]  stage2_block;
  logic        stage2_clk;

  cg_icg u_stage2_gate (
    .clk     (clk),
    .en      (stage1_valid),
    .test_en (scan_en),
    .gclk    (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_first         <= stage1_first;
    stage2_last          <= stage1_last;
    stage2_band          <= stage1_band;
    stage2_mark          <= stage1_mark;
    stage2_col           <= stage1_col;
    stage2_beat_best     <= beat_best;
    stage2_beat_position <= beat_best_position;
    stage2_closes        <= closes;
    stage2_ending        <= ending;
    stage2_starting      <= starting;
    stage2_block         <= closed_block;
  end

  // RUNNING BEST AND OPEN BLOCK
  // The running values share the stage 3 clock, which runs in the cycle of stage2_valid.
  logic [13:0] best;
  logic [7:0]  best_position;
  logic [13:0] open_block;
  logic [13:0] best_in;
  logic [13:0] open_in;
  logic [13:0] closed_max;
  logic        best_wins;
  logic        stage3_clk;
  logic        position_clk;

  assign best_in    = stage2_first ? NONE : best;
  assign open_in    = stage2_first ? NONE : open_block;
  assign closed_max = larger(open_in, stage2_ending);
  assign best_wins  = stage2_beat_best[13] && (!best_in[13] || signed'(stage2_beat_best[12:0]) > signed'(best_in[12:0]));

  cg_icg u_stage3_gate (
    .clk     (clk),
    .en      (stage2_valid),
    .test_en (scan_en),
    .gclk    (stage3_clk)
  );

  cg_icg u_position_gate (
    .clk     (clk),
    .en      (stage2_valid && best_wins),
    .test_en (scan_en),
    .gclk    (position_clk)
  );

  always_ff @(posedge stage3_clk) begin
    open_block <= stage2_closes ? stage2_starting : closed_max;
    best       <= best_wins ? stage2_beat_best : best_in;
  end

  always_ff @(posedge position_clk) begin
    best_position <= stage2_beat_position;
  end

  // STAGE 3 REGISTERS
  logic        stage3_valid;
  logic        stage3_first;
  logic        stage3_last;
  logic [2:0]  stage3_band;
  logic [1:0]  stage3_mark;
  logic [12:0] stage3_col;
  logic        stage3_insert;
  logic [12:0] stage3_value;
  logic [3:0]  stage3_block;

  always_ff @(posedge stage3_clk) begin
    stage3_first  <= stage2_first;
    stage3_last   <= stage2_last;
    stage3_band   <= stage2_band;
    stage3_mark   <= stage2_mark;
    stage3_col    <= stage2_col;
    stage3_insert <= stage2_closes && closed_max[13];
    stage3_value  <= closed_max[12:0];
    stage3_block  <= stage2_block;
  end

  // BLOCK LEADERS
  // The runner-up lies outside three blocks, so the four largest block maxima hold it.
  logic        leader_ok    [4];
  logic [12:0] leader_value [4];
  logic [3:0]  leader_block [4];
  logic [3:0]  above;

  for (genvar i = 0; i < 4; i++) begin : g_above
    assign above[i] = !leader_ok[i] || signed'(stage3_value) > signed'(leader_value[i]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        leader_ok[i] <= 1'b0;
      end
    end else if (stage3_valid && stage3_first) begin
      for (int i = 0; i < 4; i++) begin
        leader_ok[i] <= 1'b0;
      end
    end else if (stage3_valid && stage3_insert) begin
      for (int i = 0; i < 4; i++) begin
        if (above[i] && (i == 0 || !above[(i == 0) ? 0 : i - 1])) begin
          leader_ok[i] <= 1'b1;
        end else if (above[i]) begin
          leader_ok[i] <= leader_ok[(i == 0) ? 0 : i - 1];
        end
      end
    end
  end

  // A leader moves only when the inserted value lands at or above it, so each has its own gate.
  for (genvar i = 0; i < 4; i++) begin : g_leader
    logic        leader_clk;
    logic        take_value;
    logic [12:0] value_q;
    logic [3:0]  block_q;

    assign take_value = i == 0 || !above[(i == 0) ? 0 : i - 1];

    cg_icg u_leader_gate (
      .clk     (clk),
      .en      (stage3_valid && stage3_insert && above[i]),
      .test_en (scan_en),
      .gclk    (leader_clk)
    );

    always_ff @(posedge leader_clk) begin
      if (take_value) begin
        value_q <= stage3_value;
        block_q <= stage3_block;
      end else begin
        value_q <= leader_value[(i == 0) ? 0 : i - 1];
        block_q <= leader_block[(i == 0) ? 0 : i - 1];
      end
    end

    assign leader_value[i] = value_q;
    assign leader_block[i] = block_q;
  end

  // STAGE 4 REGISTERS
  logic        stage4_done;
  logic [2:0]  stage4_band;
  logic [1:0]  stage4_mark;
  logic [12:0] stage4_col;
  logic [13:0] stage4_best;
  logic [7:0]  stage4_position;
  logic        stage4_clk;

  cg_icg u_stage4_gate (
    .clk     (clk),
    .en      (stage3_valid && stage3_last),
    .test_en (scan_en),
    .gclk    (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_band     <= stage3_band;
    stage4_mark     <= stage3_mark;
    stage4_col      <= stage3_col;
    stage4_best     <= best;
    stage4_position <= best_position;
  end

  // RUNNER-UP
  logic [4:0]  best_block;
  logic [13:0] runner_up;

  assign best_block = {1'b0, stage4_position[6:3]};

  always_comb begin
    runner_up = NONE;
    for (int i = 3; i >= 0; i--) begin
      if (leader_ok[i] && ({1'b0, leader_block[i]} >= best_block + 5'd2 || {1'b0, leader_block[i]} + 5'd2 <= best_block)) begin
        runner_up = {1'b1, leader_value[i]};
      end
    end
  end

  // STAGE 5 REGISTERS
  logic        stage5_done;
  logic [2:0]  stage5_band;
  logic [1:0]  stage5_mark;
  logic [12:0] stage5_z;
  logic [13:0] stage5_best;
  logic [13:0] stage5_runner_up;
  logic        stage5_clk;

  cg_icg u_stage5_gate (
    .clk     (clk),
    .en      (stage4_done),
    .test_en (scan_en),
    .gclk    (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    stage5_band      <= stage4_band;
    stage5_mark      <= stage4_mark;
    stage5_z         <= stage4_col - 13'd64 + 13'(stage4_position);
    stage5_best      <= stage4_best;
    stage5_runner_up <= runner_up;
  end

  // ACCEPTANCE
  logic [13:0] margin;
  logic        accept_term;
  logic        accept;
  logic [4:0]  result_index;

  assign margin       = {stage5_best[12], stage5_best[12:0]} - {stage5_runner_up[12], stage5_runner_up[12:0]};
  assign accept_term  = stage5_best[13] && signed'(stage5_best[12:0]) >= signed'(cfg_score_min)
                        && (!stage5_runner_up[13] || margin >= {1'b0, cfg_margin_min});
  assign result_index = {stage5_band, stage5_mark};

  // Every reader of the acceptance takes it from this hook, where the metal revision's band mask enters.
  hook_and u_accept_hook (
    .a (accept_term),
    .b (1'b1),
    .y (accept)
  );

  // PIPELINE VALIDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_done  <= 1'b0;
      stage5_done  <= 1'b0;
    end else begin
      stage1_valid <= sc_valid && !frame_abort;
      stage2_valid <= stage1_valid && !frame_abort;
      stage3_valid <= stage2_valid && !frame_abort;
      stage4_done  <= stage3_valid && stage3_last && !frame_abort;
      stage5_done  <= stage4_done && !frame_abort;
    end
  end

  // MEASUREMENT QUEUE
  // A marking holds a queue place from its first score until its result, so an
  // accepted result always finds room and the correlator waits instead.
  logic [17:0] entry [4];
  logic [1:0]  head;
  logic [2:0]  count;
  logic [2:0]  open_markings;
  logic        push;
  logic        pop;
  logic [2:0]  count_next;
  logic [2:0]  open_next;
  logic [1:0]  tail;

  assign push       = stage5_done && accept;
  assign pop        = mq_pop && count != 3'd0;
  assign count_next = count + 3'(push) - 3'(pop);
  assign open_next  = open_markings + 3'(sc_valid && sc_first) - 3'(stage5_done);
  assign tail       = head + count[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head          <= '0;
      count         <= '0;
      open_markings <= '0;
      pk_ready      <= 1'b1;
    end else if (frame_abort) begin
      head          <= '0;
      count         <= '0;
      open_markings <= '0;
      pk_ready      <= 1'b1;
    end else begin
      head          <= head + 2'(pop);
      count         <= count_next;
      open_markings <= open_next;
      pk_ready      <= 4'(count_next) + 4'(open_next) < 4'd4;
    end
  end

  // Every result is written at the tail, a rejected one too, so the gate needs no acceptance test. The
  // tail place is free then, because a marking in flight keeps the queue below four entries, and a
  // rejected result is never counted in.
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic        entry_clk;
    logic [17:0] word_q;

    cg_icg u_entry_gate (
      .clk     (clk),
      .en      (stage5_done && tail == 2'(e)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= {stage5_band, stage5_mark, stage5_z};
    end

    assign entry[e] = word_q;
  end

  assert property (@(posedge clk) disable iff (!rst_n) !stage5_done || count != 3'd4 || pop);

  assign mq_valid = count != 3'd0;
  assign mq_band  = entry[head][17:15];
  assign mq_mark  = entry[head][14:13];
  assign mq_col   = entry[head][12:0];

  // FRAME RESULTS
  // A result or collision in the cycle of res_clear belongs to the next record. The valid and accept bits
  // share one gate and keep a select for their index.
  logic result_clk;

  cg_icg u_result_gate (
    .clk     (clk),
    .en      (res_clear || stage5_done),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid  <= '0;
      res_accept <= '0;
    end else begin
      if (res_clear) begin
        res_valid  <= '0;
        res_accept <= '0;
      end
      if (stage5_done) begin
        res_valid[result_index]  <= stage5_best[13];
        res_accept[result_index] <= accept;
      end
    end
  end

  // one field a marking, selected by compare to keep every reader's index width the same
  for (genvar k = 0; k < 4; k++) begin : g_bottom
    logic        bottom_clk;
    logic        bottom_write;
    logic [15:0] col_q;
    logic [15:0] score_q;

    assign bottom_write = stage5_done && stage5_band == 3'd5 && stage5_mark == 2'(k);

    // The gate is open in reset too, because the score's reset value is not zero and a simulation may
    // start in reset with no edge of it.
    cg_icg u_bottom_gate (
      .clk     (clk),
      .en      (res_clear || bottom_write || !rst_n),
      .test_en (scan_en),
      .gclk    (bottom_clk)
    );

    always_ff @(posedge bottom_clk or negedge rst_n) begin
      if (!rst_n) begin
        col_q   <= 16'd0;
        score_q <= 16'h8000;
      end else if (bottom_write) begin
        col_q   <= stage5_best[13] ? 16'(signed'(stage5_z)) : 16'd0;
        score_q <= stage5_best[13] ? 16'(signed'(stage5_best[12:0])) : 16'h8000;
      end else begin
        col_q   <= 16'd0;
        score_q <= 16'h8000;
      end
    end

    assign res_bottom_col[16*k +: 16]   = col_q;
    assign res_bottom_score[16*k +: 16] = score_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_collide <= 1'b0;
    end else begin
      res_collide <= rd_collide || (res_collide && !res_clear);
    end
  end

endmodule
