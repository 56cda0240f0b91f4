// Unit testbench of the APB registers and their crossings, on two unrelated clocks.
module apb_regs_tb;

  localparam logic [15:0] A_ID         = 16'h000;
  localparam logic [15:0] A_CTRL       = 16'h004;
  localparam logic [15:0] A_STATUS     = 16'h008;
  localparam logic [15:0] A_LAST       = 16'h00C;
  localparam logic [15:0] A_IMG_SIZE   = 16'h010;
  localparam logic [15:0] A_DBG_ADDR   = 16'h080;
  localparam logic [15:0] A_DBG_DATA   = 16'h084;
  localparam int          CONFIG_REGS  = 26;      // IMG_SIZE to MARGIN_MIN, CTRL aside
  localparam int          WINDOW_LIMIT = 16;      // pclk cycles for a debug read

  // CLOCKS AND RESETS
  real  core_period = 8.417;
  real  apb_period = 20.0;
  real  core_phase;
  int   seed = 1;
  string test_name = "all";

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic core_rst_n;
  logic apb_rst_n;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    void'($urandom(seed));
    core_phase = real'($urandom_range(0, 997)) / 1000.0 * core_period;
    #(core_phase);
    forever #(core_period / 2.0) clk = !clk;
  end

  initial begin
    forever #(apb_period / 2.0) pclk = !pclk;
  end

  rst_sync u_core_rst (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  rst_sync u_apb_rst (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (1'b0),
    .rst_out_n (apb_rst_n)
  );

  // DEVICE UNDER TEST
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [15:0] paddr = 16'h0;
  logic [31:0] pwdata = 32'h0;
  logic [3:0]  pstrb = 4'h0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        cfg_req = 1'b0;
  logic        cfg_done;
  logic        cfg_updated;
  logic        cfg_enable;
  logic [11:0] cfg_width;
  logic [11:0] cfg_height;
  logic [71:0] cfg_band_rows;
  logic [23:0] cfg_param [17];
  logic [12:0] cfg_score_min;
  logic [12:0] cfg_margin_min;
  logic        stat_valid = 1'b0;
  logic [7:0]  stat_flags = 8'h0;
  logic [15:0] stat_frame = 16'h0;
  logic [7:0]  stat_dropped = 8'h0;
  logic [4:0]  stat_accepted = 5'h0;
  logic        dbg_req;
  logic [3:0]  dbg_macro;
  logic [8:0]  dbg_addr;
  logic        dbg_ack = 1'b0;
  logic [31:0] dbg_rdata = 32'h0;

  apb_regs dut (
    .pclk           (pclk),
    .apb_rst_n      (apb_rst_n),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (1'b0),
    .apb_psel       (psel),
    .apb_penable    (penable),
    .apb_pwrite     (pwrite),
    .apb_paddr      (paddr),
    .apb_pwdata     (pwdata),
    .apb_pstrb      (pstrb),
    .apb_prdata     (prdata),
    .apb_pready     (pready),
    .apb_pslverr    (pslverr),
    .cfg_req        (cfg_req),
    .cfg_done       (cfg_done),
    .cfg_updated    (cfg_updated),
    .cfg_enable     (cfg_enable),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .cfg_band_rows  (cfg_band_rows),
    .cfg_focal      (cfg_param[0]),
    .cfg_u0         (cfg_param[1]),
    .cfg_v0         (cfg_param[2]),
    .cfg_cam_height (cfg_param[3]),
    .cfg_lane_width (cfg_param[4]),
    .cfg_frame_dt   (cfg_param[5]),
    .cfg_speed      (cfg_param[6]),
    .cfg_yaw_rate   (cfg_param[7]),
    .cfg_q_y0       (cfg_param[8]),
    .cfg_q_psi      (cfg_param[9]),
    .cfg_q_c0       (cfg_param[10]),
    .cfg_q_c1       (cfg_param[11]),
    .cfg_meas_r     (cfg_param[12]),
    .cfg_p0_y0      (cfg_param[13]),
    .cfg_p0_psi     (cfg_param[14]),
    .cfg_p0_c0      (cfg_param[15]),
    .cfg_p0_c1      (cfg_param[16]),
    .cfg_score_min  (cfg_score_min),
    .cfg_margin_min (cfg_margin_min),
    .stat_valid     (stat_valid),
    .stat_flags     (stat_flags),
    .stat_frame     (stat_frame),
    .stat_dropped   (stat_dropped),
    .stat_accepted  (stat_accepted),
    .dbg_req        (dbg_req),
    .dbg_macro      (dbg_macro),
    .dbg_addr       (dbg_addr),
    .dbg_ack        (dbg_ack),
    .dbg_rdata      (dbg_rdata)
  );

  // CHECKS
  int failures = 0;

  function automatic void check(input bit ok, input string name, input string detail);
    if (!ok) begin
      failures++;
      $display("BENCH FAIL %s: %s (at %0t)", name, detail, $time);
    end
  endfunction

  initial begin
    #(5ms);
    $display("BENCH FAIL watchdog: the run did not finish");
    $finish;
  end

  // APB MASTER
  // Signals change 1 ns after a rising pclk edge and are sampled at the falling edge.
  logic [31:0] last_rdata;
  bit          last_error;
  int          last_cycles;
  bit          apb_aborted;

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            input logic [3:0] strobes);
    apb_aborted = 1'b0;
    @(posedge pclk);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = write ? data : 32'hDEAD_BEEF;
    pstrb   = write ? strobes : 4'h0;
    @(posedge pclk);
    #1;
    penable     = 1'b1;
    last_cycles = 0;
    forever begin
      @(negedge pclk);
      last_cycles++;
      if (!presetn) begin
        apb_aborted = 1'b1;
        break;
      end
      if (pready) begin
        break;
      end
      if (last_cycles > 200) begin
        check(1'b0, "apb_hang", $sformatf("no PREADY at 0x%03h", address));
        break;
      end
    end
    last_rdata = prdata;
    last_error = pslverr;
    @(posedge pclk);
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes = 4'hF);
    apb_access(1'b1, address, data, strobes);
  endtask

  task automatic apb_read(input logic [15:0] address);
    apb_access(1'b0, address, 32'h0, 4'h0);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input bit error,
                             input string name);
    apb_read(address);
    check(last_rdata == value && last_error == error, name,
          $sformatf("read 0x%03h gave 0x%08h err %0d, expected 0x%08h err %0d", address, last_rdata,
                    last_error, value, error));
  endtask

  // CONFIGURATION SETS
  function automatic logic [15:0] config_address(input int r);
    if (r == 0) return A_IMG_SIZE;
    if (r <= 6) return 16'(16'h014 + 4 * (r - 1));
    return 16'(16'h030 + 4 * (r - 7));
  endfunction

  function automatic logic [31:0] config_mask(input int r);
    if (r == 0) return 32'h0FFF_0FFF;
    if (r <= 6) return 32'h0000_0FFF;
    if (r <= 23) return 32'h00FF_FFFF;
    return 32'h0000_1FFF;
  endfunction

  function automatic logic [31:0] set_value(input int set, input int r);
    logic [31:0] h;
    if (set == 0) return 32'h0;
    h = 32'(set) * 32'h9E37_79B9 + 32'(r) * 32'h85EB_CA6B;
    h = h ^ (h >> 13);
    h = h * 32'hC2B2_AE35;
    return (h ^ (h >> 16)) & config_mask(r);
  endfunction

  function automatic logic set_enable(input int set);
    return set != 0 && set[0];
  endfunction

  function automatic logic [31:0] shadow_value(input int r);
    if (r == 0) return {4'd0, cfg_height, 4'd0, cfg_width};
    if (r <= 6) return {20'd0, cfg_band_rows[12 * (r - 1) +: 12]};
    if (r <= 23) return {8'd0, cfg_param[r - 7]};
    if (r == 24) return {19'd0, cfg_score_min};
    return {19'd0, cfg_margin_min};
  endfunction

  function automatic bit shadows_hold(input int set);
    bit same = cfg_enable == set_enable(set);
    for (int r = 0; r < CONFIG_REGS; r++) begin
      same = same && shadow_value(r) == set_value(set, r);
    end
    return same;
  endfunction

  task automatic write_set(input int set, input int first = 0, input int last = CONFIG_REGS - 1);
    for (int r = first; r <= last; r++) begin
      apb_write(config_address(r), set_value(set, r));
    end
  endtask

  task automatic request_update(input int set);
    apb_write(A_CTRL, {30'd0, 1'b1, set_enable(set)});
  endtask

  // STAND-IN FILTER SEQUENCER
  bit transfer_updated;
  bit transfer_aborted;
  int transfer_set;           // set that the shadows are compared with at cfg_done
  bit transfer_match;
  int transfer_shortest = 1000;
  int transfer_longest = 0;
  int done_width;

  task automatic core_transfer();
    int cycles = 0;
    transfer_aborted = 1'b0;
    @(posedge clk);
    #0.5;
    cfg_req = 1'b1;
    forever begin
      @(negedge clk);
      cycles++;
      if (!rst_n || !core_rst_n) begin
        transfer_aborted = 1'b1;
        break;
      end
      if (cfg_done) begin
        transfer_shortest = cycles < transfer_shortest ? cycles : transfer_shortest;
        transfer_longest  = cycles > transfer_longest ? cycles : transfer_longest;
        break;
      end
      if (cycles > 2000) begin
        check(1'b0, "transfer_hang", "no cfg_done");
        break;
      end
    end
    transfer_updated = cfg_updated;
    transfer_match   = shadows_hold(transfer_set);
    @(posedge clk);
    #0.5;
    cfg_req = 1'b0;
  endtask

  // a done pulse lasts exactly one core cycle
  initial begin
    forever begin
      @(negedge clk);
      done_width = cfg_done ? done_width + 1 : 0;
      check(done_width <= 1, "done_pulse", "cfg_done high for more than one cycle");
    end
  end

  // STAND-IN LINE BUFFER
  int window_reads = 0;
  int window_delay = 12;      // longest stand-in answer, core cycles

  initial begin
    void'($value$plusargs("window_delay=%d", window_delay));
  end

  function automatic logic [31:0] window_word(input logic [3:0] macro, input logic [8:0] word);
    return {4'hA, macro, 3'd0, word, 3'd0, word ^ 9'h15A};
  endfunction

  initial begin
    logic [3:0] macro;
    logic [8:0] word;
    forever begin
      @(negedge clk);
      if (dbg_req && core_rst_n) begin
        macro = dbg_macro;
        word  = dbg_addr;
        window_reads++;
        check(macro <= 4'd11, "window_macro", $sformatf("request for macro %0d", macro));
        repeat ($urandom_range(1, window_delay)) begin
          @(negedge clk);
          if (!core_rst_n) begin
            break;
          end
          check(!dbg_req, "window_pulse", "dbg_req high for more than one cycle");
          check(dbg_macro == macro && dbg_addr == word, "window_hold", "address changed before dbg_ack");
        end
        if (core_rst_n) begin
          @(posedge clk);
          #0.5;
          dbg_ack   = 1'b1;
          dbg_rdata = window_word(macro, word);
          @(posedge clk);
          #0.5;
          dbg_ack = 1'b0;
        end
      end
    end
  end

  // STAND-IN RECORD OUTPUT
  task automatic send_status(input logic [7:0] flags, input logic [15:0] frame, input logic [7:0] dropped,
                             input logic [4:0] accepted);
    @(posedge clk);
    #0.5;
    stat_valid    = 1'b1;
    stat_flags    = flags;
    stat_frame    = frame;
    stat_dropped  = dropped;
    stat_accepted = accepted;
    @(posedge clk);
    #0.5;
    stat_valid    = 1'b0;
    stat_flags    = 8'hFF;
    stat_frame    = 16'hFFFF;
    stat_dropped  = 8'hFF;
    stat_accepted = 5'h1F;
    repeat (40) @(posedge clk);
  endtask

  // RESETS
  task automatic pulse_core_reset(input real width);
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(input real width);
    presetn = 1'b0;
    #(width);
    presetn = 1'b1;
  endtask

  task automatic settle(input int cycles = 30);
    repeat (cycles) @(posedge pclk);
  endtask

  // TEST: REGISTERS
  task automatic test_regs();
    expect_read(A_ID, 32'h524D_5401, 1'b0, "regs_id");
    check(last_cycles == 2, "regs_wait_state", $sformatf("read took %0d access cycles", last_cycles));
    expect_read(A_CTRL, 32'h0, 1'b0, "regs_reset_value");
    expect_read(A_DBG_ADDR, 32'h0, 1'b0, "regs_reset_value");
    for (int r = 0; r < CONFIG_REGS; r++) begin
      expect_read(config_address(r), 32'h0, 1'b0, "regs_reset_value");
    end
    write_set(7);
    check(last_cycles == 2, "regs_wait_state", $sformatf("write took %0d access cycles", last_cycles));
    for (int r = 0; r < CONFIG_REGS; r++) begin
      expect_read(config_address(r), set_value(7, r), 1'b0, "regs_readback");
    end
    write_set(8);
    for (int r = 0; r < CONFIG_REGS; r++) begin
      expect_read(config_address(r), set_value(8, r), 1'b0, "regs_readback");
    end
    apb_write(A_DBG_ADDR, 32'hFFFF_FFFF);
    expect_read(A_DBG_ADDR, 32'h000F_01FF, 1'b0, "regs_readback");
    apb_write(A_CTRL, 32'h0000_0001);
    expect_read(A_CTRL, 32'h1, 1'b0, "regs_readback");
    apb_write(A_ID, 32'h0);
    check(!last_error, "regs_read_only", "write to ID gave PSLVERR");
    expect_read(A_ID, 32'h524D_5401, 1'b0, "regs_read_only");
    apb_write(A_LAST, 32'hFFFF_FFFF);
    expect_read(A_LAST, 32'h0, 1'b0, "regs_read_only");
  endtask

  // TEST: BYTE STROBES
  task automatic test_strobes();
    logic [31:0] value;
    apb_write(16'h030, 32'h00A1_B2C3);
    for (int s = 0; s < 16; s++) begin
      apb_write(16'h030, 32'h0000_0000);
      apb_write(16'h030, 32'h00FF_FFFF, 4'(s));
      value = 32'h0;
      for (int b = 0; b < 3; b++) begin
        value[8 * b +: 8] = s[b] ? 8'hFF : 8'h00;
      end
      expect_read(16'h030, value, 1'b0, "strobes");
    end
    apb_write(A_IMG_SIZE, 32'h0ABC_0DEF);
    apb_write(A_IMG_SIZE, 32'h0123_0456, 4'b0100);
    expect_read(A_IMG_SIZE, 32'h0A23_0DEF, 1'b0, "strobes");
    apb_write(A_IMG_SIZE, 32'h0000_0000, 4'b0000);
    expect_read(A_IMG_SIZE, 32'h0A23_0DEF, 1'b0, "strobes");
    apb_write(16'h074, 32'h0000_1234, 4'b0001);
    expect_read(16'h074, 32'h0000_0034, 1'b0, "strobes");
    apb_write(A_CTRL, 32'h0000_0003, 4'b1110);
    expect_read(A_CTRL, 32'h0, 1'b0, "strobes");
  endtask

  // TEST: UNMAPPED ADDRESSES
  task automatic test_pslverr();
    logic [15:0] holes [8] = '{16'h02C, 16'h07C, 16'h088, 16'h08C, 16'h0FC, 16'h100, 16'h1010, 16'hFFFC};
    write_set(3);
    foreach (holes[i]) begin
      apb_write(holes[i], 32'hFFFF_FFFF);
      check(last_error, "pslverr_write", $sformatf("write to 0x%04h without PSLVERR", holes[i]));
      check(last_cycles == 2, "regs_wait_state", $sformatf("error took %0d cycles", last_cycles));
      expect_read(holes[i], 32'h0, 1'b1, "pslverr_read");
    end
    for (int r = 0; r < CONFIG_REGS; r++) begin
      expect_read(config_address(r), set_value(3, r), 1'b0, "pslverr_no_write");
    end
    expect_read(A_CTRL, 32'h0, 1'b0, "pslverr_no_write");
    expect_read(16'h011, set_value(3, 0), 1'b0, "regs_readback");
  endtask

  // TEST: CONFIGURATION TRANSFER AND TORN SETS
  task automatic test_transfer();
    write_set(5);
    request_update(5);
    expect_read(A_CTRL, {30'd0, 1'b1, set_enable(5)}, 1'b0, "update_pending");
    core_transfer();
    check(transfer_updated && shadows_hold(5), "transfer_load", "set 5 not loaded");
    expect_read(A_CTRL, {30'd0, 1'b0, set_enable(5)}, 1'b0, "update_cleared");

    core_transfer();
    check(!transfer_updated && shadows_hold(5), "transfer_keep", "shadows changed without update");

    // half a new set across a start of frame
    write_set(6, 0, 12);
    core_transfer();
    check(!transfer_updated && shadows_hold(5), "torn_set", "half a set was loaded");
    write_set(6, 13, CONFIG_REGS - 1);
    request_update(6);
    core_transfer();
    check(transfer_updated && shadows_hold(6), "transfer_load", "set 6 not loaded");

    // a configuration write after the update request cancels it
    write_set(9);
    request_update(9);
    apb_write(config_address(4), set_value(10, 4));
    expect_read(A_CTRL, {30'd0, 1'b0, set_enable(9)}, 1'b0, "update_cancel");
    core_transfer();
    check(!transfer_updated && shadows_hold(6), "update_cancel", "cancelled update was loaded");

    // an update that waits for the next start of frame
    write_set(11);
    request_update(11);
    settle(200);
    check(shadows_hold(6), "transfer_keep", "shadows changed before the request");
    core_transfer();
    check(transfer_updated && shadows_hold(11), "transfer_load", "set 11 not loaded");
    $display("FIGURE transfer_cycles_min %0d", transfer_shortest);
    $display("FIGURE transfer_cycles_max %0d", transfer_longest);
  endtask

  // TEST: WRITES DURING A TRANSFER
  // The write starts at a swept offset from the request. It may land before the request arrives (no
  // update), meet the hold (it waits and misses the transfer) or come after it.
  task automatic test_hold();
    int held = 0;
    int waits = 0;
    int longest = 0;
    int target;
    logic [31:0] value;
    for (int n = 0; n < 48; n++) begin
      target = (n * 7) % CONFIG_REGS;
      value  = set_value(200 + n, target);
      write_set(20 + n);
      request_update(20 + n);
      transfer_set = 20 + n;
      fork
        core_transfer();
        begin
          #(real'(n) * 4.0 + 1.0);
          if (n % 4 == 3) begin
            apb_write(A_DBG_ADDR, {12'd0, 4'(n % 12), 7'd0, 9'(n)});
            check(last_cycles == 2, "hold_other", $sformatf("DBG_ADDR write took %0d cycles", last_cycles));
          end else begin
            apb_write(config_address(target), value);
            if (last_cycles > 2) begin
              waits++;
              longest = last_cycles > longest ? last_cycles : longest;
            end
          end
        end
      join
      if (transfer_updated) begin
        held = 20 + n;
      end
      check(transfer_match == transfer_updated, "hold_set",
            $sformatf("offset %0d: the core loaded no complete set", n));
      check(shadows_hold(held), "hold_set", $sformatf("offset %0d: shadows changed after the transfer", n));
      if (n % 4 != 3) begin
        expect_read(config_address(target), value, 1'b0, "hold_write_lands");
      end
    end
    check(waits > 0, "hold_wait", "no write met a transfer");
    $display("FIGURE hold_wait_pclk %0d", longest);
  endtask

  // TEST: CORE RESET
  task automatic test_core_reset();
    int loaded;
    write_set(50);
    request_update(50);
    core_transfer();
    check(transfer_updated && shadows_hold(50), "transfer_load", "set 50 not loaded");

    // a reset after the load sets the update bit again
    pulse_core_reset(1.0);
    #1;
    check(shadows_hold(0), "core_reset_shadows", "shadows not cleared by the core reset");
    expect_read(A_STATUS, 32'h0, 1'b1, "core_reset_pslverr");
    settle(20);
    expect_read(A_CTRL, {30'd0, 1'b1, set_enable(50)}, 1'b0, "core_reset_update");
    core_transfer();
    check(transfer_updated && shadows_hold(50), "core_reset_reload", "set 50 not reloaded");

    // a configuration write since the update request keeps it clear
    apb_write(config_address(0), set_value(51, 0));
    pulse_core_reset(30.0);
    settle(20);
    expect_read(A_CTRL, {30'd0, 1'b0, set_enable(50)}, 1'b0, "core_reset_dirty");
    core_transfer();
    check(!transfer_updated && shadows_hold(0), "core_reset_dirty", "a partial set was loaded");

    // a reset at every point of a transfer, then a request in the first core cycle after it
    loaded = 0;
    for (int n = 0; n < 40; n++) begin
      write_set(60 + n);
      request_update(60 + n);
      transfer_set = 60 + n;
      fork
        core_transfer();
        begin
          #(real'(n) * 4.0 + 1.0);
          pulse_core_reset(real'(n % 5) + 0.5);
        end
      join
      if (!transfer_aborted) begin
        loaded++;
        check(!transfer_updated || transfer_match, "core_reset_transfer", "mixed set");
      end
      wait (core_rst_n);
      core_transfer();
      check(!transfer_aborted && transfer_updated && shadows_hold(60 + n), "core_reset_reload",
            $sformatf("set %0d not reloaded after the reset", 60 + n));
    end
    check(loaded > 0 && loaded < 40, "core_reset_sweep", $sformatf("%0d of 40 transfers ended", loaded));

    // accesses during a core reset and in the first pclk cycle after it
    fork
      pulse_core_reset(300.0);
      begin
        #3;
        expect_read(config_address(5), set_value(99, 5), 1'b0, "core_reset_regs");
        expect_read(A_DBG_DATA, 32'h0, 1'b1, "core_reset_pslverr");
        expect_read(config_address(6), set_value(99, 6), 1'b0, "core_reset_regs");
        expect_read(A_LAST, 32'h0, 1'b1, "core_reset_pslverr");
      end
    join
    expect_read(A_STATUS, 32'h0, 1'b1, "core_reset_pslverr");
    settle(20);
    expect_read(A_STATUS, 32'h0, 1'b0, "core_reset_recovers");
  endtask

  // TEST: APB RESET
  task automatic test_apb_reset();
    int held = 50;
    int first_shortest = 1000;
    int first_longest = 0;
    int updated = 0;
    int kept = 0;
    write_set(held);
    request_update(held);
    core_transfer();
    check(transfer_updated && shadows_hold(held), "transfer_load", "set 50 not loaded");

    // a short reset at every point of a transfer
    for (int n = 0; n < 60; n++) begin
      write_set(100 + n);
      request_update(100 + n);
      fork
        core_transfer();
        begin
          #(real'(n) * 3.0 + 2.0);
          pulse_apb_reset(real'(n % 7) * 4.0 + 1.0);
          // an access in the first cycle after the reset ends
          apb_read(A_IMG_SIZE);
          check(last_rdata == 32'h0 && !last_error, "apb_reset_first_access",
                $sformatf("read 0x%08h err %0d", last_rdata, last_error));
          check(last_cycles > 5, "apb_reset_stretch", $sformatf("ready after %0d cycles", last_cycles));
          first_shortest = last_cycles < first_shortest ? last_cycles : first_shortest;
          first_longest  = last_cycles > first_longest ? last_cycles : first_longest;
        end
      join
      if (transfer_updated) begin
        updated++;
        held = 100 + n;
      end else begin
        kept++;
      end
      check(shadows_hold(held), "apb_reset_transfer", $sformatf("offset %0d: shadows are no complete set", n));
      for (int r = 0; r < CONFIG_REGS; r++) begin
        expect_read(config_address(r), 32'h0, 1'b0, "apb_reset_clears");
      end
      expect_read(A_CTRL, 32'h0, 1'b0, "apb_reset_clears");
      core_transfer();
      check(!transfer_updated && shadows_hold(held), "apb_reset_keeps", "shadows changed after the reset");
    end
    check(updated > 0 && kept > 0, "apb_reset_sweep", $sformatf("%0d loaded, %0d kept", updated, kept));
    $display("FIGURE apb_reset_first_access_min %0d", first_shortest);
    $display("FIGURE apb_reset_first_access_max %0d", first_longest);

    // a reset during the request and a long reset
    fork
      core_transfer();
      pulse_apb_reset(400.0);
    join
    check(!transfer_updated && shadows_hold(held), "apb_reset_keeps", "no update expected");
  endtask

  // TEST: DEBUG WINDOW
  task automatic test_debug();
    int longest = 0;
    int reads;
    for (int n = 0; n < 40; n++) begin
      logic [3:0] macro = 4'($urandom_range(0, 11));
      logic [8:0] word = 9'($urandom);
      apb_write(A_DBG_ADDR, {12'd0, macro, 7'd0, word});
      expect_read(A_DBG_DATA, window_word(macro, word), 1'b0, "debug_data");
      longest = last_cycles > longest ? last_cycles : longest;
    end
    $display("FIGURE debug_wait_pclk %0d", longest);
    check(longest <= WINDOW_LIMIT, "debug_wait", $sformatf("a read waited %0d pclk cycles", longest));

    // macros 12 to 15 do not exist
    reads = window_reads;
    apb_write(A_DBG_ADDR, 32'h000C_0001);
    expect_read(A_DBG_DATA, 32'h0, 1'b1, "debug_bad_macro");
    apb_write(A_DBG_ADDR, 32'h000F_0001);
    expect_read(A_DBG_DATA, 32'h0, 1'b1, "debug_bad_macro");
    check(window_reads == reads, "debug_bad_macro", "a request reached the core");

    // a core reset at every point of a read
    for (int n = 0; n < 24; n++) begin
      apb_write(A_DBG_ADDR, {12'd0, 4'(n % 12), 7'd0, 9'(n * 19)});
      fork
        apb_read(A_DBG_DATA);
        begin
          #(real'(n) * 7.0 + 1.0);
          pulse_core_reset(2.0);
        end
      join
      check(last_error ? last_rdata == 32'h0 : last_rdata == window_word(4'(n % 12), 9'(n * 19)),
            "debug_core_reset", $sformatf("read gave 0x%08h err %0d", last_rdata, last_error));
      settle(10);
      expect_read(A_DBG_DATA, window_word(4'(n % 12), 9'(n * 19)), 1'b0, "debug_after_reset");
    end

    // an APB reset during a read, then a read of the cleared address
    for (int n = 0; n < 12; n++) begin
      apb_write(A_DBG_ADDR, {12'd0, 4'd7, 7'd0, 9'(n + 300)});
      fork
        apb_read(A_DBG_DATA);
        begin
          #(real'(n) * 9.0 + 25.0);
          pulse_apb_reset(3.0);
        end
      join
      settle(2);
      expect_read(A_DBG_DATA, window_word(4'd0, 9'd0), 1'b0, "debug_apb_reset");
    end
  endtask

  // TEST: STATUS
  task automatic test_status();
    expect_read(A_STATUS, 32'h0, 1'b0, "status_reset");
    send_status(8'h02, 16'h1234, 8'd0, 5'd7);
    expect_read(A_STATUS, 32'h01, 1'b0, "status_map");
    expect_read(A_LAST, {3'd0, 5'd7, 8'd0, 16'h1234}, 1'b0, "status_last");
    send_status(8'h01, 16'h1235, 8'd0, 5'd3);
    expect_read(A_STATUS, 32'h03, 1'b0, "status_sticky");
    send_status(8'h00, 16'h1236, 8'd2, 5'd0);
    expect_read(A_STATUS, 32'h13, 1'b0, "status_map");
    expect_read(A_LAST, {3'd0, 5'd0, 8'd2, 16'h1236}, 1'b0, "status_last");
    send_status(8'h38, 16'h1237, 8'd0, 5'd24);
    expect_read(A_STATUS, 32'h3F, 1'b0, "status_map");
    expect_read(A_LAST, {3'd0, 5'd24, 8'd0, 16'h1237}, 1'b0, "status_last");
    send_status(8'hC4, 16'h1238, 8'd0, 5'd1);
    expect_read(A_STATUS, 32'h3F, 1'b0, "status_sticky");
    expect_read(A_LAST, {3'd0, 5'd1, 8'd0, 16'h1238}, 1'b0, "status_last");
    apb_write(A_STATUS, 32'h0000_0005);
    expect_read(A_STATUS, 32'h3A, 1'b0, "status_w1c");
    apb_write(A_STATUS, 32'h0000_003F, 4'b0000);
    expect_read(A_STATUS, 32'h3A, 1'b0, "status_w1c");
    apb_write(A_STATUS, 32'hFFFF_FFFF);
    expect_read(A_STATUS, 32'h00, 1'b0, "status_w1c");
    expect_read(A_LAST, {3'd0, 5'd1, 8'd0, 16'h1238}, 1'b0, "status_last");

    // a core reset clears both ends
    send_status(8'h20, 16'h4321, 8'd0, 5'd2);
    pulse_core_reset(5.0);
    settle(20);
    expect_read(A_STATUS, 32'h0, 1'b0, "status_core_reset");
    expect_read(A_LAST, 32'h0, 1'b0, "status_core_reset");
    send_status(8'h10, 16'h0001, 8'd0, 5'd1);
    expect_read(A_STATUS, 32'h08, 1'b0, "status_after_reset");

    // an APB reset clears both ends
    pulse_apb_reset(2.0);
    settle(20);
    expect_read(A_STATUS, 32'h0, 1'b0, "status_apb_reset");
    send_status(8'h20, 16'h0002, 8'd0, 5'd1);
    expect_read(A_STATUS, 32'h20, 1'b0, "status_after_reset");
    expect_read(A_LAST, {3'd0, 5'd1, 8'd0, 16'h0002}, 1'b0, "status_last");
  endtask

  // SEQUENCE
  initial begin
    #(37.0);
    rst_n   = 1'b1;
    #(11.0);
    presetn = 1'b1;
    repeat (12) @(posedge pclk);
    if (test_name == "all" || test_name == "regs")       test_regs();
    if (test_name == "all" || test_name == "strobes")    test_strobes();
    if (test_name == "all" || test_name == "pslverr")    test_pslverr();
    if (test_name == "all" || test_name == "transfer")   test_transfer();
    if (test_name == "all" || test_name == "hold")       test_hold();
    if (test_name == "all" || test_name == "core_reset") test_core_reset();
    if (test_name == "all" || test_name == "apb_reset")  test_apb_reset();
    if (test_name == "all" || test_name == "debug")      test_debug();
    if (test_name == "all" || test_name == "status")     test_status();
    settle(4);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", failures);
    end
    $finish;
  end

endmodule
