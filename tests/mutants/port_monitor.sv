`timescale 1ns/1ps
module port_monitor (
  input logic        clk,
  input logic        pclk,
  input logic        pix_tready,
  input logic        rec_tvalid,
  input logic        rec_tlast,
  input logic [63:0] rec_tdata,
  input logic [7:0]  scan_out,
  input logic        apb_pready,
  input logic        apb_pslverr,
  input logic [31:0] apb_prdata
);

  integer trace;
  string path;
  longint core_edges = 0;
  longint apb_edges = 0;

  initial begin
    if (!$value$plusargs("port_trace=%s", path)) path = "ports.trace";
    trace = $fopen(path, "w");
  end

  always @(posedge clk) core_edges++;
  always @(posedge pclk) apb_edges++;

  // CORE OUTPUTS
  // Each group is sampled at the falling edge of its clock, where every output has settled, so that the
  // trace does not depend on the order of events at the rising edge.
  logic [74:0] core_now, core_last;
  logic core_first = 1'b1;

  assign core_now = {pix_tready, rec_tvalid, rec_tlast, rec_tdata, scan_out};

  always @(negedge clk) begin
    if (core_first || core_now !== core_last) begin
      $fwrite(trace, "clk %0d %.3f pix_tready=%b rec_tvalid=%b rec_tlast=%b rec_tdata=%h scan_out=%h\n",
              core_edges, $realtime, pix_tready, rec_tvalid, rec_tlast, rec_tdata, scan_out);
    end
    core_last = core_now;
    core_first = 1'b0;
  end

  // APB OUTPUTS
  logic [33:0] apb_now, apb_last;
  logic apb_first = 1'b1;

  assign apb_now = {apb_pready, apb_pslverr, apb_prdata};

  always @(negedge pclk) begin
    if (apb_first || apb_now !== apb_last) begin
      $fwrite(trace, "pclk %0d %.3f apb_pready=%b apb_pslverr=%b apb_prdata=%h\n",
              apb_edges, $realtime, apb_pready, apb_pslverr, apb_prdata);
    end
    apb_last = apb_now;
    apb_first = 1'b0;
  end

  final begin
    $fwrite(trace, "end clk %0d pclk %0d %.3f\n", core_edges, apb_edges, $realtime);
    $fclose(trace);
  end

endmodule

bind rmt_top port_monitor port_monitor (.*);
