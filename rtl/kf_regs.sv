// Filter register file of state, covariance, marking offsets, band geometry and scratch words.
module kf_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [23:0] wr_data,
  input  logic        init,          // restart: state zero, covariance diag(P0)
  input  logic [23:0] init_p00,
  input  logic [23:0] init_p11,
  input  logic [23:0] init_p22,
  input  logic [23:0] init_p33,
  input  logic [6:0]  rd_a_addr,
  output logic [23:0] rd_a_data,
  input  logic [6:0]  rd_b_addr,
  output logic [23:0] rd_b_data,
  input  logic [3:0]  rd_c_addr,     // state and covariance only
  output logic [23:0] rd_c_data,
  output logic [23:0] st_x0,
  output logic [23:0] st_x1,
  output logic [23:0] st_x2,
  output logic [23:0] st_x3,
  output logic [23:0] st_p00,
  output logic [23:0] st_p11,
  output logic [23:0] st_p22,
  output logic [23:0] st_p33
);

  // Address map: 0x00-0x0D state and covariance, 0x10-0x1A scratch,
  // 0x20-0x23 marking offsets, 0x40-0x56 band geometry {band, slot}, slots 0 to 2.
  // Port A reaches all but the band geometry, port B only scratch and band geometry.
  localparam int BANK_SIZE    = 14;
  localparam int SCRATCH_SIZE = 11;
  localparam int OFFSET_SIZE  = 4;
  localparam int BANDS        = 6;
  localparam int SLOTS        = 3;

  logic [23:0] bank [BANK_SIZE];
  logic [23:0] scratch [SCRATCH_SIZE];
  logic [23:0] offset [OFFSET_SIZE];
  logic [23:0] band [BANDS][SLOTS];

  // STATE AND COVARIANCE
  // Each register has its own clock gate, so no flop needs a hold multiplexer.
  logic [23:0] bank_init [BANK_SIZE];

  always_comb begin
    for (int i = 0; i < BANK_SIZE; i++) begin
      bank_init[i] = '0;
    end
    bank_init[4]  = init_p00;
    bank_init[8]  = init_p11;
    bank_init[11] = init_p22;
    bank_init[13] = init_p33;
  end

  for (genvar i = 0; i < BANK_SIZE; i++) begin : g_bank
    logic gclk;
    logic enable;

    assign enable = init || (wr_en && wr_addr == 7'(i));

    cg_icg u_cg (
      .clk     (clk),
      .en      (enable),
      .test_en (test_en),
      .gclk    (gclk)
    );

    logic [23:0] word;

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= init ? bank_init[i] : wr_data;
      end
    end

    assign bank[i] = word;
  end

  // SCRATCH
  for (genvar i = 0; i < SCRATCH_SIZE; i++) begin : g_scratch
    logic gclk;

    cg_icg u_cg (
      .clk     (clk),
      .en      (wr_en && wr_addr == 7'(16 + i)),
      .test_en (test_en),
      .gclk    (gclk)
    );

    logic [23:0] word;

    always_ff @(posedge gclk) begin
      word <= wr_data;
    end

    assign scratch[i] = word;
  end

  // MARKING OFFSETS
  for (genvar i = 0; i < OFFSET_SIZE; i++) begin : g_offset
    logic gclk;

    cg_icg u_cg (
      .clk     (clk),
      .en      (wr_en && wr_addr == 7'(32 + i)),
      .test_en (test_en),
      .gclk    (gclk)
    );

    logic [23:0] word;

    always_ff @(posedge gclk) begin
      word <= wr_data;
    end

    assign offset[i] = word;
  end

  // BAND GEOMETRY
  for (genvar b = 0; b < BANDS; b++) begin : g_band
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic gclk;

      cg_icg u_cg (
        .clk     (clk),
        .en      (wr_en && wr_addr == 7'(64 + 4 * b + s)),
        .test_en (test_en),
        .gclk    (gclk)
      );

      logic [23:0] word;

      always_ff @(posedge gclk) begin
        word <= wr_data;
      end

      assign band[b][s] = word;
    end
  end

  // READ PORTS
  logic [23:0] bank_word;
  logic [23:0] offset_word;
  logic [23:0] scratch_a_word;
  logic [23:0] scratch_b_word;
  logic [23:0] band_b_word;
  logic [2:0]  band_index;
  logic [1:0]  slot_index;

  // out-of-range addresses read entry 0 and are then replaced by zero, so no index leaves its array
  assign bank_word      = rd_a_addr[3:0] < 4'(BANK_SIZE) ? bank[rd_a_addr[3:0] < 4'(BANK_SIZE) ? rd_a_addr[3:0] : 4'd0] : 24'd0;
  assign offset_word    = offset[rd_a_addr[1:0]];
  assign scratch_a_word = rd_a_addr[3:0] < 4'(SCRATCH_SIZE) ? scratch[rd_a_addr[3:0] < 4'(SCRATCH_SIZE) ? rd_a_addr[3:0] : 4'd0] : 24'd0;
  assign scratch_b_word = rd_b_addr[3:0] < 4'(SCRATCH_SIZE) ? scratch[rd_b_addr[3:0] < 4'(SCRATCH_SIZE) ? rd_b_addr[3:0] : 4'd0] : 24'd0;
  assign band_index     = rd_b_addr[4:2] < 3'(BANDS) ? rd_b_addr[4:2] : 3'd0;
  assign slot_index     = rd_b_addr[1:0] < 2'(SLOTS) ? rd_b_addr[1:0] : 2'd0;
  assign band_b_word    = rd_b_addr[4:2] < 3'(BANDS) && rd_b_addr[1:0] < 2'(SLOTS)
                        ? band[band_index][slot_index] : 24'd0;

  always_comb begin
    case (rd_a_addr[6:4])
      3'd0:    rd_a_data = bank_word;
      3'd1:    rd_a_data = scratch_a_word;
      3'd2:    rd_a_data = offset_word;
      default: rd_a_data = '0;
    endcase
  end

  always_comb begin
    case (rd_b_addr[6:4])
      3'd1:    rd_b_data = scratch_b_word;
      3'd4,
      3'd5:    rd_b_data = band_b_word;
      default: rd_b_data = '0;
    endcase
  end
  assign rd_c_data = rd_c_addr < 4'(BANK_SIZE) ? bank[rd_c_addr] : 24'd0;

  // RECORD STATE
  assign st_x0  = bank[0];
  assign st_x1  = bank[1];
  assign st_x2  = bank[2];
  assign st_x3  = bank[3];
  assign st_p00 = bank[4];
  assign st_p11 = bank[8];
  assign st_p22 = bank[11];
  assign st_p33 = bank[13];

endmodule
