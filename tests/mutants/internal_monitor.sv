`timescale 1ns/1ps
module internal_monitor;

  integer figures;
  string path;

  // PEAK SELECT
  longint ready_low = 0;

  always @(posedge rmt_tb.dut.clk) begin
    if (rmt_tb.dut.pk_ready !== 1'b1) ready_low++;
  end

  // FILTER PROGRAMS
  // A program's length counts the cycles with running high, its end cycle included. A program cut by a
  // core reset is not counted.
  int length = 0;
  bit update = 1'b0;
  int count [2] = '{0, 0};
  longint update_over = 0;
  int shortest [2] = '{0, 0};
  int longest [2] = '{0, 0};

  always @(posedge rmt_tb.dut.clk) begin
    if (rmt_tb.dut.u_kf.start_frame === 1'b1) update = 1'b0;
    if (rmt_tb.dut.u_kf.start_update === 1'b1) update = 1'b1;
    if (rmt_tb.dut.u_kf.running !== 1'b1) begin
      length = 0;
    end else begin
      length++;
      if (rmt_tb.dut.u_kf.program_done === 1'b1) begin
        if (count[update] == 0 || length < shortest[update]) shortest[update] = length;
        if (length > longest[update]) longest[update] = length;
        if (update && length >= 96) update_over++;
        count[update]++;
        length = 0;
      end
    end
  end

  // END INSTRUCTION WAITS
  // Cycles in which an end instruction waits for the multiplier and the divider: in all, with stage 1 of
  // the multiplier busy, and with only stage 1 or only stage 4 busy.
  longint end_wait = 0;
  longint stage1_busy = 0;
  longint stage1_alone = 0;
  longint stage4_alone = 0;
  logic [1:5] busy;

  always @(posedge rmt_tb.dut.clk) begin
    for (int stage = 1; stage <= 5; stage++) busy[stage] = rmt_tb.dut.u_kf.tag_valid[stage] === 1'b1;
    if (rmt_tb.dut.u_kf.running === 1'b1 && rmt_tb.dut.u_kf.ir.kind === 2'd3
        && rmt_tb.dut.u_kf.drained !== 1'b1) begin
      end_wait++;
      if (busy[1]) stage1_busy++;
      if (busy == 5'b10000 && rmt_tb.dut.u_kf.recip_busy !== 1'b1) stage1_alone++;
      if (busy == 5'b00010 && rmt_tb.dut.u_kf.recip_busy !== 1'b1) stage4_alone++;
    end
  end

  // RULES
  // Breaks of the specification's internal rules: pk_ready against the queue's entries and the places that
  // markings hold, a scalar update not idle within 96 cycles of its mq_pop, a program that ends with an
  // operation in the multiplier or the divider, and a valid bit set while the core reset is asserted. A
  // program's length starts in the cycle after mq_pop, and the filter is idle in the cycle after its end.
  int held = 0;
  longint ready_wrong = 0;
  longint end_busy = 0;
  longint reset_valid = 0;
  logic [23:0] entry_valid;

  for (genvar i = 0; i < 24; i++) begin : g_entry
    assign entry_valid[i] = rmt_tb.dut.u_kf.u_proj.g_entry[i].entry_valid;
  end

  always @(posedge rmt_tb.dut.clk) begin
    if (rmt_tb.dut.core_rst_n === 1'b1) begin
      if (rmt_tb.dut.pk_ready !== (int'(rmt_tb.dut.u_peak.count) + held < 4)) ready_wrong++;
      if (rmt_tb.dut.u_kf.program_done === 1'b1 && (rmt_tb.dut.u_kf.recip_busy !== 1'b0
          || rmt_tb.dut.u_kf.tag_valid[1] !== 1'b0 || rmt_tb.dut.u_kf.tag_valid[2] !== 1'b0
          || rmt_tb.dut.u_kf.tag_valid[3] !== 1'b0 || rmt_tb.dut.u_kf.tag_valid[4] !== 1'b0
          || rmt_tb.dut.u_kf.tag_valid[5] !== 1'b0)) end_busy++;
    end else if (rmt_tb.dut.core_rst_n === 1'b0) begin
      if (entry_valid !== '0 || rmt_tb.dut.u_corr.window_valid !== 1'b0 || rmt_tb.dut.u_corr.lane_valid !== 1'b0
          || rmt_tb.dut.sc_valid !== 1'b0) reset_valid++;
    end
    if (rmt_tb.dut.core_rst_n !== 1'b1 || rmt_tb.dut.sof_evt === 1'b1) begin
      held = 0;
    end else begin
      held = held + int'(rmt_tb.dut.sc_valid === 1'b1 && rmt_tb.dut.sc_first === 1'b1)
                  - int'(rmt_tb.dut.u_peak.stage5_done === 1'b1);
    end
  end

  final begin
    if (!$value$plusargs("internal_out=%s", path)) path = "internal.txt";
    figures = $fopen(path, "w");
    $fwrite(figures, "pk_ready_low %0d\n", ready_low);
    $fwrite(figures, "frame_programs %0d %0d %0d\n", count[0], shortest[0], longest[0]);
    $fwrite(figures, "update_programs %0d %0d %0d\n", count[1], shortest[1], longest[1]);
    $fwrite(figures, "end_wait %0d %0d %0d %0d\n", end_wait, stage1_busy, stage1_alone, stage4_alone);
    $fwrite(figures, "rules %0d %0d %0d %0d\n", ready_wrong, update_over, end_busy, reset_valid);
    $fclose(figures);
  end

endmodule

bind rmt_tb internal_monitor internal_monitor ();
