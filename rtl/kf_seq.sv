// Filter sequencer with the frame start handshake, the program ROM and the filter datapath.
module kf_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sof_evt,
  input  logic        snap_pending,
  output logic [1:0]  sof_waiting,
  output logic        sof_lost,
  output logic        cfg_req,
  input  logic        cfg_done,
  input  logic        cfg_updated,
  input  logic        cfg_enable,
  input  logic [11:0] cfg_width,
  input  logic [71:0] cfg_band_rows,
  input  logic [23:0] cfg_focal,
  input  logic [23:0] cfg_u0,
  input  logic [23:0] cfg_v0,
  input  logic [23:0] cfg_cam_height,
  input  logic [23:0] cfg_lane_width,
  input  logic [23:0] cfg_frame_dt,
  input  logic [23:0] cfg_speed,
  input  logic [23:0] cfg_yaw_rate,
  input  logic [23:0] cfg_q_y0,
  input  logic [23:0] cfg_q_psi,
  input  logic [23:0] cfg_q_c0,
  input  logic [23:0] cfg_q_c1,
  input  logic [23:0] cfg_meas_r,
  input  logic [23:0] cfg_p0_y0,
  input  logic [23:0] cfg_p0_psi,
  input  logic [23:0] cfg_p0_c0,
  input  logic [23:0] cfg_p0_c1,
  output logic        frame_track,
  output logic        proj_ready,
  output logic        kf_idle,
  input  logic [2:0]  pt_band,
  input  logic [1:0]  pt_mark,
  output logic [12:0] pt_col,
  output logic [3:0]  pt_slope,
  output logic        pt_valid,
  input  logic        mq_valid,
  input  logic [2:0]  mq_band,
  input  logic [1:0]  mq_mark,
  input  logic [12:0] mq_col,
  output logic        mq_pop,
  output logic        st_no_update,
  output logic        st_restart,
  output logic [23:0] st_x0,
  output logic [23:0] st_x1,
  output logic [23:0] st_x2,
  output logic [23:0] st_x3,
  output logic [23:0] st_p00,
  output logic [23:0] st_p11,
  output logic [23:0] st_p22,
  output logic [23:0] st_p33
);

  // INSTRUCTION FORMAT
  localparam logic [1:0] KIND_MUL  = 2'd0;
  localparam logic [1:0] KIND_RCP  = 2'd1;
  localparam logic [1:0] KIND_LOOP = 2'd2;
  localparam logic [1:0] KIND_END  = 2'd3;

  localparam logic [1:0] MODE_SET = 2'd0;
  localparam logic [1:0] MODE_ADD = 2'd1;
  localparam logic [1:0] MODE_SUB = 2'd2;
  localparam logic [1:0] MODE_NEG = 2'd3;

  localparam logic [1:0] GUARD_NONE = 2'd0;
  localparam logic [1:0] GUARD_TU   = 2'd1;   // skipped at a restart
  localparam logic [1:0] GUARD_GEO  = 2'd2;   // loop band 0 to 5
  localparam logic [1:0] GUARD_PRJ  = 2'd3;   // loop band 1 to 6

  localparam logic [1:0] BAND_FIXED    = 2'd0;
  localparam logic [1:0] BAND_LOOP     = 2'd1;
  localparam logic [1:0] BAND_PREVIOUS = 2'd2;
  localparam logic [1:0] BAND_QUEUE    = 2'd3;

  localparam logic MARK_FIXED = 1'b0;
  localparam logic MARK_QUEUE = 1'b1;

  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] mode;
    logic [6:0] dest;
    logic [6:0] src_a;
    logic [6:0] src_b;
    logic [5:0] shift;
    logic       use_exp;     // shift reduced by the reciprocal exponent
    logic       row_check;
    logic [1:0] guard;
    logic [1:0] band_sel;
    logic [2:0] band;
    logic       mark_sel;
    logic [1:0] mark;
  } instr_t;

  // ADDRESS MAP
  localparam logic [6:0] A_X0   = 7'h00;
  localparam logic [6:0] A_X1   = 7'h01;
  localparam logic [6:0] A_X2   = 7'h02;
  localparam logic [6:0] A_X3   = 7'h03;
  localparam logic [6:0] A_P00  = 7'h04;
  localparam logic [6:0] A_P01  = 7'h05;
  localparam logic [6:0] A_P02  = 7'h06;
  localparam logic [6:0] A_P03  = 7'h07;
  localparam logic [6:0] A_P11  = 7'h08;
  localparam logic [6:0] A_P12  = 7'h09;
  localparam logic [6:0] A_P13  = 7'h0a;
  localparam logic [6:0] A_P22  = 7'h0b;
  localparam logic [6:0] A_P23  = 7'h0c;
  localparam logic [6:0] A_P33  = 7'h0d;

  // scratch registers, shared by programs that never overlap
  localparam logic [6:0] A_FH   = 7'h10;
  localparam logic [6:0] A_Z3   = 7'h10;
  localparam logic [6:0] A_D    = 7'h11;
  localparam logic [6:0] A_E    = 7'h11;
  localparam logic [6:0] A_D2   = 7'h12;
  localparam logic [6:0] A_S    = 7'h12;
  localparam logic [6:0] A_D3R  = 7'h13;
  localparam logic [6:0] A_PH0  = 7'h13;
  localparam logic [6:0] A_D3   = 7'h14;
  localparam logic [6:0] A_PH1  = 7'h14;
  localparam logic [6:0] A_WDT  = 7'h15;
  localparam logic [6:0] A_PH2  = 7'h15;
  localparam logic [6:0] A_PH3  = 7'h16;
  localparam logic [6:0] A_KG0  = 7'h17;
  localparam logic [6:0] A_INVR = 7'h17;
  localparam logic [6:0] A_BASE = 7'h18;
  localparam logic [6:0] A_KG1  = 7'h18;
  localparam logic [6:0] A_CT   = 7'h19;
  localparam logic [6:0] A_KG2  = 7'h19;
  localparam logic [6:0] A_SB   = 7'h1a;
  localparam logic [6:0] A_KG3  = 7'h1a;
  localparam logic [6:0] A_FH3  = 7'h11;
  localparam logic [6:0] A_F2H  = 7'h12;
  localparam logic [6:0] A_INVH = 7'h13;

  localparam logic [6:0] A_DK0  = 7'h20;
  localparam logic [6:0] A_DK1  = 7'h21;
  localparam logic [6:0] A_DK2  = 7'h22;
  localparam logic [6:0] A_DK3  = 7'h23;

  // band geometry, band number in bits 4:2
  localparam logic [6:0] A_H0   = 7'h40;
  localparam logic [6:0] A_H2   = 7'h41;
  localparam logic [6:0] A_H3   = 7'h42;

  // read-only operands
  localparam logic [6:0] A_ONE   = 7'h60;
  localparam logic [6:0] A_THREE = 7'h61;
  localparam logic [6:0] A_THIRD = 7'h62;
  localparam logic [6:0] A_RQ    = 7'h63;
  localparam logic [6:0] A_F     = 7'h64;
  localparam logic [6:0] A_U0    = 7'h65;
  localparam logic [6:0] A_V0    = 7'h66;
  localparam logic [6:0] A_HC    = 7'h67;
  localparam logic [6:0] A_WL    = 7'h68;
  localparam logic [6:0] A_DT    = 7'h69;
  localparam logic [6:0] A_V     = 7'h6a;
  localparam logic [6:0] A_YAW   = 7'h6b;
  localparam logic [6:0] A_R     = 7'h6c;
  localparam logic [6:0] A_ROW   = 7'h6d;
  localparam logic [6:0] A_Q0    = 7'h6e;
  localparam logic [6:0] A_Q1    = 7'h6f;
  localparam logic [6:0] A_Q2    = 7'h70;
  localparam logic [6:0] A_Q3    = 7'h71;
  localparam logic [6:0] A_ZM    = 7'h72;
  localparam logic [6:0] A_NONE  = 7'h7d;

  // projection table destinations
  localparam logic [6:0] A_COL   = 7'h7e;
  localparam logic [6:0] A_SLP   = 7'h7f;

  localparam logic [7:0] FRAME_START  = 8'd0;
  localparam logic [7:0] LOOP_START   = 8'd67;
  localparam logic [7:0] UPDATE_START = 8'd100;
  localparam logic [2:0] LAST_BAND    = 3'd5;

  localparam logic [23:0] THIRD = 24'd5592405;

  // PROGRAM ROM
  function automatic instr_t rom(input logic [7:0] address);
    case (address)
      // frame setup, time update, band loop
      8'd0: rom = '{KIND_RCP, MODE_SET, A_NONE, A_NONE, A_HC, 6'd0, 1'b0, 1'b0, GUARD_NONE, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd1: rom = '{KIND_MUL, MODE_SET, A_FH, A_F, A_HC, 6'd16, 1'b0, 1'b0, GUARD_NONE, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd2: rom = '{KIND_MUL, MODE_NEG, A_DK0, A_THREE, A_WL, 6'd1, 1'b0, 1'b0, GUARD_NONE, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd3: rom = '{KIND_MUL, MODE_NEG, A_DK1, A_ONE, A_WL, 6'd1, 1'b0, 1'b0, GUARD_NONE, BAND_FIXED, 3'd0, MARK_FIXED, 2'd1};
      8'd4: rom = '{KIND_MUL, MODE_SET, A_DK2, A_ONE, A_WL, 6'd1, 1'b0, 1'b0, GUARD_NONE, BAND_FIXED, 3'd0, MARK_FIXED, 2'd2};
      8'd5: rom = '{KIND_MUL, MODE_SET, A_DK3, A_THREE, A_WL, 6'd1, 1'b0, 1'b0, GUARD_NONE, BAND_FIXED, 3'd0, MARK_FIXED, 2'd3};
      8'd6: rom = '{KIND_MUL, MODE_SET, A_H0, A_ONE, A_ROW, 6'd0, 1'b0, 1'b0, GUARD_NONE, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd7: rom = '{KIND_MUL, MODE_SUB, A_H0, A_ONE, A_V0, 6'd0, 1'b0, 1'b1, GUARD_NONE, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd8: rom = '{KIND_MUL, MODE_SET, A_H0, A_ONE, A_ROW, 6'd0, 1'b0, 1'b0, GUARD_NONE, BAND_FIXED, 3'd1, MARK_FIXED, 2'd0};
      8'd9: rom = '{KIND_MUL, MODE_SUB, A_H0, A_ONE, A_V0, 6'd0, 1'b0, 1'b1, GUARD_NONE, BAND_FIXED, 3'd1, MARK_FIXED, 2'd0};
      8'd10: rom = '{KIND_MUL, MODE_SET, A_H0, A_ONE, A_ROW, 6'd0, 1'b0, 1'b0, GUARD_NONE, BAND_FIXED, 3'd2, MARK_FIXED, 2'd0};
      8'd11: rom = '{KIND_MUL, MODE_SUB, A_H0, A_ONE, A_V0, 6'd0, 1'b0, 1'b1, GUARD_NONE, BAND_FIXED, 3'd2, MARK_FIXED, 2'd0};
      8'd12: rom = '{KIND_MUL, MODE_SET, A_H0, A_ONE, A_ROW, 6'd0, 1'b0, 1'b0, GUARD_NONE, BAND_FIXED, 3'd3, MARK_FIXED, 2'd0};
      8'd13: rom = '{KIND_MUL, MODE_SUB, A_H0, A_ONE, A_V0, 6'd0, 1'b0, 1'b1, GUARD_NONE, BAND_FIXED, 3'd3, MARK_FIXED, 2'd0};
      8'd14: rom = '{KIND_MUL, MODE_SET, A_H0, A_ONE, A_ROW, 6'd0, 1'b0, 1'b0, GUARD_NONE, BAND_FIXED, 3'd4, MARK_FIXED, 2'd0};
      8'd15: rom = '{KIND_MUL, MODE_SUB, A_H0, A_ONE, A_V0, 6'd0, 1'b0, 1'b1, GUARD_NONE, BAND_FIXED, 3'd4, MARK_FIXED, 2'd0};
      8'd16: rom = '{KIND_MUL, MODE_SET, A_H0, A_ONE, A_ROW, 6'd0, 1'b0, 1'b0, GUARD_NONE, BAND_FIXED, 3'd5, MARK_FIXED, 2'd0};
      8'd17: rom = '{KIND_MUL, MODE_SUB, A_H0, A_ONE, A_V0, 6'd0, 1'b0, 1'b1, GUARD_NONE, BAND_FIXED, 3'd5, MARK_FIXED, 2'd0};
      8'd18: rom = '{KIND_MUL, MODE_SET, A_D, A_DT, A_V, 6'd19, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd19: rom = '{KIND_MUL, MODE_SET, A_WDT, A_DT, A_YAW, 6'd21, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd20: rom = '{KIND_MUL, MODE_SET, A_D2, A_D, A_D, 6'd23, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd21: rom = '{KIND_MUL, MODE_SET, A_D3R, A_D, A_THIRD, 6'd24, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd22: rom = '{KIND_MUL, MODE_ADD, A_X0, A_X1, A_D, 6'd26, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd23: rom = '{KIND_MUL, MODE_SUB, A_X1, A_WDT, A_ONE, 6'd0, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd24: rom = '{KIND_MUL, MODE_SET, A_D3, A_D2, A_D3R, 6'd22, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd25: rom = '{KIND_MUL, MODE_ADD, A_X0, A_X2, A_D2, 6'd29, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd26: rom = '{KIND_MUL, MODE_ADD, A_X1, A_X2, A_D, 6'd25, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd27: rom = '{KIND_MUL, MODE_ADD, A_X1, A_X3, A_D2, 6'd28, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd28: rom = '{KIND_MUL, MODE_ADD, A_X2, A_X3, A_D, 6'd25, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd29: rom = '{KIND_MUL, MODE_ADD, A_X0, A_X3, A_D3, 6'd32, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd30: rom = '{KIND_MUL, MODE_ADD, A_P00, A_P01, A_D, 6'd23, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd31: rom = '{KIND_MUL, MODE_ADD, A_P00, A_P02, A_D2, 6'd27, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd32: rom = '{KIND_MUL, MODE_ADD, A_P00, A_P03, A_D3, 6'd32, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd33: rom = '{KIND_MUL, MODE_ADD, A_P01, A_P11, A_D, 6'd23, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd34: rom = '{KIND_MUL, MODE_ADD, A_P01, A_P12, A_D2, 6'd27, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd35: rom = '{KIND_MUL, MODE_ADD, A_P01, A_P13, A_D3, 6'd32, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd36: rom = '{KIND_MUL, MODE_ADD, A_P02, A_P12, A_D, 6'd23, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd37: rom = '{KIND_MUL, MODE_ADD, A_P02, A_P22, A_D2, 6'd27, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd38: rom = '{KIND_MUL, MODE_ADD, A_P02, A_P23, A_D3, 6'd32, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd39: rom = '{KIND_MUL, MODE_ADD, A_P03, A_P13, A_D, 6'd23, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd40: rom = '{KIND_MUL, MODE_ADD, A_P03, A_P23, A_D2, 6'd27, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd41: rom = '{KIND_MUL, MODE_ADD, A_P03, A_P33, A_D3, 6'd32, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd42: rom = '{KIND_MUL, MODE_ADD, A_P11, A_P12, A_D, 6'd26, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd43: rom = '{KIND_MUL, MODE_ADD, A_P11, A_P13, A_D2, 6'd31, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd44: rom = '{KIND_MUL, MODE_ADD, A_P12, A_P22, A_D, 6'd26, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd45: rom = '{KIND_MUL, MODE_ADD, A_P12, A_P23, A_D2, 6'd31, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd46: rom = '{KIND_MUL, MODE_ADD, A_P13, A_P23, A_D, 6'd26, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd47: rom = '{KIND_MUL, MODE_ADD, A_P13, A_P33, A_D2, 6'd31, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd48: rom = '{KIND_MUL, MODE_ADD, A_P22, A_P23, A_D, 6'd27, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd49: rom = '{KIND_MUL, MODE_ADD, A_P23, A_P33, A_D, 6'd27, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd50: rom = '{KIND_MUL, MODE_ADD, A_P00, A_P01, A_D, 6'd23, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd51: rom = '{KIND_MUL, MODE_ADD, A_P00, A_P02, A_D2, 6'd27, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd52: rom = '{KIND_MUL, MODE_ADD, A_P00, A_P03, A_D3, 6'd32, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd53: rom = '{KIND_MUL, MODE_ADD, A_P01, A_P02, A_D, 6'd26, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd54: rom = '{KIND_MUL, MODE_ADD, A_P01, A_P03, A_D2, 6'd31, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd55: rom = '{KIND_MUL, MODE_ADD, A_P02, A_P03, A_D, 6'd27, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd56: rom = '{KIND_MUL, MODE_ADD, A_P11, A_P12, A_D, 6'd26, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd57: rom = '{KIND_MUL, MODE_ADD, A_P11, A_P13, A_D2, 6'd31, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd58: rom = '{KIND_MUL, MODE_ADD, A_P12, A_P13, A_D, 6'd27, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd59: rom = '{KIND_MUL, MODE_ADD, A_P22, A_P23, A_D, 6'd27, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd60: rom = '{KIND_MUL, MODE_ADD, A_P00, A_ONE, A_Q0, 6'd0, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd61: rom = '{KIND_MUL, MODE_ADD, A_P11, A_ONE, A_Q1, 6'd0, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd62: rom = '{KIND_MUL, MODE_ADD, A_P22, A_ONE, A_Q2, 6'd0, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd63: rom = '{KIND_MUL, MODE_ADD, A_P33, A_ONE, A_Q3, 6'd0, 1'b0, 1'b0, GUARD_TU, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd64: rom = '{KIND_MUL, MODE_SET, A_FH3, A_FH, A_THIRD, 6'd24, 1'b0, 1'b0, GUARD_NONE, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd65: rom = '{KIND_MUL, MODE_SET, A_F2H, A_F, A_FH, 6'd18, 1'b0, 1'b0, GUARD_NONE, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd66: rom = '{KIND_MUL, MODE_SET, A_INVH, A_ONE, A_RQ, 6'd3, 1'b1, 1'b0, GUARD_NONE, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd67: rom = '{KIND_RCP, MODE_SET, A_NONE, A_NONE, A_H0, 6'd0, 1'b0, 1'b0, GUARD_GEO, BAND_LOOP, 3'd0, MARK_FIXED, 2'd0};
      8'd68: rom = '{KIND_MUL, MODE_SET, A_H0, A_INVH, A_H0, 6'd18, 1'b0, 1'b0, GUARD_PRJ, BAND_PREVIOUS, 3'd0, MARK_FIXED, 2'd0};
      8'd69: rom = '{KIND_MUL, MODE_SET, A_H3, A_Z3, A_H2, 6'd20, 1'b0, 1'b0, GUARD_PRJ, BAND_PREVIOUS, 3'd0, MARK_FIXED, 2'd0};
      8'd70: rom = '{KIND_MUL, MODE_SET, A_BASE, A_ONE, A_U0, 6'd0, 1'b0, 1'b0, GUARD_PRJ, BAND_PREVIOUS, 3'd0, MARK_FIXED, 2'd0};
      8'd71: rom = '{KIND_MUL, MODE_ADD, A_BASE, A_X1, A_F, 6'd22, 1'b0, 1'b0, GUARD_PRJ, BAND_PREVIOUS, 3'd0, MARK_FIXED, 2'd0};
      8'd72: rom = '{KIND_MUL, MODE_ADD, A_BASE, A_X2, A_H2, 6'd23, 1'b0, 1'b0, GUARD_PRJ, BAND_PREVIOUS, 3'd0, MARK_FIXED, 2'd0};
      8'd73: rom = '{KIND_MUL, MODE_ADD, A_BASE, A_X0, A_H0, 6'd19, 1'b0, 1'b0, GUARD_PRJ, BAND_PREVIOUS, 3'd0, MARK_FIXED, 2'd0};
      8'd74: rom = '{KIND_MUL, MODE_ADD, A_BASE, A_X3, A_H3, 6'd24, 1'b0, 1'b0, GUARD_PRJ, BAND_PREVIOUS, 3'd0, MARK_FIXED, 2'd0};
      8'd75: rom = '{KIND_MUL, MODE_SET, A_CT, A_X2, A_H2, 6'd19, 1'b0, 1'b0, GUARD_PRJ, BAND_PREVIOUS, 3'd0, MARK_FIXED, 2'd0};
      8'd76: rom = '{KIND_MUL, MODE_ADD, A_CT, A_X3, A_H3, 6'd19, 1'b0, 1'b0, GUARD_PRJ, BAND_PREVIOUS, 3'd0, MARK_FIXED, 2'd0};
      8'd77: rom = '{KIND_MUL, MODE_SET, A_COL, A_BASE, A_ONE, 6'd0, 1'b0, 1'b0, GUARD_PRJ, BAND_PREVIOUS, 3'd0, MARK_FIXED, 2'd0};
      8'd78: rom = '{KIND_MUL, MODE_ADD, A_COL, A_DK0, A_H0, 6'd19, 1'b0, 1'b0, GUARD_PRJ, BAND_PREVIOUS, 3'd0, MARK_FIXED, 2'd0};
      8'd79: rom = '{KIND_MUL, MODE_SET, A_COL, A_BASE, A_ONE, 6'd0, 1'b0, 1'b0, GUARD_PRJ, BAND_PREVIOUS, 3'd0, MARK_FIXED, 2'd1};
      8'd80: rom = '{KIND_MUL, MODE_ADD, A_COL, A_DK1, A_H0, 6'd19, 1'b0, 1'b0, GUARD_PRJ, BAND_PREVIOUS, 3'd0, MARK_FIXED, 2'd1};
      8'd81: rom = '{KIND_MUL, MODE_SET, A_SB, A_X0, A_INVH, 6'd21, 1'b0, 1'b0, GUARD_PRJ, BAND_PREVIOUS, 3'd0, MARK_FIXED, 2'd0};
      8'd82: rom = '{KIND_MUL, MODE_SUB, A_SB, A_CT, A_INVR, 6'd21, 1'b0, 1'b0, GUARD_PRJ, BAND_PREVIOUS, 3'd0, MARK_FIXED, 2'd0};
      8'd83: rom = '{KIND_MUL, MODE_SET, A_COL, A_BASE, A_ONE, 6'd0, 1'b0, 1'b0, GUARD_PRJ, BAND_PREVIOUS, 3'd0, MARK_FIXED, 2'd2};
      8'd84: rom = '{KIND_MUL, MODE_ADD, A_COL, A_DK2, A_H0, 6'd19, 1'b0, 1'b0, GUARD_PRJ, BAND_PREVIOUS, 3'd0, MARK_FIXED, 2'd2};
      8'd85: rom = '{KIND_MUL, MODE_SET, A_COL, A_BASE, A_ONE, 6'd0, 1'b0, 1'b0, GUARD_PRJ, BAND_PREVIOUS, 3'd0, MARK_FIXED, 2'd3};
      8'd86: rom = '{KIND_MUL, MODE_ADD, A_COL, A_DK3, A_H0, 6'd19, 1'b0, 1'b0, GUARD_PRJ, BAND_PREVIOUS, 3'd0, MARK_FIXED, 2'd3};
      8'd87: rom = '{KIND_MUL, MODE_SET, A_SLP, A_SB, A_ONE, 6'd0, 1'b0, 1'b0, GUARD_PRJ, BAND_PREVIOUS, 3'd0, MARK_FIXED, 2'd0};
      8'd88: rom = '{KIND_MUL, MODE_ADD, A_SLP, A_DK0, A_INVH, 6'd21, 1'b0, 1'b0, GUARD_PRJ, BAND_PREVIOUS, 3'd0, MARK_FIXED, 2'd0};
      8'd89: rom = '{KIND_MUL, MODE_SET, A_SLP, A_SB, A_ONE, 6'd0, 1'b0, 1'b0, GUARD_PRJ, BAND_PREVIOUS, 3'd0, MARK_FIXED, 2'd1};
      8'd90: rom = '{KIND_MUL, MODE_ADD, A_SLP, A_DK1, A_INVH, 6'd21, 1'b0, 1'b0, GUARD_PRJ, BAND_PREVIOUS, 3'd0, MARK_FIXED, 2'd1};
      8'd91: rom = '{KIND_MUL, MODE_SET, A_SLP, A_SB, A_ONE, 6'd0, 1'b0, 1'b0, GUARD_PRJ, BAND_PREVIOUS, 3'd0, MARK_FIXED, 2'd2};
      8'd92: rom = '{KIND_MUL, MODE_ADD, A_SLP, A_DK2, A_INVH, 6'd21, 1'b0, 1'b0, GUARD_PRJ, BAND_PREVIOUS, 3'd0, MARK_FIXED, 2'd2};
      8'd93: rom = '{KIND_MUL, MODE_SET, A_SLP, A_SB, A_ONE, 6'd0, 1'b0, 1'b0, GUARD_PRJ, BAND_PREVIOUS, 3'd0, MARK_FIXED, 2'd3};
      8'd94: rom = '{KIND_MUL, MODE_ADD, A_SLP, A_DK3, A_INVH, 6'd21, 1'b0, 1'b0, GUARD_PRJ, BAND_PREVIOUS, 3'd0, MARK_FIXED, 2'd3};
      8'd95: rom = '{KIND_MUL, MODE_SET, A_INVR, A_ONE, A_RQ, 6'd11, 1'b1, 1'b0, GUARD_GEO, BAND_LOOP, 3'd0, MARK_FIXED, 2'd0};
      8'd96: rom = '{KIND_MUL, MODE_SET, A_H2, A_F2H, A_RQ, 6'd35, 1'b1, 1'b0, GUARD_GEO, BAND_LOOP, 3'd0, MARK_FIXED, 2'd0};
      8'd97: rom = '{KIND_MUL, MODE_SET, A_Z3, A_FH3, A_RQ, 6'd32, 1'b1, 1'b0, GUARD_GEO, BAND_LOOP, 3'd0, MARK_FIXED, 2'd0};
      8'd98: rom = '{KIND_LOOP, MODE_SET, A_NONE, A_NONE, A_NONE, 6'd0, 1'b0, 1'b0, GUARD_NONE, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      8'd99: rom = '{KIND_END, MODE_SET, A_NONE, A_NONE, A_NONE, 6'd0, 1'b0, 1'b0, GUARD_NONE, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      // scalar update
      8'd100: rom = '{KIND_MUL, MODE_SET, A_PH0, A_P00, A_H0, 6'd18, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd101: rom = '{KIND_MUL, MODE_ADD, A_PH0, A_P01, A_F, 6'd18, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd102: rom = '{KIND_MUL, MODE_ADD, A_PH0, A_P02, A_H2, 6'd20, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd103: rom = '{KIND_MUL, MODE_ADD, A_PH0, A_P03, A_H3, 6'd23, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd104: rom = '{KIND_MUL, MODE_SET, A_PH1, A_P01, A_H0, 6'd18, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd105: rom = '{KIND_MUL, MODE_ADD, A_PH1, A_P11, A_F, 6'd18, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd106: rom = '{KIND_MUL, MODE_ADD, A_PH1, A_P12, A_H2, 6'd20, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd107: rom = '{KIND_MUL, MODE_ADD, A_PH1, A_P13, A_H3, 6'd23, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd108: rom = '{KIND_MUL, MODE_SET, A_PH2, A_P02, A_H0, 6'd18, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd109: rom = '{KIND_MUL, MODE_ADD, A_PH2, A_P12, A_F, 6'd18, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd110: rom = '{KIND_MUL, MODE_ADD, A_PH2, A_P22, A_H2, 6'd20, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd111: rom = '{KIND_MUL, MODE_ADD, A_PH2, A_P23, A_H3, 6'd23, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd112: rom = '{KIND_MUL, MODE_SET, A_PH3, A_P03, A_H0, 6'd18, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd113: rom = '{KIND_MUL, MODE_ADD, A_PH3, A_P13, A_F, 6'd18, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd114: rom = '{KIND_MUL, MODE_ADD, A_PH3, A_P23, A_H2, 6'd20, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd115: rom = '{KIND_MUL, MODE_ADD, A_PH3, A_P33, A_H3, 6'd23, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd116: rom = '{KIND_MUL, MODE_SET, A_S, A_ONE, A_R, 6'd0, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd117: rom = '{KIND_MUL, MODE_ADD, A_S, A_PH0, A_H0, 6'd22, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd118: rom = '{KIND_MUL, MODE_ADD, A_S, A_F, A_PH1, 6'd22, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd119: rom = '{KIND_MUL, MODE_ADD, A_S, A_PH2, A_H2, 6'd24, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd120: rom = '{KIND_MUL, MODE_ADD, A_S, A_PH3, A_H3, 6'd27, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd121: rom = '{KIND_RCP, MODE_SET, A_NONE, A_NONE, A_S, 6'd0, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd122: rom = '{KIND_MUL, MODE_SET, A_E, A_ONE, A_ZM, 6'd0, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd123: rom = '{KIND_MUL, MODE_SUB, A_E, A_ONE, A_U0, 6'd0, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd124: rom = '{KIND_MUL, MODE_SUB, A_E, A_DK0, A_H0, 6'd19, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd125: rom = '{KIND_MUL, MODE_SUB, A_E, A_X0, A_H0, 6'd19, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd126: rom = '{KIND_MUL, MODE_SUB, A_E, A_X1, A_F, 6'd22, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd127: rom = '{KIND_MUL, MODE_SUB, A_E, A_X2, A_H2, 6'd23, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd128: rom = '{KIND_MUL, MODE_SUB, A_E, A_X3, A_H3, 6'd24, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd129: rom = '{KIND_MUL, MODE_SET, A_KG0, A_PH0, A_RQ, 6'd33, 1'b1, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd130: rom = '{KIND_MUL, MODE_SET, A_KG1, A_PH1, A_RQ, 6'd33, 1'b1, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd131: rom = '{KIND_MUL, MODE_SET, A_KG2, A_PH2, A_RQ, 6'd33, 1'b1, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd132: rom = '{KIND_MUL, MODE_SET, A_KG3, A_PH3, A_RQ, 6'd33, 1'b1, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd133: rom = '{KIND_MUL, MODE_SUB, A_P00, A_KG0, A_PH0, 6'd15, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd134: rom = '{KIND_MUL, MODE_SUB, A_P01, A_KG0, A_PH1, 6'd15, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd135: rom = '{KIND_MUL, MODE_SUB, A_P02, A_KG0, A_PH2, 6'd15, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd136: rom = '{KIND_MUL, MODE_SUB, A_P03, A_KG0, A_PH3, 6'd15, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd137: rom = '{KIND_MUL, MODE_SUB, A_P11, A_KG1, A_PH1, 6'd15, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd138: rom = '{KIND_MUL, MODE_SUB, A_P12, A_KG1, A_PH2, 6'd15, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd139: rom = '{KIND_MUL, MODE_SUB, A_P13, A_KG1, A_PH3, 6'd15, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd140: rom = '{KIND_MUL, MODE_SUB, A_P22, A_KG2, A_PH2, 6'd15, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd141: rom = '{KIND_MUL, MODE_SUB, A_P23, A_KG2, A_PH3, 6'd15, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd142: rom = '{KIND_MUL, MODE_SUB, A_P33, A_KG3, A_PH3, 6'd15, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd143: rom = '{KIND_MUL, MODE_ADD, A_X0, A_KG0, A_E, 6'd14, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd144: rom = '{KIND_MUL, MODE_ADD, A_X1, A_KG1, A_E, 6'd11, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd145: rom = '{KIND_MUL, MODE_ADD, A_X2, A_KG2, A_E, 6'd12, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd146: rom = '{KIND_MUL, MODE_ADD, A_X3, A_KG3, A_E, 6'd14, 1'b0, 1'b0, GUARD_NONE, BAND_QUEUE, 3'd0, MARK_QUEUE, 2'd0};
      8'd147: rom = '{KIND_END, MODE_SET, A_NONE, A_NONE, A_NONE, 6'd0, 1'b0, 1'b0, GUARD_NONE, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
      default: rom = '{KIND_END, MODE_SET, A_NONE, A_NONE, A_NONE, 6'd0, 1'b0, 1'b0, GUARD_NONE, BAND_FIXED, 3'd0, MARK_FIXED, 2'd0};
    endcase
  endfunction

  // FRAME CONTROL
  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    START,
    RUN
  } state_t;

  state_t state;
  logic   sof_pending;
  logic   transfer_done;
  logic   tracking;
  logic   restart_frame;
  logic   frame_program;
  logic   program_done;
  logic   take_entry;
  logic   start_frame;
  logic   start_update;
  logic   init;

  // STARTS OF FRAME WAITING
  // Every start of frame waits here for a transfer of its own, in order. A fourth one while three wait
  // gives up the oldest, which the record output counts as dropped.
  assign transfer_done = state == REQUEST && cfg_done;
  assign sof_pending   = sof_waiting != 2'd0;
  assign sof_lost      = sof_evt && !transfer_done && sof_waiting == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sof_waiting <= 2'd0;
    end else if (sof_evt && !transfer_done && !sof_lost) begin
      sof_waiting <= sof_waiting + 2'd1;
    end else if (transfer_done && !sof_evt) begin
      sof_waiting <= sof_waiting - 2'd1;
    end
  end

  assign take_entry   = state == IDLE && mq_valid && !sof_pending;
  assign start_update = take_entry && tracking;
  assign start_frame  = state == START && cfg_enable;
  assign init         = start_frame && !tracking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      tracking      <= 1'b0;
      restart_frame <= 1'b0;
      frame_program <= 1'b0;
      proj_ready    <= 1'b0;
      st_no_update  <= 1'b0;
      st_restart    <= 1'b0;
    end else begin
      if (sof_evt) begin
        proj_ready <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (sof_pending && !snap_pending) begin
            state <= REQUEST;
          end else if (start_update) begin
            frame_program <= 1'b0;
            state         <= RUN;
          end
        end

        REQUEST: begin
          if (cfg_done) begin
            st_no_update <= !cfg_updated;
            state        <= START;
          end
        end

        // shadows are settled one cycle after cfg_done
        START: begin
          tracking      <= cfg_enable;
          restart_frame <= start_frame && !tracking;
          st_restart    <= start_frame && !tracking;
          frame_program <= 1'b1;
          state         <= cfg_enable ? RUN : IDLE;
        end

        RUN: begin
          if (program_done) begin
            state <= IDLE;
            if (frame_program && !sof_pending && !sof_evt) begin
              proj_ready <= 1'b1;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign cfg_req     = state == REQUEST;
  assign frame_track = start_frame;
  assign mq_pop      = take_entry;
  assign kf_idle     = state == IDLE && !mq_valid;

  // MEASUREMENT
  logic [2:0]  queue_band;
  logic [1:0]  queue_mark;
  logic [12:0] queue_col;

  logic queue_gclk;

  cg_icg u_cg_queue (
    .clk     (clk),
    .en      (start_update),
    .test_en (scan_en),
    .gclk    (queue_gclk)
  );

  always_ff @(posedge queue_gclk or negedge rst_n) begin
    if (!rst_n) begin
      queue_band <= '0;
      queue_mark <= '0;
      queue_col  <= '0;
    end else begin
      queue_band <= mq_band;
      queue_mark <= mq_mark;
      queue_col  <= mq_col;
    end
  end

  // FETCH
  // The ROM is read at the registered counter, so a stall only holds two registers.
  instr_t     ir;
  logic       running;
  logic [7:0] pc;
  logic [2:0] loop_band;
  logic       advance;
  logic       jump;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      loop_band <= '0;
    end else if (start_frame) begin
      running   <= 1'b1;
      loop_band <= '0;
    end else if (start_update) begin
      running   <= 1'b1;
    end else if (program_done) begin
      running <= 1'b0;
    end else if (jump) begin
      loop_band <= loop_band + 3'd1;
    end
  end

  // The counter and instruction register move on a start, a jump or an advance, never in the cycle of
  // program_done, which only an end instruction raises. The gate is also open in reset, because the
  // instruction register's reset value is not zero and a simulation may start in reset with no edge of it.
  logic fetch_gclk;

  cg_icg u_cg_fetch (
    .clk     (clk),
    .en      (start_frame || start_update || jump || advance || !rst_n),
    .test_en (scan_en),
    .gclk    (fetch_gclk)
  );

  always_ff @(posedge fetch_gclk or negedge rst_n) begin
    if (!rst_n) begin
      pc <= '0;
      ir <= rom(FRAME_START);
    end else if (start_frame) begin
      pc <= FRAME_START + 8'd1;
      ir <= rom(FRAME_START);
    end else if (start_update) begin
      pc <= UPDATE_START + 8'd1;
      ir <= rom(UPDATE_START);
    end else if (jump) begin
      pc <= LOOP_START + 8'd1;
      ir <= rom(LOOP_START);
    end else begin
      pc <= pc + 8'd1;
      ir <= rom(pc);
    end
  end

  // OPERAND RESOLUTION
  logic [2:0] band;
  logic [1:0] mark;
  logic       guard_ok;

  always_comb begin
    case (ir.band_sel)
      BAND_LOOP:     band = loop_band;
      BAND_PREVIOUS: band = loop_band - 3'd1;
      BAND_QUEUE:    band = queue_band;
      default:       band = ir.band;
    endcase
  end

  assign mark = ir.mark_sel == MARK_QUEUE ? queue_mark : ir.mark;

  always_comb begin
    case (ir.guard)
      GUARD_TU:  guard_ok = !restart_frame;
      GUARD_GEO: guard_ok = loop_band <= LAST_BAND;
      GUARD_PRJ: guard_ok = loop_band != 3'd0;
      default:   guard_ok = 1'b1;
    endcase
  end

  function automatic logic [6:0] resolve(input logic [6:0] address, input logic [2:0] band_index,
                                         input logic [1:0] mark_index);
    logic [6:0] resolved;
    resolved = address;
    if (address[6:5] == 2'b10) begin
      resolved[4:2] = band_index;
    end
    if (address[6:2] == 5'b01000) begin
      resolved[1:0] = mark_index;
    end
    return resolved;
  endfunction

  logic [6:0] addr_a;
  logic [6:0] addr_b;
  logic [6:0] addr_dest;

  assign addr_a    = resolve(ir.src_a, band, mark);
  assign addr_b    = resolve(ir.src_b, band, mark);
  assign addr_dest = resolve(ir.dest, band, mark);

  // OPERAND VALUES
  logic [23:0] rd_a_data;
  logic [23:0] rd_b_data;
  logic [23:0] recip_mantissa;
  logic [4:0]  recip_exponent;
  logic        recip_busy;
  logic [11:0] band_row;
  logic [95:0] band_rows_any;

  // bands 6 and 7 read row zero, so no index leaves the vector
  assign band_rows_any = {24'd0, cfg_band_rows};
  assign band_row      = band_rows_any[12 * band +: 12];

  // Port A reaches every register but the band geometry, and four read-only
  // operands. Port B reaches the scratch and band registers and every read-only operand.
  function automatic logic [23:0] operand_a(input logic [6:0] address, input logic [23:0] register_value);
    logic [23:0] value;
    case (address)
      A_ONE:   value = 24'd1;
      A_THREE: value = 24'd3;
      A_F:     value = cfg_focal;
      A_DT:    value = cfg_frame_dt;
      default: value = address[6:5] == 2'b11 ? 24'd0 : register_value;
    endcase
    return value;
  endfunction

  function automatic logic [23:0] operand_b(input logic [6:0] address, input logic [23:0] register_value);
    logic [23:0] value;
    case (address)
      A_ONE:   value = 24'd1;
      A_THREE: value = 24'd3;
      A_THIRD: value = THIRD;
      A_RQ:    value = recip_mantissa;
      A_F:     value = cfg_focal;
      A_U0:    value = cfg_u0;
      A_V0:    value = cfg_v0;
      A_HC:    value = cfg_cam_height;
      A_WL:    value = cfg_lane_width;
      A_DT:    value = cfg_frame_dt;
      A_V:     value = cfg_speed;
      A_YAW:   value = cfg_yaw_rate;
      A_R:     value = cfg_meas_r;
      A_ROW:   value = {4'd0, band_row, 8'd0};
      A_Q0:    value = cfg_q_y0;
      A_Q1:    value = cfg_q_psi;
      A_Q2:    value = cfg_q_c0;
      A_Q3:    value = cfg_q_c1;
      A_ZM:    value = {{3{queue_col[12]}}, queue_col, 8'd0};
      default: value = address[6:5] == 2'b11 ? 24'd0 : register_value;
    endcase
    return value;
  endfunction

  // HAZARDS
  // An operand waits until every older operation writing it has left the
  // multiplier, which makes the results independent of the timing.
  typedef struct packed {
    logic [6:0] dest;
    logic [2:0] band;
    logic [1:0] mark;
    logic       row_check;
  } tag_t;

  logic tag_valid [1:5];
  tag_t tag [1:5];

  logic [6:0] flight_dest [1:4];
  logic [4:1] flight_valid;

  always_comb begin
    for (int i = 1; i <= 4; i++) begin
      flight_dest[i]  = tag[i].dest;
      flight_valid[i] = tag_valid[i];
    end
  end

  function automatic logic pending(input logic [6:0] address, input logic [6:0] dest [1:4],
                                   input logic [4:1] valid);
    logic hit;
    hit = 1'b0;
    for (int i = 1; i <= 4; i++) begin
      if (valid[i] && dest[i] == address && address[6:5] != 2'b11) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  logic uses_recip;
  logic hazard;
  logic drained;
  logic issue_mul;
  logic issue_rcp;

  assign uses_recip = ir.use_exp || addr_a == A_RQ || addr_b == A_RQ;
  assign drained    = !tag_valid[1] && !tag_valid[2] && !tag_valid[3] && !tag_valid[4]
                   && !tag_valid[5] && !recip_busy;

  always_comb begin
    hazard = pending(addr_b, flight_dest, flight_valid);
    if (ir.kind == KIND_MUL) begin
      hazard = hazard || pending(addr_a, flight_dest, flight_valid) || (uses_recip && recip_busy);
    end else begin
      hazard = hazard || recip_busy;
    end
  end

  assign issue_mul    = running && ir.kind == KIND_MUL && guard_ok && !hazard;
  assign issue_rcp    = running && ir.kind == KIND_RCP && guard_ok && !hazard;
  assign jump         = running && ir.kind == KIND_LOOP && loop_band <= LAST_BAND;
  assign program_done = running && ir.kind == KIND_END && drained;

  always_comb begin
    advance = 1'b0;
    if (running) begin
      case (ir.kind)
        KIND_MUL,
        KIND_RCP:  advance = !guard_ok || !hazard;
        KIND_LOOP: advance = 1'b1;
        default:   advance = 1'b0;
      endcase
    end
  end

  // ISSUE
  logic [5:0]  shift;
  logic [23:0] value_a;
  logic [23:0] value_b;

  // the operand functions read the configuration, which a continuous assignment would not follow
  always_comb begin
    value_a = operand_a(addr_a, rd_a_data);
    value_b = operand_b(addr_b, rd_b_data);
  end

  always_comb begin
    shift = ir.shift;
    if (ir.use_exp) begin
      shift = ir.shift > 6'(recip_exponent) ? ir.shift - 6'(recip_exponent) : 6'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= 5; i++) begin
        tag_valid[i] <= 1'b0;
      end
    end else begin
      tag_valid[1] <= issue_mul;
      for (int i = 2; i <= 5; i++) begin
        tag_valid[i] <= tag_valid[i - 1];
      end
    end
  end

  // A tag's fields are read only while its valid bit is set, so each stage loads with the valid bit
  // that enters it.
  for (genvar i = 1; i <= 5; i++) begin : g_tag
    logic tag_gclk;
    logic tag_enable;
    tag_t word;
    tag_t word_next;

    if (i == 1) begin : g_issue
      assign tag_enable = issue_mul;
      assign word_next  = '{addr_dest, band, mark, ir.row_check};
    end else begin : g_follow
      assign tag_enable = tag_valid[i - 1];
      assign word_next  = tag[i - 1];
    end

    cg_icg u_cg (
      .clk     (clk),
      .en      (tag_enable),
      .test_en (scan_en),
      .gclk    (tag_gclk)
    );

    always_ff @(posedge tag_gclk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= word_next;
      end
    end

    assign tag[i] = word;
  end

  // MULTIPLIER
  logic        mul_valid;
  logic [23:0] mul_result;
  logic [23:0] last_result;
  logic        accumulate_bank;
  logic [23:0] bank_value;

  // State and covariance accumulate on their own register. Any other destination
  // is only accumulated directly after an operation with the same destination.
  assign accumulate_bank = tag[4].dest[6:4] == 3'd0;

  kf_mul u_mul (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (scan_en),
    .in_valid    (issue_mul),
    .in_a        (value_a),
    .in_b        (value_b),
    .in_shift    (shift),
    .in_mode     (ir.mode),
    .acc_last    (!accumulate_bank),
    .acc_value   (bank_value),
    .out_valid   (mul_valid),
    .out_result  (mul_result),
    .last_result (last_result)
  );

  // RECIPROCAL
  kf_recip u_recip (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_en  (scan_en),
    .start    (issue_rcp),
    .operand  (value_b),
    .busy     (recip_busy),
    .mantissa (recip_mantissa),
    .exponent (recip_exponent)
  );

  // REGISTER FILE
  logic wr_en;

  assign wr_en = mul_valid && tag[4].dest[6:5] != 2'b11;

  kf_regs u_regs (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (scan_en),
    .wr_en     (wr_en),
    .wr_addr   (tag[4].dest),
    .wr_data   (mul_result),
    .init      (init),
    .init_p00  (cfg_p0_y0),
    .init_p11  (cfg_p0_psi),
    .init_p22  (cfg_p0_c0),
    .init_p33  (cfg_p0_c1),
    .rd_a_addr (addr_a),
    .rd_a_data (rd_a_data),
    .rd_b_addr (addr_b),
    .rd_b_data (rd_b_data),
    .rd_c_addr (tag[4].dest[3:0]),
    .rd_c_data (bank_value),
    .st_x0     (st_x0),
    .st_x1     (st_x1),
    .st_x2     (st_x2),
    .st_x3     (st_x3),
    .st_p00    (st_p00),
    .st_p11    (st_p11),
    .st_p22    (st_p22),
    .st_p33    (st_p33)
  );

  // PROJECTION TABLE
  // The table and the row check take the result one cycle later, from the
  // multiplier's last result, to keep rounding off the accumulate stage.
  logic table_write;

  assign table_write = tag_valid[5] && (tag[5].dest == A_COL || tag[5].dest == A_SLP || tag[5].row_check);

  proj u_proj (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (scan_en),
    .cfg_width    (cfg_width),
    .wr_valid     (table_write),
    .wr_slope     (tag[5].dest == A_SLP),
    .wr_row_check (tag[5].row_check),
    .wr_band      (tag[5].band),
    .wr_mark      (tag[5].mark),
    .wr_value     (last_result),
    .pt_band      (pt_band),
    .pt_mark      (pt_mark),
    .pt_col       (pt_col),
    .pt_slope     (pt_slope),
    .pt_valid     (pt_valid)
  );

endmodule
