// Band-completion trace: bound into rmt_top by `make band-trace`, never part of the design or of sign-off's
// bench. It prints, in core cycles counted from the first core edge, the events that make up the workload's
// band work: the last pixel of each band and the band's completion, the first and last beats of each marking of
// band 5, the record capture, the status toggle, the APB domain's update of LAST and every completed read of
// LAST.
module band_trace (
  input logic        clk,
  input logic        pclk,
  input logic        pix_tvalid,
  input logic        pix_tready,
  input logic [5:0]  band_done,
  input logic        sc_valid,
  input logic        sc_first,
  input logic        sc_last,
  input logic [2:0]  sc_band,
  input logic        rec_capture,
  input logic        stat_toggle,
  input logic        stat_event,
  input logic        apb_psel,
  input logic        apb_penable,
  input logic        apb_pready,
  input logic        apb_pwrite,
  input logic [15:0] apb_paddr,
  input logic [31:0] apb_prdata
);
  int cycle = 0;
  int last_pixel = -1;
  logic toggle_q = 0;

  always @(posedge clk) begin
    if (pix_tvalid && pix_tready) begin
      last_pixel = cycle;
    end
    if (band_done != 6'd0) begin
      $display("TRACE %0d band_done %0d last_pixel %0d", cycle, $clog2(band_done), last_pixel);
    end
    if (sc_valid && sc_first && sc_band == 3'd5) begin
      $display("TRACE %0d first_beat 5", cycle);
    end
    if (sc_valid && sc_last && sc_band == 3'd5) begin
      $display("TRACE %0d last_beat 5", cycle);
    end
    if (rec_capture) begin
      $display("TRACE %0d capture", cycle);
    end
    if (stat_toggle !== toggle_q) begin
      $display("TRACE %0d stat_toggle", cycle);
    end
    toggle_q <= stat_toggle;
    cycle <= cycle + 1;
  end

  always @(posedge pclk) begin
    if (stat_event) begin
      $display("TRACE %0d last_update", cycle);
    end
    if (apb_psel && apb_penable && apb_pready && !apb_pwrite && apb_paddr == 16'h000c) begin
      $display("TRACE %0d last_read %08h", cycle, apb_prdata);
    end
  end
endmodule

bind rmt_top band_trace u_band_trace (
  .clk         (clk),
  .pclk        (pclk),
  .pix_tvalid  (pix_tvalid),
  .pix_tready  (pix_tready),
  .band_done   (band_done),
  .sc_valid    (sc_valid),
  .sc_first    (sc_first),
  .sc_last     (sc_last),
  .sc_band     (sc_band),
  .rec_capture (rec_capture),
  .stat_toggle (u_apb.stat_toggle),
  .stat_event  (u_apb.stat_event),
  .apb_psel    (apb_psel),
  .apb_penable (apb_penable),
  .apb_pready  (apb_pready),
  .apb_pwrite  (apb_pwrite),
  .apb_paddr   (apb_paddr),
  .apb_prdata  (apb_prdata)
);
