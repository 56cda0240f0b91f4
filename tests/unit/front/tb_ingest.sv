// Ingest bench: packing, write bus, line row, frame end, start of frame and stream faults.
`timescale 1ns/1ps
module tb_ingest;

  // CLOCK AND RESET
  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #4.2085 clk = ~clk;

  logic [7:0]  pix_tdata  = 8'd0;
  logic        pix_tvalid = 1'b0;
  logic        pix_tuser  = 1'b0;
  logic        pix_tlast  = 1'b0;
  logic        pix_tready;
  logic [11:0] cfg_width  = 12'd16;
  logic [11:0] cfg_height = 12'd6;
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

  string bad;
  int    errors = 0;
  int    checks = 0;
  int    words  = 0;
  int    fends  = 0;
  int    sof_faults = 0;
  int    len_faults = 0;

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
    bit          valid;
    logic [11:0] row;
    logic [8:0]  addr;
    logic [31:0] data;
    bit          last;
    bit          fend;
  } bus_t;

  bus_t       exp_bus [int];
  bit         exp_sof [int];
  bit         exp_sof_fault [int];
  bit         exp_len_fault [int];
  logic [7:0] line [4096];

  int cyc      = 0;
  logic [11:0] row_seen = 12'hFFF;  // line_row at the previous edge
  int col      = 0;
  int row      = 4095;
  bit framed   = 0;
  int released = -1;

  always @(posedge clk) begin
    cyc++;

    if (!rst_n) begin
      check(!pix_tready, "pix_tready high in reset");
      col      = 0;
      row      = 4095;
      framed   = 0;
      released = -1;
      exp_bus.delete();
      exp_sof.delete();
      exp_sof_fault.delete();
      exp_len_fault.delete();
    end else begin
      if (released < 0) begin
        released = cyc;
      end
      check(pix_tready == (cyc > released), "pix_tready one cycle after reset release");

      // outputs due at this edge
      begin : outputs
        bus_t e;
        e = exp_bus.exists(cyc) ? exp_bus[cyc] : '{default: 0};
        check(wr_valid == e.valid, $sformatf("wr_valid %b expected %b at edge %0d", wr_valid, e.valid, cyc));
        check(wr_last == e.last, "wr_last");
        check(wr_fend == e.fend, "wr_fend");
        if (e.valid) begin
          check(row_seen == e.row && wr_addr == e.addr, $sformatf("row %0d word %0d expected row %0d word %0d", row_seen, wr_addr, e.row, e.addr));
          check(wr_data == e.data, $sformatf("word %h expected %h", wr_data, e.data));
          words++;
        end
        fends += wr_fend ? 1 : 0;
        check(sof_evt == exp_sof.exists(cyc), "sof_evt the cycle after the start of frame");
        check(flt_sof_in_line == exp_sof_fault.exists(cyc), "flt_sof_in_line");
        check(flt_line_len == exp_len_fault.exists(cyc), "flt_line_len");
        sof_faults += flt_sof_in_line ? 1 : 0;
        len_faults += flt_line_len ? 1 : 0;
        exp_bus.delete(cyc);
      end

      // accepted beat
      if (pix_tvalid && pix_tready) begin
        bus_t e;
        int   width;
        int   height;
        width  = int'(cfg_width);
        height = int'(cfg_height);
        e = '{default: 0};
        if (pix_tuser) begin
          exp_sof[cyc + 1] = 1;
          if (framed && col != 0) begin
            exp_sof_fault[cyc + 2] = 1;
          end
          col    = 0;
          row    = 0;
          framed = 1;
        end
        line[col] = pix_tdata;
        if (framed && col % 4 == 3 && col < width && row < height) begin
          e.valid = 1;
          e.row   = 12'(bad == "row" ? row + 1 : row);
          e.addr  = 9'(col / 4);
          e.data  = {line[col], line[col-1], line[col-2], line[col-3]};
          if (bad == "pack") begin
            e.data = {line[col-3], line[col-2], line[col-1], line[col]};
          end
          e.last  = (col == width - 1);
        end
        if (framed && pix_tlast && row == height - 1) begin
          e.fend = (bad != "fend");
        end
        exp_bus[cyc + 2] = e;
        if (framed && (pix_tlast != (col == width - 1)) && bad != "length") begin
          exp_len_fault[cyc + 2] = 1;
        end
        if (pix_tlast) begin
          col = 0;
          row = (row == 4095) ? 4095 : row + 1;
        end else begin
          col = (col == 4095) ? 4095 : col + 1;
        end
      end
    end
    row_seen = line_row;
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

  // a row of length pixels, with pix_tlast on the last unless dropped
  task automatic row_of(input int length, input bit first, input bit with_last);
    for (int c = 0; c < length; c++) begin
      beat(8'($urandom), first && c == 0, with_last && c == length - 1);
    end
    repeat ($urandom_range(5)) @(posedge clk);
  endtask

  task automatic frame(input int rows);
    for (int r = 0; r < rows; r++) begin
      row_of(int'(cfg_width), r == 0, 1);
    end
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("bad=%s", bad)) begin
      bad = "";
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // stream joined mid-frame: nothing written, nothing flagged
    row_of(7, 0, 1);
    row_of(16, 0, 1);

    // ordinary frames with rows beyond the active height
    frame(8);
    frame(6);

    // short row, long row, long row merged with the next, start of frame inside a row
    row_of(16, 1, 1);
    row_of(12, 0, 1);
    row_of(20, 0, 1);
    row_of(16, 0, 0);
    row_of(16, 0, 1);
    row_of(9, 0, 0);
    frame(6);

    // widest row, then a frame whose height is reached by a short last row
    repeat (4) @(posedge clk);
    cfg_width  <= 12'd2048;
    cfg_height <= 12'd2;
    repeat (2) @(posedge clk);
    frame(2);
    repeat (4) @(posedge clk);
    cfg_width  <= 12'd16;
    cfg_height <= 12'd3;
    repeat (2) @(posedge clk);
    row_of(16, 1, 1);
    row_of(16, 0, 1);
    row_of(10, 0, 1);
    row_of(16, 0, 1);

    // reset in the middle of a row
    fork
      row_of(16, 1, 1);
      begin
        repeat (9) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    row_of(16, 0, 1);
    frame(3);
    repeat (5) @(posedge clk);

    $display("words %0d frame ends %0d faults %0d %0d", words, fends, sof_faults, len_faults);
    check(words > 500 && fends == 6 && sof_faults == 1 && len_faults == 6, "coverage of the run");
    if (errors == 0) begin
      $display("PASS tb_ingest (%0d checks)", checks);
      $finish;
    end else begin
      $display("FAIL tb_ingest (%0d errors in %0d checks)", errors, checks);
      $fatal(1);
    end
  end

  initial begin
    #2ms;
    $display("FAIL tb_ingest watchdog");
    $fatal(1);
  end

endmodule
