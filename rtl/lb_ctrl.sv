// Line-buffer control: capture writes, correlator reads and debug reads of the twelve macros.
module lb_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [71:0] cfg_band_rows,
  input  logic [11:0] cfg_width,
  input  logic [11:0] line_row,
  input  logic        line_step,
  input  logic        wr_valid,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        wr_last,
  input  logic        wr_fend,
  output logic [5:0]  band_done,
  output logic        frame_end,
  input  logic        rd_req,
  input  logic [2:0]  rd_band,
  input  logic [8:0]  rd_addr0,
  input  logic [8:0]  rd_addr1,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  output logic        rd_collide,
  input  logic        dbg_req,
  input  logic [3:0]  dbg_macro,
  input  logic [8:0]  dbg_addr,
  output logic        dbg_ack,
  output logic [31:0] dbg_rdata
);

  // CAPTURE ROW
  // line_row holds a word's row from the cycle before its last pixel is accepted, so the row is registered
  // here and compared in the next stage, and the match still meets the word's wr_valid. The row-offset
  // change moves capture_row alone and leaves the compares behind it as they are. Both stages load with
  // every pixel of the ingest stage, which is enough because the row only changes with a pixel and every
  // word's last pixel loads the match.
  logic row_clk;

  cg_icg u_row_gate (
    .clk     (clk),
    .en      (line_step),
    .test_en (scan_en),
    .gclk    (row_clk)
  );

  logic [11:0] capture_row;

  always_ff @(posedge row_clk) begin
    capture_row <= line_row;
  end

  // CAPTURE COMPARE
  // The second row's increment stays on the static shadow side, off the row path.
  logic [11:0] second_row [6];
  logic [11:0] row_hit;

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      second_row[b]  = cfg_band_rows[12*b +: 12] + 12'd1;
      row_hit[2*b]   = capture_row == cfg_band_rows[12*b +: 12];
      row_hit[2*b+1] = capture_row == second_row[b];
    end
  end

  // ROW MATCH
  logic [11:0] row_match;

  always_ff @(posedge row_clk) begin
    row_match <= row_hit;
  end

  // WRITE ENABLES AND BAND EVENTS
  logic [11:0] write_en;
  logic [8:0]  write_addr;
  logic [31:0] write_data;
  logic [5:0]  band_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en  <= 12'd0;
      band_done <= 6'd0;
      frame_end <= 1'b0;
    end else begin
      write_en  <= row_match & {12{wr_valid}};
      frame_end <= wr_fend;
      for (int b = 0; b < 6; b++) begin
        band_done[b] <= row_match[2*b+1] & wr_last;
      end
    end
  end

  // The write bus is taken only with a beat, so the macros see it unchanged between writes.
  logic write_clk;

  cg_icg u_write_gate (
    .clk     (clk),
    .en      (wr_valid),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= wr_addr;
    write_data <= wr_data;
  end

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      band_written[b] = write_en[2*b] | write_en[2*b+1];
    end
  end

  // READ REQUEST
  logic       req_valid;
  logic [2:0] req_band;
  logic [8:0] req_addr0;
  logic [8:0] req_addr1;
  logic [5:0] req_band_hot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= rd_req;
    end
  end

  logic request_clk;

  cg_icg u_request_gate (
    .clk     (clk),
    .en      (rd_req),
    .test_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_band  <= rd_band;
    req_addr0 <= rd_addr0;
    req_addr1 <= rd_addr1;
  end

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      req_band_hot[b] = req_valid & (req_band == 3'(b));
    end
  end

  // READ ISSUE, ONE SET PER CHANNEL
  logic       issue_valid;
  logic [5:0] issue_band;
  logic [1:0] issue_chan;
  logic [8:0] issue_addr0 [2];
  logic [8:0] issue_addr1 [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_band  <= 6'd0;
    end else begin
      issue_valid <= req_valid;
      issue_band  <= req_band_hot;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_issue
    logic       issue_clk;
    logic [8:0] addr0_q;
    logic [8:0] addr1_q;

    cg_icg u_issue_gate (
      .clk     (clk),
      .en      (|req_band_hot[3*c +: 3]),
      .test_en (scan_en),
      .gclk    (issue_clk)
    );

    always_ff @(posedge issue_clk) begin
      addr0_q <= req_addr0;
      addr1_q <= req_addr1;
    end

    assign issue_addr0[c] = addr0_q;
    assign issue_addr1[c] = addr1_q;
  end

  assign issue_chan[0] = |issue_band[2:0];
  assign issue_chan[1] = |issue_band[5:3];

  // DEBUG REQUEST
  logic        dbg_pending;
  logic [11:0] dbg_hot;
  logic [8:0]  dbg_word;
  logic [11:0] dbg_issue;
  logic        dbg_null;
  logic        dbg_go;
  logic        dbg_half;
  logic        dbg_chan;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dbg_pending <= 1'b0;
    end else if (dbg_req) begin
      dbg_pending <= 1'b1;
    end else if (dbg_go) begin
      dbg_pending <= 1'b0;
    end
  end

  logic dbg_clk;

  cg_icg u_dbg_gate (
    .clk     (clk),
    .en      (dbg_req),
    .test_en (scan_en),
    .gclk    (dbg_clk)
  );

  always_ff @(posedge dbg_clk) begin
    dbg_word <= dbg_addr;
    for (int m = 0; m < 12; m++) begin
      dbg_hot[m] <= (dbg_macro == 4'(m));
    end
  end

  // The debug read takes a slot in which its macro is not written and its
  // channel is not read, so it never meets correlator data in the merge register.
  always_comb begin
    for (int m = 0; m < 12; m++) begin
      dbg_issue[m] = dbg_pending & dbg_hot[m] & ~write_en[m] & ~issue_chan[m/6];
    end
  end

  assign dbg_null = dbg_pending & ~(|dbg_hot);
  assign dbg_go   = (|dbg_issue) | dbg_null;
  assign dbg_half = dbg_hot[1] | dbg_hot[3] | dbg_hot[5] | dbg_hot[7] | dbg_hot[9] | dbg_hot[11];
  assign dbg_chan = |dbg_hot[11:6];

  // MACROS
  logic [11:0] sram_men;
  logic [11:0] sram_wen;
  logic [11:0] sram_ren;
  logic [8:0]  sram_addr [12];
  logic [31:0] sram_dout [12];
  logic [8:0]  read_addr [12];

  always_comb begin
    for (int m = 0; m < 12; m++) begin
      read_addr[m] = (m % 2 == 1) ? issue_addr1[m/6] : issue_addr0[m/6];
      sram_men[m]  = ~test_mode & (write_en[m] | issue_band[m/2] | dbg_issue[m]);
      sram_wen[m]  = write_en[m];
      sram_ren[m]  = ~write_en[m] & (issue_band[m/2] | dbg_issue[m]);
      sram_addr[m] = write_en[m] ? write_addr : (issue_chan[m/6] ? read_addr[m] : dbg_word);
    end
  end

  for (genvar m = 0; m < 12; m++) begin : g_macro
    lb_sram u_sram (
      .clk  (clk),
      .men  (sram_men[m]),
      .wen  (sram_wen[m]),
      .ren  (sram_ren[m]),
      .addr (sram_addr[m]),
      .din  (write_data),
      .dout (sram_dout[m])
    );
  end

  // MACRO STAGE
  logic       macro_valid;
  logic       macro_collide;
  logic [5:0] macro_read;
  logic [1:0] macro_chan;
  logic       macro_dbg;
  logic       macro_dbg_null;
  logic       macro_dbg_half;
  logic       macro_dbg_chan;
  logic [5:0] band_read;

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      band_read[b] = (issue_band[b] & ~band_written[b]) | dbg_issue[2*b] | dbg_issue[2*b+1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_valid    <= 1'b0;
      macro_collide  <= 1'b0;
      macro_read     <= 6'd0;
      macro_chan     <= 2'd0;
      macro_dbg      <= 1'b0;
      macro_dbg_null <= 1'b0;
      macro_dbg_half <= 1'b0;
      macro_dbg_chan <= 1'b0;
    end else begin
      macro_valid    <= issue_valid;
      macro_collide  <= |(issue_band & band_written);
      macro_read     <= band_read;
      macro_chan     <= issue_chan;
      macro_dbg      <= dbg_go;
      macro_dbg_null <= dbg_null;
      macro_dbg_half <= dbg_half;
      macro_dbg_chan <= dbg_chan;
    end
  end

  // CAPTURE FLOPS AT THE MACRO PINS
  // DOUT goes straight into these flops because it arrives late in the cycle.
  logic [5:0]  capture_clk;
  logic [63:0] capture [6];

  for (genvar b = 0; b < 6; b++) begin : g_band
    cg_icg u_capture_gate (
      .clk     (clk),
      .en      (macro_read[b]),
      .test_en (scan_en),
      .gclk    (capture_clk[b])
    );

    logic [63:0] word;

    always_ff @(posedge capture_clk[b]) begin
      word <= {sram_dout[2*b+1], sram_dout[2*b]};
    end

    assign capture[b] = word;
  end

  logic       cap_valid;
  logic       cap_collide;
  logic [5:0] cap_read;
  logic [1:0] cap_chan;
  logic       cap_dbg;
  logic       cap_dbg_null;
  logic       cap_dbg_half;
  logic       cap_dbg_chan;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_valid    <= 1'b0;
      cap_collide  <= 1'b0;
      cap_read     <= 6'd0;
      cap_chan     <= 2'd0;
      cap_dbg      <= 1'b0;
      cap_dbg_null <= 1'b0;
      cap_dbg_half <= 1'b0;
      cap_dbg_chan <= 1'b0;
    end else begin
      cap_valid    <= macro_valid;
      cap_collide  <= macro_collide;
      cap_read     <= macro_read;
      cap_chan     <= macro_chan;
      cap_dbg      <= macro_dbg;
      cap_dbg_null <= macro_dbg_null;
      cap_dbg_half <= macro_dbg_half;
      cap_dbg_chan <= macro_dbg_chan;
    end
  end

  // CHANNEL MERGE
  logic [63:0] merge [2];
  logic [1:0]  merge_chan;
  logic        merge_dbg;
  logic        merge_dbg_null;
  logic        merge_dbg_half;
  logic        merge_dbg_chan;

  // The merge registers load in every cycle after a read, also after a read that met a capture write, for
  // which they load zero. They are read in no other cycle, so their clock stops in between.
  logic merge_clk;

  cg_icg u_merge_gate (
    .clk     (clk),
    .en      (|cap_chan || |cap_read),
    .test_en (scan_en),
    .gclk    (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    for (int c = 0; c < 2; c++) begin
      merge[c] <= ({64{cap_read[3*c]}} & capture[3*c])
                | ({64{cap_read[3*c+1]}} & capture[3*c+1])
                | ({64{cap_read[3*c+2]}} & capture[3*c+2]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid       <= 1'b0;
      rd_collide     <= 1'b0;
      merge_chan     <= 2'd0;
      merge_dbg      <= 1'b0;
      merge_dbg_null <= 1'b0;
      merge_dbg_half <= 1'b0;
      merge_dbg_chan <= 1'b0;
    end else begin
      rd_valid       <= cap_valid;
      rd_collide     <= cap_collide;
      merge_chan     <= cap_chan;
      merge_dbg      <= cap_dbg;
      merge_dbg_null <= cap_dbg_null;
      merge_dbg_half <= cap_dbg_half;
      merge_dbg_chan <= cap_dbg_chan;
    end
  end

  assign rd_data = ({64{merge_chan[0]}} & merge[0]) | ({64{merge_chan[1]}} & merge[1]);

  // DEBUG RESULT
  logic [63:0] dbg_merge;

  assign dbg_merge = merge_dbg_chan ? merge[1] : merge[0];

  logic result_clk;

  cg_icg u_result_gate (
    .clk     (clk),
    .en      (merge_dbg),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dbg_ack <= 1'b0;
    end else begin
      dbg_ack <= merge_dbg;
    end
  end

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      dbg_rdata <= 32'd0;
    end else begin
      dbg_rdata <= merge_dbg_null ? 32'd0 : (merge_dbg_half ? dbg_merge[63:32] : dbg_merge[31:0]);
    end
  end

endmodule
