`timescale 1ns/1ps

module gienah_fpr_tb;

  // CONSTANTS

  localparam logic [63:0] FILLER = 64'h8000_8000_8000_8000;
  localparam int RING = 16;

  localparam logic [15:0] A_ID       = 16'h0000;
  localparam logic [15:0] A_CTRL     = 16'h0004;
  localparam logic [15:0] A_SCAN     = 16'h0008;
  localparam logic [15:0] A_TRACK    = 16'h000C;
  localparam logic [15:0] A_IRQ_EN   = 16'h0010;
  localparam logic [15:0] A_STATUS   = 16'h0014;
  localparam logic [15:0] A_LINE     = 16'h0018;
  localparam logic [15:0] A_FRAME    = 16'h001C;
  localparam logic [15:0] A_ERRCNT0  = 16'h0020;
  localparam logic [15:0] A_ERRCNT1  = 16'h0024;
  localparam logic [15:0] A_PROGRESS = 16'h0028;

  localparam logic [31:0] CTRL_RESET  = 32'h0000_0400;
  localparam logic [31:0] SCAN_RESET  = 32'h0400_00FF;
  localparam logic [31:0] TRACK_RESET = 32'h0000_2410;
  localparam logic [31:0] CTRL_MASK   = 32'h00FF_0F03;
  localparam logic [31:0] SCAN_MASK   = 32'hFFFF_00FF;
  localparam logic [31:0] TRACK_MASK  = 32'h0000_FFFF;
  localparam logic [31:0] IRQ_MASK    = 32'h0000_01FF;

  localparam int S_FRAME    = 0;
  localparam int S_FILL     = 1;
  localparam int S_DROP     = 2;
  localparam int S_EARLY    = 3;
  localparam int S_TIMEOUT  = 4;
  localparam int S_EXTRA    = 5;
  localparam int S_LOCKLOSS = 6;
  localparam int S_LOCK     = 7;
  localparam int S_CORERST  = 8;

  localparam int C_FILL     = 0;
  localparam int C_DROP     = 1;
  localparam int C_EARLY    = 2;
  localparam int C_TIMEOUT  = 3;
  localparam int C_EXTRA    = 4;
  localparam int C_LOCKLOSS = 5;
  localparam int C_FRAMES   = 6;

  // A register write reaches the core copies well inside this time.
  localparam real SETTLE_NS = 400.0;
  // After a core reset the APB side sends every setting again.
  localparam real RESEND_NS = 1500.0;
  // The window lags the panel by four to five cycles and a command leaves two
  // cycles after its window cycle, so a command may come this many cycles
  // nearer a DE rise than GUARD, and after an early DE rise.
  localparam int WINDOW_LAG = 7;
  // After a DE fall the same lags add to GUARD, less one cycle for the
  // quantization of the measured DE position.
  localparam int FALL_LAG = 5;

  // CLOCKS

  real clk_period = 7.30;
  real pclk_period = 25.0;
  real panel_period = 8.9;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic panel_clk = 1'b0;

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) clk_period = value;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #1.317;
    forever #(pclk_period / 2.0) apb_pclk = ~apb_pclk;
  end

  initial begin
    #0.037;
    forever #(panel_period / 2.0) panel_clk = ~panel_clk;
  end

  longint cycle = 0;
  longint pcycle = 0;

  realtime clk_rise_t = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    clk_rise_t = $realtime;
  end
  always @(posedge apb_pclk) pcycle = pcycle + 1;

  // DEVICE UNDER TEST

  logic         rst_n = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [15:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          irq;
  logic         afe_valid = 1'b0;
  logic [143:0] afe_data = '0;
  wire  [15:0]  afe_row_cmd;
  wire          afe_row_strobe;
  wire          pix_valid;
  wire  [63:0]  pix_data;
  logic         pix_ready = 1'b1;
  logic         disp_hsync = 1'b0;
  logic         disp_vsync = 1'b0;
  logic         disp_de = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  gienah_fpr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (apb_pprot),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .afe_valid      (afe_valid),
    .afe_data       (afe_data),
    .afe_row_cmd    (afe_row_cmd),
    .afe_row_strobe (afe_row_strobe),
    .pix_valid      (pix_valid),
    .pix_data       (pix_data),
    .pix_ready      (pix_ready),
    .disp_hsync     (disp_hsync),
    .disp_vsync     (disp_vsync),
    .disp_de        (disp_de),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // REPORTING

  int fail_count = 0;

  function automatic void fail(string message);
    fail_count++;
    if (fail_count <= 40) $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
    else if (fail_count == 41) $display("BENCH FAIL further failures are not printed");
  endfunction

  function automatic void note(string message);
    $display("note %0.1f ns: %s", $realtime, message);
  endfunction

  // RANDOM NUMBERS

  longint unsigned rng_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [31:0] rnd32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0];
  endfunction

  function automatic int rnd_int(int lo, int hi);
    logic [31:0] span;
    span = 32'(hi - lo + 1);
    return lo + int'(rnd32() % span);
  endfunction

  function automatic logic [63:0] rnd64();
    return {rnd32(), rnd32()};
  endfunction

  // Weights mostly within +-0.5 so that pixels seldom saturate, some at full range.
  function automatic logic [63:0] rnd_weights();
    logic [63:0] w;
    for (int k = 0; k < 4; k++) begin
      if (rnd_int(0, 7) == 0) w[16*k +: 16] = rnd32()[15:0];
      else w[16*k +: 16] = 16'(rnd_int(-8192, 8191));
    end
    return w;
  endfunction

  // ARITHMETIC MODEL

  int lanes = 8;
  int cols = 24;

  function automatic longint sat16(longint v);
    if (v > 32767) return 32767;
    if (v < -32768) return -32768;
    return v;
  endfunction

  function automatic logic [15:0] lms_pixel(logic [63:0] w, int x, int r0, int r1, int r2, int r3);
    longint sum;
    longint y;
    sum = longint'($signed(w[15:0])) * r0 + longint'($signed(w[31:16])) * r1
        + longint'($signed(w[47:32])) * r2 + longint'($signed(w[63:48])) * r3;
    y = (sum + 8192) >>> 14;
    return 16'(sat16(longint'(x) - y));
  endfunction

  function automatic logic [63:0] lms_update(logic [63:0] w, logic [15:0] e, int r0, int r1, int r2, int r3, int s);
    logic [63:0] result;
    longint weight;
    longint product;
    longint delta;
    int r;
    for (int k = 0; k < 4; k++) begin
      r = (k == 0) ? r0 : (k == 1) ? r1 : (k == 2) ? r2 : r3;
      weight = longint'($signed(w[16*k +: 16]));
      product = longint'($signed(e)) * r;
      delta = (product + (longint'(1) <<< (s - 1))) >>> s;
      result[16*k +: 16] = 16'(sat16(weight + delta));
    end
    return result;
  endfunction

  // WEIGHT MODEL

  logic [63:0] weight_model [8][256];
  logic [63:0] weight_alt   [8][256];
  logic [63:0] weight_prev  [8][256];
  bit          weight_known [8][256];
  bit          weight_ambiguous   [8][256];
  int          weight_version   [8][256];
  longint      weight_update_edge [8][256];

  bit          host_pending [8][256];
  bit          host_claim   [8][256];
  logic [63:0] host_value   [8][256];
  logic [63:0] host_before  [8][256];

  initial begin
    for (int l = 0; l < 8; l++) begin
      for (int a = 0; a < 256; a++) begin
        weight_known[l][a] = 0;
        weight_ambiguous[l][a] = 0;
        weight_version[l][a] = 0;
        weight_update_edge[l][a] = -1000;
        host_pending[l][a] = 0;
        host_claim[l][a] = 0;
      end
    end
  end

  function automatic void weight_set(int l, int a, logic [63:0] value);
    weight_model[l][a] = value;
    weight_ambiguous[l][a] = 0;
    weight_known[l][a] = 1;
    weight_version[l][a]++;
  endfunction

  // COUNTER AND STICKY EXPECTATIONS

  longint count_lo [7];
  longint count_hi [7];
  bit     sticky_must [9];
  bit     sticky_may  [9];

  function automatic int sticky_of(int counter);
    case (counter)
      C_FILL:     return S_FILL;
      C_DROP:     return S_DROP;
      C_EARLY:    return S_EARLY;
      C_TIMEOUT:  return S_TIMEOUT;
      C_EXTRA:    return S_EXTRA;
      C_LOCKLOSS: return S_LOCKLOSS;
      default:    return S_FRAME;
    endcase
  endfunction

  function automatic void count_add(int counter, int lo, int hi);
    count_lo[counter] += lo;
    count_hi[counter] += hi;
    if (lo > 0) sticky_must[sticky_of(counter)] = 1;
    if (hi > 0) sticky_may[sticky_of(counter)] = 1;
  endfunction

  function automatic void sticky_event(int index, bit sure);
    if (sure) sticky_must[index] = 1;
    sticky_may[index] = 1;
  endfunction

  function automatic void count_clear();
    for (int i = 0; i < 7; i++) begin
      count_lo[i] = 0;
      count_hi[i] = 0;
    end
  endfunction

  initial begin
    count_clear();
    for (int i = 0; i < 9; i++) begin
      sticky_must[i] = 0;
      sticky_may[i] = 0;
    end
  end

  // REGISTER MODEL AND SETTINGS HISTORY

  logic [31:0] model_ctrl = CTRL_RESET;
  logic [31:0] model_scan = SCAN_RESET;
  logic [31:0] model_track = TRACK_RESET;
  logic [31:0] model_irq_en = '0;
  logic [31:0] model_wstage = '0;
  logic [31:0] model_whold = '0;
  int          reg_writes_since_reset = 0;

  realtime     history_time [$];
  logic [31:0] history_ctrl [$];
  logic [31:0] history_scan [$];

  int          guard_old = 16;
  realtime     guard_change_t = -1e9;

  // Time after a write from which the core must use it. The settings bound
  // case narrows it to the specified 10 apb_pclk plus 12 clk cycles.
  real         settle_ns = SETTLE_NS;

  function automatic void history_push();
    history_time.push_back($realtime);
    history_ctrl.push_back(model_ctrl);
    history_scan.push_back(model_scan);
  endfunction

  function automatic int history_at(realtime t);
    for (int i = history_time.size() - 1; i >= 0; i--) if (history_time[i] <= t) return i;
    return -1;
  endfunction

  function automatic logic [31:0] history_ctrl_at(realtime t);
    int i = history_at(t);
    return (i < 0) ? CTRL_RESET : history_ctrl[i];
  endfunction

  function automatic logic [31:0] history_scan_at(realtime t);
    int i = history_at(t);
    return (i < 0) ? SCAN_RESET : history_scan[i];
  endfunction

  function automatic bit history_enable_surely(realtime t, bit value);
    int i = history_at(t - settle_ns);
    logic [31:0] c = (i < 0) ? CTRL_RESET : history_ctrl[i];
    if (c[0] != value) return 0;
    for (int k = i + 1; k < history_time.size(); k++) if (history_time[k] <= t && history_ctrl[k][0] != value) return 0;
    return 1;
  endfunction

  function automatic bit history_changed_between(realtime t0, realtime t1);
    for (int k = 0; k < history_time.size(); k++) if (history_time[k] > t0 && history_time[k] <= t1) return 1;
    return 0;
  endfunction

  function automatic int guard_now();
    return int'(model_track[7:0]);
  endfunction

  function automatic int guard_min(realtime t);
    if (t - guard_change_t < settle_ns) return (guard_old < guard_now()) ? guard_old : guard_now();
    return guard_now();
  endfunction

  function automatic int guard_max(realtime t);
    if (t - guard_change_t < settle_ns) return (guard_old > guard_now()) ? guard_old : guard_now();
    return guard_now();
  endfunction

  // RESET STATE

  realtime core_fall_t = -1e9;
  realtime core_rise_t = -1e9;
  longint  core_fall_cycle = 0;
  longint  core_rise_cycle = -100;
  bit      core_flushed = 0;
  bit      core_reset_seen = 0;
  bit      apb_reset_seen = 0;
  int      core_epoch = 0;
  realtime apb_fall_t = -1e9;
  realtime apb_rise_t = -1e9;
  longint  apb_fall_pcycle = 0;
  longint  apb_rise_pcycle = -100;
  int      apb_epoch = 0;

  function automatic bit core_quiet_required();
    if (!rst_n) return (cycle - core_fall_cycle >= 3);
    return (core_rise_cycle > core_fall_cycle) && (cycle - core_rise_cycle <= 2);
  endfunction

  function automatic bit enable_sure(realtime t);
    if (!rst_n || !apb_presetn) return 0;
    if (t - core_rise_t < RESEND_NS + SETTLE_NS) return 0;
    if (t - apb_rise_t < SETTLE_NS) return 0;
    return history_enable_surely(t, 1);
  endfunction

  function automatic bit enable_off_sure(realtime t);
    if (!rst_n && t - core_fall_t > 4 * clk_period) return 1;
    return history_enable_surely(t, 0);
  endfunction

  // PANEL TIMING

  int panel_line_clocks = 131;
  int panel_hsync_clocks = 8;
  int panel_de_start_clocks = 33;
  int panel_de_len_clocks = 82;
  int panel_frame_lines = 12;
  int panel_vsync_lines = 2;
  int panel_first_active = 3;
  int panel_active_lines = 7;
  bit panel_on = 0;

  int panel_stretch_clocks = 0;
  int panel_next_extra_lines = 0;
  bit panel_next_shift = 0;
  int panel_early_line = -1;
  int panel_early_clocks = 0;
  int panel_gone_clocks = 0;
  int panel_vsync_offset = 2;   // panel clocks from the HSYNC rise of line 0 to the VSYNC rise, negative before it

  int frame_lines = 12;
  int frame_first = 3;
  int frame_active = 7;
  int frame_early_line = -1;
  int frame_early_clocks = 0;
  int frame_vsync_offset = 2;
  int panel_h = 0;
  int panel_line = 0;
  int panel_cur_len = 131;
  bit panel_restart = 1;

  int      hsync_count = 0;
  int      vsync_count = 0;
  realtime hsync_rise_t [256];
  realtime vsync_rise_t [64];
  realtime hsync_last_t = -1e9;
  realtime vsync_last_t = -1e9;
  realtime frame_edge_t = -1e9;     // later of the VSYNC rise and the HSYNC rise of line 0
  realtime panel_edge_t = 0;
  bit      frame_edge_pending = 0;
  realtime de_rise_t = -1e9;
  realtime de_fall_t = -1e9;
  bit      de_rise_early = 0;
  bit      early_closed = 0;
  bit      early_measured = 0;
  realtime early_rise_t = -1e9;
  int      early_injected = 0;

  realtime strobe_t [4] = '{-1e9, -1e9, -1e9, -1e9};
  real     rise_slack = 1e9;
  real     fall_slack = 1e9;

  int      lock_impossible_below = 1 << 30;
  int      lock_sure_vs = 1 << 30;
  bit      check_guard = 1;
  bit      check_live = 1;

  function automatic void panel_new_frame();
    frame_lines = panel_frame_lines + panel_next_extra_lines;
    panel_next_extra_lines = 0;
    frame_first = panel_first_active + (panel_next_shift ? 1 : 0);
    frame_active = panel_active_lines - (panel_next_shift ? 1 : 0);
    panel_next_shift = 0;
    frame_early_line = panel_early_line;
    frame_early_clocks = panel_early_clocks;
    panel_early_line = -1;
    frame_vsync_offset = panel_vsync_offset;
  endfunction

  function automatic bit panel_line_is_active(int line);
    return (line >= frame_first) && (line < frame_first + frame_active);
  endfunction

  function automatic bit de_at(realtime t);
    return (de_rise_t <= t) && (de_fall_t < de_rise_t || de_fall_t > t);
  endfunction

  function automatic void on_de_rise();
    realtime limit;
    de_rise_t = $realtime;
    de_rise_early = (panel_line == frame_early_line);
    if (de_rise_early) begin
      early_closed = 1;
      early_measured = 1;
      early_rise_t = $realtime;
      early_injected++;
      if (vsync_count >= lock_sure_vs) count_add(C_EARLY, 1, 1);
      else count_add(C_EARLY, 0, 1);
      return;
    end
    if (!check_guard) return;
    limit = (guard_min($realtime) - WINDOW_LAG) * clk_period;
    for (int i = 0; i < 4; i++) begin
      if (strobe_t[i] < de_rise_t && de_rise_t - strobe_t[i] < limit)
        fail($sformatf("row command at %0.1f ns is %0.1f cycles before the DE rise, GUARD is %0d", strobe_t[i],
                       (de_rise_t - strobe_t[i]) / clk_period, guard_min($realtime)));
      if (strobe_t[i] < de_rise_t && $realtime - guard_change_t > SETTLE_NS
          && (de_rise_t - strobe_t[i]) / clk_period - guard_now() < rise_slack)
        rise_slack = (de_rise_t - strobe_t[i]) / clk_period - guard_now();
    end
  endfunction

  always @(posedge panel_clk) begin
    bit hs;
    bit vs;
    bit de;
    int de_start;
    panel_edge_t = $realtime;
    if (!panel_on) begin
      disp_hsync = 0;
      disp_vsync = 0;
      if (disp_de) de_fall_t = $realtime;
      disp_de = 0;
      panel_restart = 1;
    end else if (panel_gone_clocks > 0) begin
      disp_hsync = 0;
      disp_vsync = 0;
      if (disp_de) de_fall_t = $realtime;
      disp_de = 0;
      panel_gone_clocks--;
      if (panel_gone_clocks == 0) panel_restart = 1;
    end else begin
      if (panel_restart) begin
        panel_restart = 0;
        panel_h = 0;
        panel_line = 0;
        panel_cur_len = panel_line_clocks;
        panel_new_frame();
      end
      if (panel_stretch_clocks != 0) begin
        panel_cur_len += panel_stretch_clocks;
        panel_stretch_clocks = 0;
      end
      de_start = (panel_line == frame_early_line) ? frame_early_clocks : panel_de_start_clocks;
      hs = (panel_h < panel_hsync_clocks);
      vs = (panel_line == 0 && panel_h >= frame_vsync_offset) || (panel_line > 0 && panel_line < panel_vsync_lines)
           || (panel_vsync_offset < 0 && panel_line == frame_lines - 1 && panel_h >= panel_cur_len + panel_vsync_offset);
      de = panel_line_is_active(panel_line) && panel_h >= de_start && panel_h < panel_de_start_clocks + panel_de_len_clocks;
      if (hs && !disp_hsync) begin
        hsync_count++;
        hsync_rise_t[hsync_count % 256] = $realtime;
        hsync_last_t = $realtime;
        early_closed = 0;
        if (frame_edge_pending) frame_edge_t = $realtime;
        frame_edge_pending = 0;
      end
      if (vs && !disp_vsync) begin
        vsync_count++;
        vsync_rise_t[vsync_count % 64] = $realtime;
        vsync_last_t = $realtime;
        frame_edge_pending = (panel_line != 0);
        if (panel_line == 0) frame_edge_t = $realtime;
      end
      if (de && !disp_de) on_de_rise();
      if (!de && disp_de) begin
        de_fall_t = $realtime;
        if (!de_rise_early) early_measured = 0;
      end
      disp_hsync = hs;
      disp_vsync = vs;
      disp_de = de;
      panel_h++;
      if (panel_h >= panel_cur_len) begin
        panel_h = 0;
        panel_cur_len = panel_line_clocks;
        panel_line++;
        if (panel_line >= frame_lines) begin
          panel_line = 0;
          panel_new_frame();
        end
      end
    end
  end

  // Time to the next DE rise of an undisturbed panel, zero while DE is high.
  function automatic real panel_ns_to_next_de();
    int h = panel_h;
    int line = panel_line;
    int len = panel_cur_len;
    int n = 0;
    int start;
    if (!panel_on || panel_gone_clocks > 0) return 1e9;
    for (int step = 0; step < 64; step++) begin
      start = (line == frame_early_line) ? frame_early_clocks : panel_de_start_clocks;
      if (panel_line_is_active(line) && h <= start) return (n + start - h) * panel_period;
      if (panel_line_is_active(line) && h < panel_de_start_clocks + panel_de_len_clocks) return 0.0;
      n += len - h;
      h = 0;
      len = panel_line_clocks;
      line++;
      if (line >= frame_lines) line = 0;
    end
    return 1e9;
  endfunction

  // Time to the next DE rise of an undisturbed panel, past any DE in progress.
  function automatic real panel_ns_to_next_rise();
    int h = panel_h;
    int line = panel_line;
    int len = panel_cur_len;
    int n = 0;
    int start;
    if (!panel_on || panel_gone_clocks > 0) return 1e9;
    for (int step = 0; step < 64; step++) begin
      start = (line == frame_early_line) ? frame_early_clocks : panel_de_start_clocks;
      if (panel_line_is_active(line) && h <= start) return (n + start - h) * panel_period;
      n += len - h;
      h = 0;
      len = panel_line_clocks;
      line++;
      if (line >= frame_lines) line = 0;
    end
    return 1e9;
  endfunction

  function automatic real panel_ns_to_next_vsync();
    if (!panel_on) return 1e9;
    return ((frame_lines - panel_line - 1) * panel_line_clocks + (panel_cur_len - panel_h) + panel_vsync_offset) * panel_period;
  endfunction

  // Time of the next VSYNC rise of an undisturbed panel whose VSYNC rises after HSYNC.
  function automatic realtime panel_vsync_time();
    int clocks = (frame_lines - panel_line - 1) * panel_line_clocks + (panel_cur_len - panel_h) + panel_vsync_offset;
    return panel_edge_t + (clocks + 1) * panel_period;
  endfunction

  function automatic real panel_ns_to_next_hsync();
    return (panel_cur_len - panel_h) * panel_period;
  endfunction

  function automatic real line_cycles();
    return panel_line_clocks * panel_period / clk_period;
  endfunction

  // Core reset release or panel start: lock needs two whole equal frames.
  function automatic void lock_restart();
    lock_impossible_below = vsync_count + 3;
    lock_sure_vs = vsync_count + 5;
  endfunction

  // Perturbation: lock may come back after LOCK_LINES lines, but is no longer sure.
  function automatic void lock_disturb();
    lock_sure_vs = vsync_count + 4;
  endfunction

  function automatic bit lock_sure();
    return panel_on && panel_gone_clocks == 0 && vsync_count >= lock_sure_vs && rst_n;
  endfunction

  task automatic panel_start();
    panel_on = 1;
    lock_restart();
  endtask

  // APB MASTER

  bit apb_busy = 0;
  int sram_wait_max = 0;

  bit          request_valid = 0;
  bit          request_done = 0;
  bit          request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic [3:0]  request_strb;
  logic [31:0] request_rdata;
  bit          request_err;
  int          request_waits;
  bit          request_aborted;
  int          bus_state = 0;  // 0 idle or completing, 1 setup, 2 access

  // A transfer completes on the posedge after the negedge that sees pready,
  // so the bus is held until the following negedge, which may start the next setup.
  always @(negedge apb_pclk) begin
    if (bus_state == 2) begin
      if (!apb_presetn && request_waits > 0) begin
        request_aborted = 1;
        apb_psel = 0;
        apb_penable = 0;
        bus_state = 0;
        request_valid = 0;
        request_done = 1;
      end else if (apb_pready) begin
        request_rdata = apb_prdata;
        request_err = apb_pslverr;
        bus_state = 0;
        request_valid = 0;
        request_done = 1;
      end else begin
        request_waits++;
        if (request_waits > 400) begin
          fail($sformatf("APB transfer to 0x%04h never completes", request_addr));
          request_aborted = 1;
          apb_psel = 0;
          apb_penable = 0;
          bus_state = 0;
          request_valid = 0;
          request_done = 1;
        end
      end
    end else if (bus_state == 1) begin
      apb_penable = 1;
      bus_state = 2;
      // A transfer can still complete in the first apb_pclk edges after
      // apb_presetn falls, so pready is taken as it is.
      if (apb_pready) begin
        request_rdata = apb_prdata;
        request_err = apb_pslverr;
        bus_state = 0;
        request_valid = 0;
        request_done = 1;
      end
    end else if (request_valid && !request_done) begin
      request_rdata = '0;
      request_err = 0;
      request_waits = 0;
      request_aborted = 0;
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = request_write;
      apb_paddr = request_addr;
      apb_pwdata = request_write ? request_wdata : rnd32();
      apb_pstrb = request_write ? request_strb : 4'h0;
      apb_pprot = rnd32()[2:0];
      bus_state = 1;
    end else begin
      apb_psel = 0;
      apb_penable = 0;
      apb_pwrite = rnd32()[0];
      apb_paddr = rnd32()[15:0];
      apb_pwdata = rnd32();
      apb_pstrb = rnd32()[3:0];
      apb_pprot = rnd32()[2:0];
    end
  end

  task automatic apb_xfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                          input logic [3:0] strb, output logic [31:0] rdata, output bit err,
                          output int waits, output bit aborted);
    while (apb_busy) @(negedge apb_pclk);
    apb_busy = 1;
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    request_strb = strb;
    request_done = 0;
    request_valid = 1;
    wait (request_done);
    request_done = 0;
    rdata = request_rdata;
    err = request_err;
    waits = request_waits;
    aborted = request_aborted;
    apb_busy = 0;
  endtask

  // REGISTER ACCESS

  function automatic logic [31:0] byte_mask(logic [3:0] strb);
    return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  endfunction

  function automatic bit reg_listed(logic [15:0] addr);
    return addr[15] == 0 && addr[1:0] == 0 && addr <= A_PROGRESS;
  endfunction

  logic [15:0] service_reg_write_addr;
  logic [31:0] service_reg_write_data;
  logic [3:0] service_reg_write_strb;
  bit service_reg_write_waits_ok;
  bit service_reg_write_valid = 0;
  bit service_reg_write_done = 0;
  bit service_reg_write_busy = 0;

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF,
                           input bit waits_ok = 0);
    while (service_reg_write_busy) @(negedge apb_pclk);
    service_reg_write_busy = 1;
    service_reg_write_addr = addr;
    service_reg_write_data = data;
    service_reg_write_strb = strb;
    service_reg_write_waits_ok = waits_ok;
    service_reg_write_done = 0;
    service_reg_write_valid = 1;
    wait (service_reg_write_done);
    service_reg_write_done = 0;
    service_reg_write_busy = 0;
  endtask

  initial begin
    logic [31:0] rd;
    logic [31:0] bm;
    bit err;
    int waits;
    bit aborted;
    int epoch;
    forever begin
      wait (service_reg_write_valid);
      begin : service_reg_write_body
        epoch = apb_epoch;
        apb_xfer(1, service_reg_write_addr, service_reg_write_data, service_reg_write_strb, rd, err, waits, aborted);
        if (aborted) disable service_reg_write_body;
        if (waits != 0 && !service_reg_write_waits_ok) fail($sformatf("register write to 0x%03h takes %0d wait states", service_reg_write_addr, waits));
        if (err != !reg_listed(service_reg_write_addr)) fail($sformatf("register write to 0x%04h gives pslverr %0d", service_reg_write_addr, err));
        if (err) disable service_reg_write_body;

        // The APB reset that fell during the transfer clears the register after it.
        if (epoch != apb_epoch) disable service_reg_write_body;
        bm = byte_mask(service_reg_write_strb);
        reg_writes_since_reset++;
        case (service_reg_write_addr)
          A_CTRL: begin
            model_ctrl = ((model_ctrl & ~bm) | (service_reg_write_data & bm)) & CTRL_MASK;
            history_push();
          end
          A_SCAN: begin
            model_scan = ((model_scan & ~bm) | (service_reg_write_data & bm)) & SCAN_MASK;
            history_push();
          end
          A_TRACK: begin
            guard_old = guard_now();
            model_track = ((model_track & ~bm) | (service_reg_write_data & bm)) & TRACK_MASK;
            guard_change_t = $realtime;
          end
          A_IRQ_EN: model_irq_en = ((model_irq_en & ~bm) | (service_reg_write_data & bm)) & IRQ_MASK;
          A_STATUS: begin
            for (int i = 0; i < 9; i++) begin
              if (service_reg_write_data[i] && bm[i]) begin
                sticky_must[i] = 0;
                sticky_may[i] = 0;
              end
            end
          end
          default: ;
        endcase
      end
      service_reg_write_valid = 0;
      service_reg_write_done = 1;
    end
  end

  logic [15:0] service_reg_read_addr;
  logic [31:0] service_reg_read_data;
  bit service_reg_read_waits_ok;
  bit service_reg_read_valid = 0;
  bit service_reg_read_done = 0;
  bit service_reg_read_busy = 0;

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data, input bit waits_ok = 0);
    while (service_reg_read_busy) @(negedge apb_pclk);
    service_reg_read_busy = 1;
    service_reg_read_addr = addr;
    service_reg_read_waits_ok = waits_ok;
    service_reg_read_done = 0;
    service_reg_read_valid = 1;
    wait (service_reg_read_done);
    service_reg_read_done = 0;
    data = service_reg_read_data;
    service_reg_read_busy = 0;
  endtask

  initial begin
    bit err;
    int waits;
    bit aborted;
    forever begin
      wait (service_reg_read_valid);
      begin : service_reg_read_body
        apb_xfer(0, service_reg_read_addr, '0, 4'h0, service_reg_read_data, err, waits, aborted);
        if (aborted) disable service_reg_read_body;
        if (waits != 0 && !service_reg_read_waits_ok) fail($sformatf("register read of 0x%03h takes %0d wait states", service_reg_read_addr, waits));
        if (err != !reg_listed(service_reg_read_addr)) fail($sformatf("register read of 0x%04h gives pslverr %0d", service_reg_read_addr, err));
        if (err && service_reg_read_data != 0) fail($sformatf("read of unmapped 0x%04h returns 0x%08h", service_reg_read_addr, service_reg_read_data));
      end
      service_reg_read_valid = 0;
      service_reg_read_done = 1;
    end
  end

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] value, input string where);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value) fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", where, addr, data, value));
  endtask

  task automatic check_settings(input string where);
    reg_expect(A_CTRL, model_ctrl, where);
    reg_expect(A_SCAN, model_scan, where);
    reg_expect(A_TRACK, model_track, where);
    reg_expect(A_IRQ_EN, model_irq_en, where);
  endtask

  task automatic wait_pclk(input int n);
    repeat (n) @(negedge apb_pclk);
  endtask

  task automatic wait_clk(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_until_cycle(input longint target);
    while (cycle < target) @(negedge clk);
  endtask

  task automatic wait_ns(input real t);
    #(t);
  endtask

  task automatic settle();
    wait_pclk(24);
  endtask

  // CTRL and SCAN writes must not meet a display frame start in the core.
  task automatic safe_write(input logic [15:0] addr, input logic [31:0] data);
    while (panel_on && (panel_ns_to_next_vsync() < 1200.0 || $realtime - vsync_last_t < 150.0)) @(negedge apb_pclk);
    reg_write(addr, data);
  endtask

  // WEIGHT ACCESS

  function automatic logic [15:0] waddr(int lane, int word, int half);
    return 16'h8000 + 16'(lane * 16'h800) + 16'(word * 8) + 16'(half * 4);
  endfunction

  int service_wstage_write_lane;
  int service_wstage_write_word;
  logic [31:0] service_wstage_write_data;
  logic [3:0] service_wstage_write_strb;
  bit service_wstage_write_valid = 0;
  bit service_wstage_write_done = 0;
  bit service_wstage_write_busy = 0;

  task automatic wstage_write(input int lane, input int word, input logic [31:0] data,
                              input logic [3:0] strb = 4'hF);
    while (service_wstage_write_busy) @(negedge apb_pclk);
    service_wstage_write_busy = 1;
    service_wstage_write_lane = lane;
    service_wstage_write_word = word;
    service_wstage_write_data = data;
    service_wstage_write_strb = strb;
    service_wstage_write_done = 0;
    service_wstage_write_valid = 1;
    wait (service_wstage_write_done);
    service_wstage_write_done = 0;
    service_wstage_write_busy = 0;
  endtask

  initial begin
    logic [31:0] rd;
    bit err;
    int waits;
    bit aborted;
    int epoch;
    forever begin
      wait (service_wstage_write_valid);
      begin : service_wstage_write_body
        epoch = apb_epoch;
        apb_xfer(1, waddr(service_wstage_write_lane, service_wstage_write_word, 0), service_wstage_write_data, service_wstage_write_strb, rd, err, waits, aborted);
        if (aborted) disable service_wstage_write_body;
        if (waits != 0) fail($sformatf("low-half weight write takes %0d wait states", waits));
        if (service_wstage_write_lane >= lanes || service_wstage_write_strb != 4'hF) begin
          if (!err) fail($sformatf("low-half weight write to lane %0d with strobes %h gives no pslverr", service_wstage_write_lane, service_wstage_write_strb));
          disable service_wstage_write_body;
        end
        if (err) fail("low-half weight write gives pslverr");
        else if (epoch == apb_epoch) model_wstage = service_wstage_write_data;
      end
      service_wstage_write_valid = 0;
      service_wstage_write_done = 1;
    end
  end

  function automatic void host_abandon(int l, int a);
    host_pending[l][a] = 0;
    if (host_claim[l][a]) begin
      host_claim[l][a] = 0;
      return;
    end
    if (!weight_known[l][a]) return;
    if (host_value[l][a] != weight_model[l][a]) begin
      weight_alt[l][a] = host_value[l][a];
      weight_ambiguous[l][a] = 1;
      weight_version[l][a]++;
    end
  endfunction

  int service_wcommit_write_lane;
  int service_wcommit_write_word;
  logic [31:0] service_wcommit_write_data;
  bit service_wcommit_write_err;
  logic [3:0] service_wcommit_write_strb;
  bit service_wcommit_write_valid = 0;
  bit service_wcommit_write_done = 0;
  bit service_wcommit_write_busy = 0;

  task automatic wcommit_write(input int lane, input int word, input logic [31:0] data,
                               output bit err, input logic [3:0] strb = 4'hF);
    while (service_wcommit_write_busy) @(negedge apb_pclk);
    service_wcommit_write_busy = 1;
    service_wcommit_write_lane = lane;
    service_wcommit_write_word = word;
    service_wcommit_write_data = data;
    service_wcommit_write_strb = strb;
    service_wcommit_write_done = 0;
    service_wcommit_write_valid = 1;
    wait (service_wcommit_write_done);
    service_wcommit_write_done = 0;
    err = service_wcommit_write_err;
    service_wcommit_write_busy = 0;
  endtask

  initial begin
    logic [31:0] rd;
    int waits;
    bit aborted;
    bit in_reset;
    int epoch;
    realtime fall_seen;
    logic [63:0] value;
    forever begin
      wait (service_wcommit_write_valid);
      begin : service_wcommit_write_body
        service_wcommit_write_err = 0;
        value = {service_wcommit_write_data, model_wstage};
        in_reset = !rst_n && ($realtime - core_fall_t > 4 * pclk_period);
        epoch = core_epoch;
        if (service_wcommit_write_lane < lanes && service_wcommit_write_strb == 4'hF) begin
          host_pending[service_wcommit_write_lane][service_wcommit_write_word] = 1;
          host_value[service_wcommit_write_lane][service_wcommit_write_word] = value;
          host_before[service_wcommit_write_lane][service_wcommit_write_word] = weight_model[service_wcommit_write_lane][service_wcommit_write_word];
        end
        apb_xfer(1, waddr(service_wcommit_write_lane, service_wcommit_write_word, 1), service_wcommit_write_data, service_wcommit_write_strb, rd, service_wcommit_write_err, waits, aborted);
        if (service_wcommit_write_lane >= lanes || service_wcommit_write_strb != 4'hF) begin
          if (!aborted && (!service_wcommit_write_err || waits != 0))
            fail($sformatf("high-half weight write to lane %0d with strobes %h: pslverr %0d after %0d waits", service_wcommit_write_lane, service_wcommit_write_strb, service_wcommit_write_err, waits));
          disable service_wcommit_write_body;
        end
        if (aborted) begin
          host_abandon(service_wcommit_write_lane, service_wcommit_write_word);
          disable service_wcommit_write_body;
        end
        if (in_reset) begin
          if (!service_wcommit_write_err || waits != 0) fail($sformatf("weight write during core reset: pslverr %0d after %0d waits", service_wcommit_write_err, waits));
          host_pending[service_wcommit_write_lane][service_wcommit_write_word] = 0;
          disable service_wcommit_write_body;
        end
        if (service_wcommit_write_err) begin
          if (epoch == core_epoch && rst_n) fail("weight write gives pslverr without a core reset");
          host_abandon(service_wcommit_write_lane, service_wcommit_write_word);
          disable service_wcommit_write_body;
        end
        if (epoch != core_epoch && $realtime - core_fall_t > 3 * pclk_period && core_fall_t > $realtime - (waits + 2) * pclk_period)
          fail("weight write in flight at a core reset completes without pslverr");
        if (waits > sram_wait_max) sram_wait_max = waits;
        host_pending[service_wcommit_write_lane][service_wcommit_write_word] = 0;
        if (host_claim[service_wcommit_write_lane][service_wcommit_write_word]) host_claim[service_wcommit_write_lane][service_wcommit_write_word] = 0;
        else weight_set(service_wcommit_write_lane, service_wcommit_write_word, value);
      end
      service_wcommit_write_valid = 0;
      service_wcommit_write_done = 1;
    end
  end

  int weight_writes = 0;

  task automatic weight_write(input int lane, input int word, input logic [63:0] value);
    bit err;
    weight_writes++;
    wstage_write(lane, word, value[31:0]);
    wcommit_write(lane, word, value[63:32], err);
  endtask

  function automatic void weight_check(int l, int a, logic [63:0] value, longint start, string where);
    bit ok;
    bit recent;
    if (!weight_known[l][a] || host_claim[l][a] || host_pending[l][a]) return;
    recent = weight_update_edge[l][a] >= start - 24;
    ok = (value == weight_model[l][a]) || (weight_ambiguous[l][a] && value == weight_alt[l][a]) || (recent && value == weight_prev[l][a]);
    if (!ok) begin
      fail($sformatf("%s: weight lane %0d word %0d reads %016h, expected %016h%s", where, l, a, value, weight_model[l][a],
                     weight_ambiguous[l][a] ? $sformatf(" or %016h", weight_alt[l][a]) : ""));
      weight_set(l, a, value);
    end else if (weight_ambiguous[l][a] && !recent) begin
      weight_set(l, a, value);
    end
  endfunction

  // Returns the 64-bit word from a low-half read and the following high-half read.
  int service_weight_read_lane;
  int service_weight_read_word;
  logic [63:0] service_weight_read_value;
  bit service_weight_read_err;
  realtime service_weight_read_low_t;  // negedge that saw pready of the low-half read
  bit service_weight_read_check;
  int service_weight_read_gap;
  string service_weight_read_where;
  bit service_weight_read_valid = 0;
  bit service_weight_read_done = 0;
  bit service_weight_read_busy = 0;

  task automatic weight_read(input int lane, input int word, output logic [63:0] value, output bit err,
                             input bit check = 1, input int gap = 0, input string where = "readback");
    while (service_weight_read_busy) @(negedge apb_pclk);
    service_weight_read_busy = 1;
    service_weight_read_lane = lane;
    service_weight_read_word = word;
    service_weight_read_check = check;
    service_weight_read_gap = gap;
    service_weight_read_where = where;
    service_weight_read_done = 0;
    service_weight_read_valid = 1;
    wait (service_weight_read_done);
    service_weight_read_done = 0;
    value = service_weight_read_value;
    err = service_weight_read_err;
    service_weight_read_busy = 0;
  endtask

  initial begin
    logic [31:0] lo;
    logic [31:0] hi;
    bit e2;
    int waits;
    bit aborted;
    bit in_reset;
    longint start;
    int epoch;
    int apb_epoch_start;
    forever begin
      wait (service_weight_read_valid);
      begin : service_weight_read_body
        start = cycle;
        epoch = core_epoch;
        apb_epoch_start = apb_epoch;
        in_reset = !rst_n && ($realtime - core_fall_t > 4 * pclk_period);
        service_weight_read_value = '0;
        apb_xfer(0, waddr(service_weight_read_lane, service_weight_read_word, 0), '0, 4'h0, lo, service_weight_read_err, waits, aborted);
        service_weight_read_low_t = $realtime;
        if (aborted) disable service_weight_read_body;
        if (service_weight_read_lane >= lanes) begin
          if (!service_weight_read_err || waits != 0 || lo != 0) fail($sformatf("low-half read of lane %0d: pslverr %0d, %0d waits, data %08h", service_weight_read_lane, service_weight_read_err, waits, lo));
        end else if (in_reset) begin
          if (!service_weight_read_err || waits != 0) fail($sformatf("weight read during core reset: pslverr %0d after %0d waits", service_weight_read_err, waits));
        end else if (service_weight_read_err) begin
          if (epoch == core_epoch && rst_n && !weight_err_ok) fail("weight read gives pslverr without a core reset");
        end else if (waits > sram_wait_max) sram_wait_max = waits;
        if (service_weight_read_err && lo != 0) fail($sformatf("failed weight read of lane %0d word %0d returns %08h", service_weight_read_lane, service_weight_read_word, lo));
        if (service_weight_read_gap > 0) wait_pclk(service_weight_read_gap);
        apb_xfer(0, waddr(service_weight_read_lane, service_weight_read_word, 1), '0, 4'h0, hi, e2, waits, aborted);
        if (aborted) disable service_weight_read_body;
        if (waits != 0) fail($sformatf("high-half read takes %0d wait states", waits));
        if (service_weight_read_lane >= lanes) begin
          if (!e2 || hi != 0) fail($sformatf("high-half read of lane %0d: pslverr %0d, data %08h", service_weight_read_lane, e2, hi));
          disable service_weight_read_body;
        end
        if (e2) fail("high-half read gives pslverr");
        if (service_weight_read_err) begin
          if (hi != model_whold) fail($sformatf("WHOLD changed by a failed read: %08h, expected %08h", hi, model_whold));
          disable service_weight_read_body;
        end
        if (apb_epoch != apb_epoch_start) disable service_weight_read_body;
        model_whold = hi;
        service_weight_read_value = {hi, lo};
        if (service_weight_read_check) weight_check(service_weight_read_lane, service_weight_read_word, service_weight_read_value, start, service_weight_read_where);
      end
      service_weight_read_valid = 0;
      service_weight_read_done = 1;
    end
  end

  task automatic preload_band(input int band, input bit from_file = 0);
    for (int l = 0; l < lanes; l++) begin
      for (int j = 0; j < cols; j++) begin
        if (from_file) weight_write(l, band * cols + j, file_weights[l * cols + j]);
        else weight_write(l, band * cols + j, rnd_weights());
      end
    end
  endtask

  task automatic readback_band(input int band, input string where);
    logic [63:0] value;
    bit err;
    for (int l = 0; l < lanes; l++) begin
      for (int j = 0; j < cols; j++) begin
        weight_read(l, band * cols + j, value, err, 1, 0, where);
        if (err) fail($sformatf("%s: readback of lane %0d word %0d gives pslverr", where, l, band * cols + j));
      end
    end
  endtask

  task automatic resolve_ambiguous(input string where);
    logic [63:0] value;
    bit err;
    for (int l = 0; l < lanes; l++) begin
      for (int a = 0; a < 256; a++) begin
        if (weight_ambiguous[l][a]) begin
          weight_read(l, a, value, err, 1, 0, where);
          if (weight_ambiguous[l][a]) fail($sformatf("%s: lane %0d word %0d is still unresolved", where, l, a));
        end
      end
    end
  endtask

  // VECTOR FILES

  logic [63:0]  file_weights [256];
  logic [63:0]  file_weights_end [256];
  logic [143:0] file_beats [192];
  logic [63:0]  file_pixels [192];
  bit           files_ok = 0;

  task automatic load_files();
    string base;
    string names [4];
    int fd;
    files_ok = 1;
    base = $sformatf("tests/cases/wl_L%0d_", lanes);
    names[0] = {base, "weights.hex"};
    names[1] = {base, "beats.hex"};
    names[2] = {base, "pixels.hex"};
    names[3] = {base, "weights_end.hex"};
    for (int i = 0; i < 4; i++) begin
      fd = $fopen(names[i], "r");
      if (fd == 0) begin
        fail($sformatf("vector file %s is missing", names[i]));
        files_ok = 0;
      end else $fclose(fd);
    end
    if (!files_ok) return;
    for (int i = 0; i < 256; i++) begin
      file_weights[i] = 'x;
      file_weights_end[i] = 'x;
    end
    for (int i = 0; i < 192; i++) begin
      file_beats[i] = 'x;
      file_pixels[i] = 'x;
    end
    $readmemh(names[0], file_weights);
    $readmemh(names[1], file_beats);
    $readmemh(names[2], file_pixels);
    $readmemh(names[3], file_weights_end);
    for (int i = 0; i < lanes * cols; i++) begin
      if ($isunknown(file_weights[i]) || $isunknown(file_weights_end[i])) files_ok = 0;
    end
    for (int i = 0; i < 192; i++) begin
      if ($isunknown(file_beats[i]) || $isunknown(file_pixels[i])) files_ok = 0;
    end
    if (!files_ok) fail("a vector file is short or unreadable");
  endtask

  // ROW RECORDS

  int     row_head = 0;
  int     out_row = 0;
  int     row_number [RING];
  int     row_band [RING];
  longint row_cmd_edge [RING];
  bit     row_adapt [RING];
  int     row_shift [RING];
  int     row_words [RING];
  bit     row_may_end [RING];
  longint row_end_edge [RING];
  bit     row_cut [RING];
  int     row_file [RING];
  bit     row_dropped [RING];
  bit     pair_sent [RING][24];
  bit     pair_consumed [RING][24];
  longint pair_signal_edge [RING][24];
  bit     pair_paced [RING][24];
  bit     pair_may_drop [RING][24];
  bit     pair_dropped [RING][24];
  bit     pair_reverted [RING][24];
  int     pair_latency [RING][24];
  longint pair_done_edge [RING][24];
  logic [15:0] pair_pixel_a [RING][24][8];
  logic [15:0] pair_pixel_b [RING][24][8];
  bit          pair_known [RING][24][8];
  bit          pair_two [RING][24][8];
  logic [63:0] pair_final_a [RING][24][8];
  logic [63:0] pair_final_b [RING][24][8];
  logic [63:0] pair_saved_word [RING][24][8];
  logic [63:0] pair_saved_alt [RING][24][8];
  bit          pair_saved_ambiguous [RING][24][8];
  int          pair_version [RING][24][8];
  int          pair_lane [RING][24][8];
  int          pair_address [RING][24][8];

  // SCORE BOARD

  function automatic void sb_pair(int ring, int p, logic [143:0] reset_beat, logic [143:0] signal_beat,
                                  longint e_sig);
    int d [12];
    int c;
    int l;
    int a;
    bit race;
    bit two;
    logic [63:0] wa;
    logic [63:0] wb;
    logic [15:0] pa;
    logic [15:0] pb;
    logic [63:0] ua;
    logic [63:0] ub;
    for (int n = 0; n < 12; n++) d[n] = int'(signal_beat[12*n +: 12]) - int'(reset_beat[12*n +: 12]);
    pair_sent[ring][p] = 1;
    pair_signal_edge[ring][p] = e_sig;
    if (pair_consumed[ring][p]) return;
    for (int s = 0; s < 8; s++) begin
      c = 8 * p + s;
      l = c % lanes;
      a = row_band[ring] * cols + c / lanes;
      pair_lane[ring][p][s] = l;
      pair_address[ring][p][s] = a;
      pair_known[ring][p][s] = weight_known[l][a];
      pair_saved_word[ring][p][s] = weight_model[l][a];
      pair_saved_alt[ring][p][s] = weight_alt[l][a];
      pair_saved_ambiguous[ring][p][s] = weight_ambiguous[l][a];
      if (!weight_known[l][a]) continue;
      // A host write done before the signal beat met at most a prefetched copy,
      // so the column uses the host's word. One still pending may also meet the
      // update in flight, which leaves the old word's pixel and the host's word.
      race = host_pending[l][a];
      two = 1;
      if (race) begin
        wa = host_before[l][a];
        wb = host_value[l][a];
      end else if (weight_ambiguous[l][a]) begin
        wa = weight_model[l][a];
        wb = weight_alt[l][a];
      end else begin
        wa = weight_model[l][a];
        wb = wa;
        two = 0;
      end
      pa = lms_pixel(wa, d[s], d[8], d[9], d[10], d[11]);
      pb = lms_pixel(wb, d[s], d[8], d[9], d[10], d[11]);
      ua = row_adapt[ring] ? lms_update(wa, pa, d[8], d[9], d[10], d[11], row_shift[ring]) : wa;
      ub = row_adapt[ring] ? lms_update(wb, pb, d[8], d[9], d[10], d[11], row_shift[ring]) : wb;
      if (race) ua = wb;
      pair_pixel_a[ring][p][s] = pa;
      pair_pixel_b[ring][p][s] = pb;
      pair_two[ring][p][s] = two;
      pair_final_a[ring][p][s] = ua;
      pair_final_b[ring][p][s] = ub;
      weight_prev[l][a] = wa;
      weight_update_edge[l][a] = e_sig;
      weight_model[l][a] = ua;
      weight_alt[l][a] = ub;
      weight_ambiguous[l][a] = two && (ua != ub);
      weight_version[l][a]++;
      pair_version[ring][p][s] = weight_version[l][a];
      if (race && host_pending[l][a]) host_claim[l][a] = 1;
    end
  endfunction

  function automatic void sb_revert(int ring, int p);
    int l;
    int a;
    if (pair_reverted[ring][p] || !pair_sent[ring][p] || pair_consumed[ring][p]) return;
    pair_reverted[ring][p] = 1;
    for (int s = 0; s < 8; s++) begin
      l = pair_lane[ring][p][s];
      a = pair_address[ring][p][s];
      if (!pair_known[ring][p][s] || weight_version[l][a] != pair_version[ring][p][s]) continue;
      weight_model[l][a] = pair_saved_word[ring][p][s];
      weight_alt[l][a] = pair_saved_alt[ring][p][s];
      weight_ambiguous[l][a] = pair_saved_ambiguous[ring][p][s];
      weight_update_edge[l][a] = -1000;
      weight_version[l][a]++;
    end
  endfunction

  // OUTPUT MONITOR STATE

  int      sink_mode = 0;
  int      sink_run = 0;
  bit      sink_low = 0;
  bit      sink_force_low = 0;
  bit      sink_loss_ok = 0;
  bit      sink_ready_prev = 1;
  longint  stall_t0 = 0;
  longint  stall_t1 = 0;
  int      stall_ring = 0;
  bit      weight_err_ok = 0;
  longint  ready_low_edge = -1000;
  bit      hold_valid = 0;
  logic [63:0] hold_data;
  int      lat_max = 0;
  int      lat_count = 0;
  longint  last_word_edge = -1000;
  bit      stream_stuck = 0;
  longint  rate_pixels = 0;
  longint  rate_cycles = 0;
  bit      rate_enable = 0;
  int      words_total = 0;
  int      fillers_seen = 0;
  int      drops_seen = 0;
  int      rows_done = 0;
  int      file_mismatch = 0;
  event    ev_row_done;

  localparam int LOG = 512;
  longint  log_edge [LOG];
  int      log_row [LOG];
  int      log_word [LOG];
  bit      log_filler [LOG];
  int      log_n = 0;

  // OUTPUT FIFO MODEL

  // Arrival of each word at the output FIFO, in edges after beat 0 of a row
  // on the paced schedule. It is taken from such a row whose words never
  // waited: a word arrives two edges before its transfer, because the output
  // register takes it from the FIFO one edge after it arrives. The edge of
  // each word's transfer in that row is kept as well.
  int      arrive_offset [48];
  int      arrive_early [48];
  int      leave_offset [48];
  bit      arrive_known = 0;
  bit      row_paced [RING];
  bit      row_modelled [RING];
  longint  row_afe_start [RING];
  longint  row_transfer [RING][48];
  int      row_fillers [RING];
  bit      word_arrived [RING][48];
  bit      word_lost [RING][48];
  int      fifo_ring = -1;
  int      fifo_next = 0;
  int      fifo_words = 0;
  bit      fifo_early_room = 0;
  bit      fifo_prev_valid = 0;
  bit      fifo_prev_ready = 1;
  int      exact_words = 0;
  int      exact_lost = 0;

  // First row after a core reset, by row sequence number
  bit      whole_pending = 0;
  int      whole_sequence = -1;
  int      whole_rows = 0;
  int      whole_cut = 0;
  int      cut_rows = 0;
  int      cut_rows_predicted = 0;

  function automatic bit row_exact(int ring);
    return row_modelled[ring] && !row_may_end[ring] && !row_cut[ring];
  endfunction

  function automatic void fifo_begin(int ring);
    if (fifo_ring >= 0 && fifo_words != 0)
      fail($sformatf("bench: the output FIFO model holds %0d words at a row command", fifo_words));
    row_modelled[ring] = arrive_known && row_paced[ring];
    row_fillers[ring] = 0;
    for (int w = 0; w < 48; w++) begin
      word_arrived[ring][w] = 0;
      word_lost[ring][w] = 0;
    end
    fifo_ring = row_modelled[ring] ? ring : -1;
    fifo_next = 0;
    fifo_words = 0;
  endfunction

  // Called once per cycle after the edge: a real word loaded into the output
  // register leaves the FIFO, then the words due at this edge arrive in order
  // and each is lost when four words remain. A word that may have arrived one
  // edge early is judged at its later edge, and the row drops out of the
  // model when the two edges would give it different outcomes.
  function automatic void fifo_step();
    bit pop;
    bit room;
    longint late;
    if (fifo_ring >= 0 && !row_exact(fifo_ring)) fifo_ring = -1;
    if (fifo_ring < 0) return;
    pop = (!fifo_prev_valid || fifo_prev_ready) && pix_valid && pix_data != FILLER;
    if (pop) begin
      if (fifo_words == 0) fail($sformatf("row %0d: a word enters the output register at edge %0d before any word reached the FIFO",
                                          row_number[fifo_ring], cycle));
      else fifo_words--;
    end
    while (fifo_next < 48 && row_afe_start[fifo_ring] + arrive_early[fifo_next] <= cycle) begin
      late = row_afe_start[fifo_ring] + arrive_offset[fifo_next];
      if (late < cycle) fail("bench: the output FIFO model missed an arrival");
      if (late > cycle) begin
        fifo_early_room = (fifo_words < 4);
        break;
      end
      room = (fifo_words < 4);
      if (arrive_early[fifo_next] != arrive_offset[fifo_next] && room != fifo_early_room) begin
        row_modelled[fifo_ring] = 0;
        fifo_ring = -1;
        return;
      end
      word_arrived[fifo_ring][fifo_next] = 1;
      if (room) fifo_words++;
      else word_lost[fifo_ring][fifo_next] = 1;
      fifo_next++;
    end
  endfunction

  // A paced row that never met a low pix_ready gives the arrival profile.
  // With eight lanes both words of a pair arrive together, so the second
  // leaves one edge after the first. Below eight lanes a word that leaves one
  // edge after the word before it may have arrived with it, because the
  // gather writes two words in one edge when a word waited for the one ahead
  // of it (words 1 and 2 of every row at seven lanes). Its early edge is kept
  // as well. Two such words in a row give no profile.
  function automatic void fifo_calibrate(int ring);
    int offset [48];
    int early [48];
    int leave [48];
    bit same = 1;
    if (!row_paced[ring] || row_may_end[ring] || row_cut[ring] || row_dropped[ring] || row_fillers[ring] != 0) return;
    if (ready_low_edge >= row_cmd_edge[ring]) return;
    for (int w = 0; w < 48; w++) begin
      leave[w] = int'(row_transfer[ring][w] - row_afe_start[ring]);
      offset[w] = leave[w] - 2;
      early[w] = offset[w];
      if (w > 0 && row_transfer[ring][w] < row_transfer[ring][w - 1] + 2) begin
        if (row_transfer[ring][w] != row_transfer[ring][w - 1] + 1) return;
        if (lanes == 8 && w % 2 == 1) begin
          offset[w] = offset[w - 1];
          early[w] = offset[w];
        end else if (lanes < 8 && early[w - 1] == offset[w - 1]) begin
          early[w] = offset[w - 1];
        end else return;
      end
    end
    if (arrive_known) begin
      for (int w = 0; w < 48; w++) same &= (offset[w] == arrive_offset[w]) && (early[w] == arrive_early[w]) && (leave[w] == leave_offset[w]);
      if (same) return;
      note($sformatf("row %0d: paced words reach the output FIFO on a new schedule", row_number[ring]));
    end
    for (int w = 0; w < 48; w++) begin
      arrive_offset[w] = offset[w];
      arrive_early[w] = early[w];
      leave_offset[w] = leave[w];
    end
    arrive_known = 1;
  endfunction

  function automatic bit slot_matches(int ring, int p, int s, logic [15:0] value);
    if (!pair_known[ring][p][s]) return 1;
    if (value == pair_pixel_a[ring][p][s]) return 1;
    return pair_two[ring][p][s] && value == pair_pixel_b[ring][p][s];
  endfunction

  function automatic void slot_resolve(int ring, int p, int s, logic [15:0] value);
    int l = pair_lane[ring][p][s];
    int a = pair_address[ring][p][s];
    if (!pair_known[ring][p][s] || !pair_two[ring][p][s] || pair_pixel_a[ring][p][s] == pair_pixel_b[ring][p][s]) return;
    if (weight_version[l][a] != pair_version[ring][p][s]) return;
    if (value == pair_pixel_a[ring][p][s]) weight_model[l][a] = pair_final_a[ring][p][s];
    else weight_model[l][a] = pair_final_b[ring][p][s];
    weight_ambiguous[l][a] = 0;
    weight_version[l][a]++;
  endfunction

  // The latency bound holds only for rows without a dropped pair, so a row is
  // judged once its last word has left. The rate spans 21 pairs, over which
  // the beat pacing repeats exactly for 6, 7 and 8 lanes.
  function automatic void row_latency(int ring);
    int lat;
    bit steady = rate_enable;
    if (row_dropped[ring]) return;
    for (int p = 0; p < 24; p++) begin
      lat = pair_latency[ring][p];
      if (lat < 0) begin
        if (p >= 1 && p <= 22) steady = 0;
        continue;
      end
      lat_count++;
      if (lat > lat_max) lat_max = lat;
      if (lat > 12) fail($sformatf("row %0d pair %0d latency %0d cycles", row_number[ring], p, lat));
      else if (lanes == 8 && lat != 10) fail($sformatf("row %0d pair %0d latency %0d cycles, not 10", row_number[ring], p, lat));
    end
    if (steady) begin
      rate_pixels += 8 * 21;
      rate_cycles += pair_done_edge[ring][22] - pair_done_edge[ring][1];
    end
  endfunction

  function automatic void sb_output(logic [63:0] data, longint at_edge);
    int ring;
    int w;
    int p;
    int half;
    bit is_filler;
    bit all_known;
    logic [63:0] expected;
    bit ok;
    bit exact;
    if (out_row == row_head) begin
      fail($sformatf("pixel word %016h with no row outstanding", data));
      return;
    end
    ring = out_row % RING;
    w = row_words[ring];
    p = w / 2;
    half = w % 2;
    is_filler = (data == FILLER);
    words_total++;
    log_edge[log_n % LOG] = at_edge;
    log_row[log_n % LOG] = out_row;
    log_word[log_n % LOG] = w;
    log_filler[log_n % LOG] = is_filler;
    log_n++;
    row_transfer[ring][w] = at_edge;

    exact = row_exact(ring);
    if (exact) begin
      exact_words++;
      if (word_lost[ring][w]) exact_lost++;
      if (!word_arrived[ring][w])
        fail($sformatf("row %0d word %0d leaves at edge %0d, before it can have reached the output FIFO", row_number[ring], w, at_edge));
    end

    if (!pair_sent[ring][p]) begin
      if (!is_filler) fail($sformatf("row %0d word %0d %016h arrives before its pair was sent", row_number[ring], w, data));
      else if (!row_may_end[ring]) fail($sformatf("row %0d word %0d is a filler for a pair that was never sent", row_number[ring], w));
      pair_consumed[ring][p] = 1;
      row_cut[ring] = 1;
    end else begin
      expected = '0;
      all_known = 1;
      for (int i = 0; i < 4; i++) begin
        expected[16*i +: 16] = pair_pixel_a[ring][p][half * 4 + i];
        all_known &= pair_known[ring][p][half * 4 + i];
      end
      ok = 1;
      for (int i = 0; i < 4; i++) ok &= slot_matches(ring, p, half * 4 + i, data[16*i +: 16]);
      if (is_filler && !(ok && all_known)) begin
        if (row_cut[ring]) begin
          sb_revert(ring, p);
        end else if (pair_may_drop[ring][p]) begin
          if (half == 0) begin
            pair_dropped[ring][p] = 1;
            row_dropped[ring] = 1;
          end else if (!pair_dropped[ring][p]) fail($sformatf("row %0d pair %0d: only its second word is a filler", row_number[ring], p));
          if (half == 1) begin
            drops_seen++;
            count_add(C_DROP, 1, 1);
          end
          sb_revert(ring, p);
        end else if (exact) begin
          if (!word_lost[ring][w])
            fail($sformatf("row %0d word %0d is a filler, but it reached the output FIFO with room for it", row_number[ring], w));
        end else if (sink_loss_ok && at_edge - ready_low_edge < 96) begin
        end else if (row_may_end[ring] && pair_signal_edge[ring][p] >= row_end_edge[ring]) begin
          row_cut[ring] = 1;
          sb_revert(ring, p);
        end else begin
          fail($sformatf("row %0d word %0d is a filler, expected %016h", row_number[ring], w, expected));
        end
      end else begin
        if (row_cut[ring]) fail($sformatf("row %0d word %0d is a real word after the row ended", row_number[ring], w));
        if (exact && word_lost[ring][w])
          fail($sformatf("row %0d word %0d reached the output FIFO while it held four words, but is sent", row_number[ring], w));
        if (half == 1 && pair_dropped[ring][p]) fail($sformatf("row %0d pair %0d: only its first word is a filler", row_number[ring], p));
        if (!ok) fail($sformatf("row %0d (ring %0d) word %0d is %016h, expected %016h", row_number[ring], ring, w, data, expected));
        for (int i = 0; i < 4; i++) slot_resolve(ring, p, half * 4 + i, data[16*i +: 16]);
        if (row_file[ring] >= 0 && data != file_pixels[row_file[ring] * 48 + w]) begin
          file_mismatch++;
          fail($sformatf("row %0d word %0d is %016h, the model file says %016h", row_number[ring], w, data,
                         file_pixels[row_file[ring] * 48 + w]));
        end
        if (row_file[ring] >= 0 && all_known && expected != file_pixels[row_file[ring] * 48 + w])
          fail($sformatf("score board row %0d word %0d expects %016h, the model file says %016h", row_number[ring], w,
                         expected, file_pixels[row_file[ring] * 48 + w]));
        if (half == 1 && pair_paced[ring][p] && ready_low_edge < pair_signal_edge[ring][p] - 64 && core_fall_cycle < pair_signal_edge[ring][p]) begin
          pair_latency[ring][p] = int'(at_edge - pair_signal_edge[ring][p]);
          pair_done_edge[ring][p] = at_edge;
        end
      end
    end

    if (is_filler) begin
      fillers_seen++;
      row_fillers[ring]++;
      count_add(C_FILL, 1, 1);
    end
    last_word_edge = at_edge;
    row_words[ring]++;
    if (row_words[ring] == 48) begin
      row_latency(ring);
      fifo_calibrate(ring);
      if (out_row == whole_sequence) begin
        whole_rows++;
        whole_sequence = -1;
      end
      out_row++;
      rows_done++;
      ->ev_row_done;
    end
  endfunction

  // SCHEDULER MODEL

  bit      scheduler_row_open = 0;
  longint  scheduler_row_end_edge = 0;
  longint  scheduler_last_end_edge = 0;
  bit      scheduler_row_uncertain = 0;
  bit      scheduler_row_lost = 0;
  bit      scheduler_row_short = 0;
  int      scheduler_cur_row = 0;
  int      scheduler_cur_ring = 0;
  bit      sensor_active = 0;
  int      sensor_next_row = 0;
  int      sensor_last_row = 255;
  logic [7:0] sensor_drive = 0;
  bit      sensor_adapt = 0;
  int      sensor_shift = 12;
  int      sensor_timeout = 1024;
  realtime sensor_idle_since = 0;
  int      strobes = 0;
  int      frames_started = 0;
  bit      strobe_prev = 0;
  logic [15:0] cmd_prev = '0;
  int      live_count = 0;
  bit      live_reported = 0;
  longint  last_cmd_edge = 0;
  realtime last_cmd_t = 0;
  event    ev_strobe;

  function automatic void row_ended();
    scheduler_row_open = 0;
    scheduler_last_end_edge = cycle;
    if (scheduler_row_short) count_add(C_TIMEOUT, 1, 1);
    if (scheduler_row_lost) begin
      sensor_active = 0;
      sensor_idle_since = $realtime;
    end else if (sensor_active && scheduler_cur_row == sensor_last_row) begin
      count_add(C_FRAMES, 1, 1);
      sensor_active = 0;
      // A VSYNC rise after the edge that took the last beat starts the next frame.
      sensor_idle_since = clk_rise_t;
    end else if (enable_off_sure($realtime)) begin
      sensor_active = 0;
      sensor_idle_since = $realtime;
    end
    scheduler_row_lost = 0;
    scheduler_row_short = 0;
    scheduler_row_uncertain = 0;
  endfunction

  function automatic bit window_sure_open();
    realtime now = $realtime;
    realtime margin = (guard_max(now) + WINDOW_LAG + 1) * clk_period + panel_period;
    // The tracker may predict from the last measured DE, so an early DE
    // stays in the prediction until a normal line has been measured.
    if (!panel_on || panel_gone_clocks > 0 || early_closed || early_measured) return 0;
    if (de_at(now)) return 0;
    if (now - de_fall_t <= margin) return 0;
    if (panel_ns_to_next_de() <= margin) return 0;
    return 1;
  endfunction

  function automatic void check_live_step();
    realtime now = $realtime;
    bit want;
    want = check_live && enable_sure(now) && lock_sure() && !scheduler_row_open && core_flushed
           && out_row == row_head && cycle >= last_word_edge + 2;
    if (want) begin
      if (sensor_active) want = (sensor_next_row <= sensor_last_row) && (cycle >= scheduler_last_end_edge + 3);
      else want = (vsync_last_t > sensor_idle_since) && !frame_edge_pending && (now - frame_edge_t > 5 * clk_period) && (vsync_count > lock_sure_vs)
                  && enable_sure(vsync_last_t);
    end
    if (want && window_sure_open()) live_count++;
    else live_count = 0;
    if (live_count > 10 && !live_reported) begin
      fail($sformatf("no row command although the window is open (sensor frame %0s, next row %0d, line %0d, GUARD %0d, %0.0f ns after DE, %0.0f ns to DE)",
                     sensor_active ? "running" : "waiting", sensor_next_row, panel_line, guard_max($realtime), $realtime - de_fall_t,
                     panel_ns_to_next_de()));
      live_reported = 1;
    end
  endfunction

  // AFE MODEL

  bit          afe_busy = 0;
  int          afe_ring = 0;
  longint      afe_start = 0;
  int          afe_k = 0;
  int          afe_total = 48;
  int          afe_count = 48;
  int          afe_offset [64];
  logic [143:0] afe_beat [64];
  int          afe_delay_max = 3;
  bit          afe_idle_beats = 0;
  int          file_rows_left = 0;
  int          option_short = 0;
  int          option_extra = 0;
  int          option_early_pair = -1;
  int          option_burst_pair = -1;
  int          option_jitter = 0;
  int          option_beat_times [$];   // beat k of the next row this many edges after S
  int          option_end_gap = -1;     // last beat of the next row this many edges before a VSYNC rise
  int          scheduler_row_lost_ring = -1;
  longint      beat_edges [$];   // single beats with no row open, by clk edge
  longint      lost_hi_edge = 0;

  function automatic int beat_spacing(int k);
    if (lanes >= 8) return 2 * k;
    return (k * 16) / lanes;
  endfunction

  function automatic logic [143:0] random_beat();
    logic [143:0] b;
    for (int n = 0; n < 12; n++) b[12*n +: 12] = rnd32()[11:0];
    return b;
  endfunction

  function automatic void afe_begin(int ring, int row, longint cmd_edge);
    int shift;
    bit file_row;
    realtime to_de;
    realtime row_ns;
    afe_busy = 1;
    afe_ring = ring;
    afe_k = 0;
    // cmd_edge + 1 samples the strobe, and a beat at or before that edge is extra.
    afe_start = cmd_edge + 2 + rnd_int(0, afe_delay_max);
    for (int k = 0; k < 64; k++) afe_offset[k] = beat_spacing(k);
    for (int p = 0; p < 24; p++) begin
      pair_paced[ring][p] = 1;
      pair_may_drop[ring][p] = 0;
    end
    afe_count = 48;
    to_de = panel_ns_to_next_de();
    row_ns = (afe_offset[47] + 8) * clk_period;

    if (option_early_pair > 0 && option_early_pair < 23) begin
      shift = 0;
      afe_offset[2 * option_early_pair] = afe_offset[2 * option_early_pair - 1] + 1;
      afe_offset[2 * option_early_pair + 1] = afe_offset[2 * option_early_pair - 1] + 2;
      shift = beat_spacing(2 * option_early_pair + 1) - afe_offset[2 * option_early_pair + 1];
      for (int k = 2 * option_early_pair + 2; k < 64; k++) afe_offset[k] = beat_spacing(k) - shift;
      pair_may_drop[ring][option_early_pair] = 1;
      pair_paced[ring][option_early_pair] = 0;
      pair_paced[ring][option_early_pair + 1] = 0;
      option_early_pair = -1;
    end else if (option_burst_pair >= 0 && option_burst_pair < 20) begin
      for (int k = 2 * option_burst_pair; k < 2 * option_burst_pair + 8; k++) afe_offset[k] = afe_offset[2 * option_burst_pair] + (k - 2 * option_burst_pair);
      shift = beat_spacing(2 * option_burst_pair + 7) - afe_offset[2 * option_burst_pair + 7];
      for (int k = 2 * option_burst_pair + 8; k < 64; k++) afe_offset[k] = beat_spacing(k) - shift;
      for (int p = option_burst_pair; p < 24; p++) begin
        pair_may_drop[ring][p] = (p < option_burst_pair + 6);
        pair_paced[ring][p] = (p >= option_burst_pair + 8);
      end
      option_burst_pair = -1;
    end else if (option_jitter > 0) begin
      // Random beat gaps around the lane rate queue pairs in every pattern.
      for (int k = 1; k < 64; k++) afe_offset[k] = afe_offset[k - 1] + rnd_int(1, (lanes == 8) ? 3 : 4);
      for (int p = 0; p < 24; p++) begin
        pair_may_drop[ring][p] = 1;
        pair_paced[ring][p] = 0;
      end
      option_jitter--;
    end
    if (option_beat_times.size() > 0 || option_end_gap >= 0) chosen_beats(ring, cmd_edge);

    // A short row ends by timeout inside vertical blanking.
    if (option_short > 0 && to_de > (sensor_timeout + 60 + guard_max($realtime)) * clk_period) begin
      afe_count = option_short;
      row_may_end[ring] = 1;
      row_end_edge[ring] = afe_start + afe_offset[option_short - 1] + 1;
      scheduler_row_short = 1;
      option_short = 0;
    end

    // Extra beats go into a row that ends while DE is high, so that no command can follow at once.
    afe_total = afe_count;
    if (option_extra > 0 && afe_count == 48 && to_de > 0 && row_ns > to_de + 6 * clk_period
        && row_ns + (2 * option_extra + 4) * clk_period < to_de + panel_de_len_clocks * panel_period + guard_min($realtime) * clk_period) begin
      for (int i = 0; i < option_extra; i++) afe_offset[48 + i] = afe_offset[47] + 2 * (i + 1);
      afe_total = 48 + option_extra;
      option_extra = 0;
    end

    file_row = file_rows_left > 0 && row < 4;
    row_file[ring] = file_row ? row : -1;
    for (int k = 0; k < afe_total; k++) afe_beat[k] = file_row ? file_beats[row * 48 + (k % 48)] : random_beat();
    if (file_row && row == 3) file_rows_left = 0;

    if (afe_count < 48) scheduler_row_end_edge = cmd_edge + sensor_timeout;
    else scheduler_row_end_edge = afe_start + afe_offset[47];

    row_afe_start[ring] = afe_start;
    row_paced[ring] = (afe_count == 48);
    for (int k = 0; k < 48; k++) row_paced[ring] &= (afe_offset[k] == beat_spacing(k));
    fifo_begin(ring);
  endfunction

  // Beats are ignored up to the second clk edge after rst_n rises and taken
  // from the fourth. One at the third edge may go either way.
  function automatic void idle_beat(longint at_edge);
    longint after = at_edge - core_rise_cycle;
    if (!rst_n) return;
    if (core_rise_cycle > core_fall_cycle && after <= 2) return;
    if (core_rise_cycle > core_fall_cycle && after == 3) count_add(C_EXTRA, 0, 1);
    else count_add(C_EXTRA, 1, 1);
  endfunction

  function automatic void afe_step();
    longint next_edge = cycle + 1;
    bit sent = 0;
    if (afe_busy && rst_n) begin
      if (next_edge == afe_start + afe_offset[afe_k]) begin
        afe_valid = 1;
        afe_data = afe_beat[afe_k];
        sent = 1;
        if (afe_k >= 48) count_add(C_EXTRA, 1, 1);
        else if (row_may_end[afe_ring] && scheduler_row_lost_ring == afe_ring && next_edge > lost_hi_edge) count_add(C_EXTRA, 1, 1);
        else if (row_may_end[afe_ring] && scheduler_row_lost_ring == afe_ring && next_edge >= row_end_edge[afe_ring]) begin
          count_add(C_EXTRA, 0, 1);
          if (afe_k % 2 == 1) sb_pair(afe_ring, afe_k / 2, afe_beat[afe_k - 1], afe_beat[afe_k], next_edge);
        end else if (afe_k % 2 == 1) begin
          sb_pair(afe_ring, afe_k / 2, afe_beat[afe_k - 1], afe_beat[afe_k], next_edge);
        end
        afe_k++;
        if (afe_k >= afe_total) afe_busy = 0;
      end else if (next_edge > afe_start + afe_offset[afe_k]) begin
        fail("bench: AFE model missed a beat slot");
        afe_busy = 0;
      end
    end
    if (!sent) begin
      afe_data = random_beat();
      afe_valid = 0;
      while (beat_edges.size() > 0 && beat_edges[0] < next_edge) void'(beat_edges.pop_front());
      if ((beat_edges.size() > 0 && beat_edges[0] == next_edge) || (afe_idle_beats && rnd_int(0, 5) == 0)) begin
        afe_valid = 1;
        idle_beat(next_edge);
      end
    end
  endfunction

  // STROBE MONITOR

  function automatic int words_due();
    int due = 0;
    for (int r = out_row; r < row_head; r++) due += 48 - row_words[r % RING];
    return due;
  endfunction

  function automatic void on_strobe();
    realtime te = $realtime - clk_period / 2.0;
    int row = int'(afe_row_cmd[7:0]);
    int ring;
    int i;
    logic [31:0] c;
    logic [31:0] s;
    strobes++;
    live_count = 0;
    live_reported = 0;
    if (core_quiet_required()) fail("afe_row_strobe during core reset");
    if (strobe_prev) fail("afe_row_strobe is high for more than one cycle");
    if (scheduler_row_open && !scheduler_row_uncertain) fail($sformatf("row command for row %0d before row %0d ended", row, scheduler_cur_row));
    if (scheduler_row_open) row_ended();
    if (out_row != row_head) fail($sformatf("row command for row %0d while %0d words of earlier rows are still due", row, words_due()));
    else if (cycle < last_word_edge + 2) fail($sformatf("row command for row %0d %0d cycles after the last word of the row before", row, cycle - last_word_edge));
    if (enable_off_sure(te)) fail("row command while ENABLE is off");
    if (vsync_count < lock_impossible_below) fail("row command before the tracker can have locked");

    if (check_guard) begin
      if (de_at(te)) begin
        if (!(de_rise_early && te - de_rise_t <= WINDOW_LAG * clk_period)) fail("row command while DE is high");
      end else if (te - de_fall_t < (guard_min(te) + FALL_LAG) * clk_period) begin
        fail($sformatf("row command %0.1f cycles after the DE fall, GUARD is %0d", (te - de_fall_t) / clk_period, guard_min(te)));
      end
      if (!de_at(te) && te - guard_change_t > SETTLE_NS && (te - de_fall_t) / clk_period - guard_now() < fall_slack)
        fall_slack = (te - de_fall_t) / clk_period - guard_now();
      if (early_closed && te - early_rise_t > WINDOW_LAG * clk_period) fail("row command after an early DE in the same line");
    end
    for (int k = 0; k < 3; k++) strobe_t[k] = strobe_t[k + 1];
    strobe_t[3] = te;

    if (!sensor_active) begin
      if (row != 0) fail($sformatf("sensor frame starts at row %0d", row));
      if (!(vsync_last_t > sensor_idle_since)) fail("sensor frame starts without a display frame start");
      if (history_changed_between(vsync_last_t - settle_ns, frame_edge_t + 6 * clk_period)) fail("bench: a settings write met a frame start");
      c = history_ctrl_at(vsync_last_t - settle_ns);
      s = history_scan_at(vsync_last_t - settle_ns);
      if ($realtime - core_rise_t < RESEND_NS + 4 * SETTLE_NS) note("sensor frame starts soon after a core reset");
      sensor_active = 1;
      sensor_next_row = 0;
      sensor_last_row = int'(s[7:0]);
      sensor_timeout = int'(s[31:16]);
      sensor_drive = c[23:16];
      sensor_adapt = c[1];
      sensor_shift = 8 + int'(c[11:8]);
      frames_started++;
    end
    if (row != sensor_next_row) fail($sformatf("row command for row %0d, expected row %0d", row, sensor_next_row));
    if (afe_row_cmd[15:8] != sensor_drive) fail($sformatf("row command drive code %02h, expected %02h", afe_row_cmd[15:8], sensor_drive));
    sensor_next_row = row + 1;

    if (row_head - out_row >= RING - 1) begin
      fail("bench: too many rows outstanding");
      out_row = row_head - RING + 2;
    end
    ring = row_head % RING;
    row_number[ring] = row;
    row_band[ring] = row / 32;
    row_cmd_edge[ring] = cycle;
    row_adapt[ring] = sensor_adapt;
    row_shift[ring] = sensor_shift;
    row_words[ring] = 0;
    row_may_end[ring] = 0;
    row_end_edge[ring] = 1 << 40;
    row_cut[ring] = 0;
    row_dropped[ring] = 0;
    for (int p = 0; p < 24; p++) begin
      pair_latency[ring][p] = -1;
      pair_sent[ring][p] = 0;
      pair_consumed[ring][p] = 0;
      pair_dropped[ring][p] = 0;
      pair_reverted[ring][p] = 0;
    end
    if (whole_pending) begin
      whole_sequence = row_head;
      whole_pending = 0;
    end
    row_head++;
    scheduler_row_open = 1;
    scheduler_cur_row = row;
    scheduler_cur_ring = ring;
    scheduler_row_short = 0;
    scheduler_row_lost = 0;
    scheduler_row_uncertain = 0;
    last_cmd_edge = cycle;
    last_cmd_t = te;
    afe_begin(ring, row, cycle);
    ->ev_strobe;
  endfunction

  // CORE RESET FLUSH

  // Transfers up to the third edge after rst_n falls are whole, and none
  // follows. With pix_ready high, a modelled row cut by the reset has
  // delivered exactly the words whose transfer edge in the profile is not
  // later than that edge. The transfer edge, not the arrival, decides: with
  // eight lanes the second word of a pair leaves three edges after it
  // arrives.
  function automatic void cut_row_check(int ring);
    int due = 0;
    if (row_words[ring] >= 48) return;
    cut_rows++;
    if (!row_exact(ring) || ready_low_edge >= row_cmd_edge[ring]) return;
    for (int w = 0; w < 48; w++) if (row_afe_start[ring] + leave_offset[w] <= core_fall_cycle + 3) due++;
    cut_rows_predicted++;
    if (row_words[ring] != due)
      fail($sformatf("row %0d cut by a core reset delivers %0d words, %0d were due by the third edge after rst_n fell",
                     row_number[ring], row_words[ring], due));
  endfunction

  function automatic void core_flush();
    int ring;
    for (int r = out_row; r < row_head; r++) cut_row_check(r % RING);
    if (whole_sequence >= out_row && whole_sequence < row_head) whole_cut++;
    whole_sequence = -1;
    whole_pending = 1;
    fifo_ring = -1;
    fifo_words = 0;
    core_flushed = 1;
    core_reset_seen = 1;
    for (int r = (row_head > 4) ? row_head - 4 : 0; r < row_head; r++) begin
      ring = r % RING;
      for (int p = 0; p < 24; p++) begin
        if (pair_sent[ring][p] && !pair_consumed[ring][p] && pair_signal_edge[ring][p] >= core_fall_cycle - 24) begin
          for (int s = 0; s < 8; s++) begin
            if (pair_known[ring][p][s] && weight_version[pair_lane[ring][p][s]][pair_address[ring][p][s]] == pair_version[ring][p][s]) begin
              weight_alt[pair_lane[ring][p][s]][pair_address[ring][p][s]] = pair_saved_word[ring][p][s];
              weight_ambiguous[pair_lane[ring][p][s]][pair_address[ring][p][s]] =
                  pair_saved_word[ring][p][s] != weight_model[pair_lane[ring][p][s]][pair_address[ring][p][s]] || pair_saved_ambiguous[ring][p][s];
            end
          end
        end
      end
    end
    out_row = row_head;
    afe_busy = 0;
    scheduler_row_open = 0;
    scheduler_row_lost = 0;
    scheduler_row_short = 0;
    sensor_active = 0;
    sensor_idle_since = $realtime;
    hold_valid = 0;
    count_clear();
  endfunction

  // CORE SIDE STEP

  // Outputs are judged only once the power-up reset has acted.
  always @(negedge clk) begin
    bit ready;
    longint progress_edge;

    if (!core_reset_seen) begin
      if (!rst_n && cycle - core_fall_cycle >= 3) core_flush();
      afe_valid = 0;
      pix_ready = 1;
      strobe_prev = 0;
      cmd_prev = afe_row_cmd;
    end else begin
      if (core_quiet_required()) begin
        if (pix_valid) fail("pix_valid is high during core reset");
        if (afe_row_strobe) fail("afe_row_strobe is high during core reset");
      end
      if (!rst_n && !core_flushed && cycle - core_fall_cycle >= 3) core_flush();

      if (afe_row_strobe && !core_quiet_required()) on_strobe();
      else if (!afe_row_strobe && afe_row_cmd != cmd_prev && rst_n && !(core_rise_cycle > core_fall_cycle && cycle - core_rise_cycle <= 3)
               && cycle - core_fall_cycle > 3)
        fail($sformatf("afe_row_cmd changes to %04h between strobes", afe_row_cmd));
      strobe_prev = afe_row_strobe;
      cmd_prev = afe_row_cmd;

      if (scheduler_row_open && !scheduler_row_uncertain && cycle >= scheduler_row_end_edge) row_ended();
      if (!scheduler_row_open && sensor_active && enable_off_sure($realtime)) begin
        sensor_active = 0;
        sensor_idle_since = $realtime;
      end
      check_live_step();

      afe_step();

      case (sink_mode)
        1: begin
          // At eight lanes a pair's two words arrive together, so a stall of
          // seven cycles can already meet four FIFO words.
          if (sink_run == 0) begin
            sink_low = !sink_low;
            sink_run = sink_low ? rnd_int(1, (lanes == 8) ? 6 : 8) : rnd_int(16, 28);
          end
          sink_run--;
          ready = !sink_low;
        end
        2: ready = !sink_force_low;
        3: ready = rnd32()[0];
        default: ready = 1;
      endcase
      pix_ready = ready;
      if (!ready) ready_low_edge = cycle + 1;
      if (!ready && sink_ready_prev) stall_t0 = cycle + 1;
      if (ready && !sink_ready_prev) stall_t1 = cycle + 1;
      sink_ready_prev = ready;

      // The clearing edge comes no earlier than the third after rst_n falls,
      // so a word offered before it is held as usual for two more edges.
      if (hold_valid && (rst_n ? core_flushed && cycle - core_fall_cycle > 3 : cycle - core_fall_cycle <= 2)) begin
        if (!pix_valid) fail("pix_valid falls before the word was taken");
        else if (pix_data != hold_data) fail("pix_data changes before the word was taken");
      end
      if (!core_quiet_required()) fifo_step();
      if (pix_valid && !core_quiet_required()) begin
        if (ready) sb_output(pix_data, cycle + 1);
        hold_valid = !ready;
        hold_data = pix_data;
      end else hold_valid = 0;
      fifo_prev_valid = pix_valid && !core_quiet_required();
      fifo_prev_ready = ready;

      // stream progress
      progress_edge = last_word_edge;
      if (ready_low_edge > progress_edge) progress_edge = ready_low_edge;
      if (out_row != row_head && row_cmd_edge[out_row % RING] > progress_edge) progress_edge = row_cmd_edge[out_row % RING];
      if (out_row == row_head || cycle - progress_edge < sensor_timeout + 400) stream_stuck = 0;
      else if (!stream_stuck) begin
        fail($sformatf("pixel stream stops with %0d words due, row %0d at word %0d", words_due(), row_number[out_row % RING],
                       row_words[out_row % RING]));
        stream_stuck = 1;
      end
    end
  end

  // APB SIDE CHECKS

  always @(negedge apb_pclk) begin
    if (!apb_presetn && pcycle - apb_fall_pcycle >= 3) apb_reset_seen = 1;
    if (apb_reset_seen && !apb_presetn && pcycle - apb_fall_pcycle >= 3) begin
      if (apb_pready) fail("apb_pready is high during APB reset");
      if (irq) fail("irq is high during APB reset");
    end
  end

  // RESET CONTROL

  function automatic int counter_of(int index);
    case (index)
      S_FRAME:    return C_FRAMES;
      S_FILL:     return C_FILL;
      S_DROP:     return C_DROP;
      S_EARLY:    return C_EARLY;
      S_TIMEOUT:  return C_TIMEOUT;
      S_EXTRA:    return C_EXTRA;
      S_LOCKLOSS: return C_LOCKLOSS;
      default:    return -1;
    endcase
  endfunction

  // A counter cleared by a core reset also changes in the snapshot, so its
  // sticky bit may be set by the reset itself.
  task automatic core_reset_assert();
    for (int i = 0; i < 7; i++) if (counter_of(i) >= 0 && count_hi[counter_of(i)] > 0) sticky_may[i] = 1;
    sticky_may[S_LOCK] = 1;
    rst_n = 0;
    core_fall_t = $realtime;
    core_fall_cycle = cycle;
    core_flushed = 0;
    core_epoch++;
    afe_busy = 0;
    lock_impossible_below = 1 << 30;
    lock_sure_vs = 1 << 30;
  endtask

  task automatic core_reset_release();
    rst_n = 1;
    core_rise_t = $realtime;
    core_rise_cycle = cycle;
    lock_restart();
    if (apb_presetn && core_fall_t - apb_rise_t > 8 * pclk_period) sticky_event(S_CORERST, 1);
    else sticky_event(S_CORERST, 0);
    sticky_may[S_LOCK] = 1;
  endtask

  task automatic apb_reset_assert();
    apb_presetn = 0;
    apb_fall_t = $realtime;
    apb_fall_pcycle = pcycle;
    apb_epoch++;
    model_ctrl = CTRL_RESET;
    model_scan = SCAN_RESET;
    guard_old = guard_now();
    model_track = TRACK_RESET;
    guard_change_t = $realtime;
    model_irq_en = '0;
    model_wstage = '0;
    model_whold = '0;
    reg_writes_since_reset = 0;
    history_push();
    for (int i = 0; i < 9; i++) begin
      sticky_must[i] = 0;
      sticky_may[i] = (i == S_LOCK) || (i == S_CORERST && !rst_n) || (counter_of(i) >= 0 && count_hi[counter_of(i)] > 0);
    end
  endtask

  task automatic apb_reset_release();
    apb_presetn = 1;
    apb_rise_t = $realtime;
    apb_rise_pcycle = pcycle;
  endtask

  task automatic core_reset_pulse(input real length);
    core_reset_assert();
    #(length);
    core_reset_release();
  endtask

  task automatic apb_reset_pulse(input real length);
    apb_reset_assert();
    #(length);
    apb_reset_release();
  endtask

  function automatic real min_reset_ns();
    return 8 * clk_period + 4 * pclk_period;
  endfunction

  // STATUS AND COUNTER CHECKS

  function automatic bit in_range(longint value, longint lo, longint hi, int width);
    longint m = longint'(1) << width;
    for (longint v = lo; v <= hi; v++) if ((v % m) == value) return 1;
    return 0;
  endfunction

  string service_check_counters_where;
  bit service_check_counters_check_frames;
  bit service_check_counters_valid = 0;
  bit service_check_counters_done = 0;
  bit service_check_counters_busy = 0;

  task automatic check_counters(input string where, input bit check_frames = 1);
    while (service_check_counters_busy) @(negedge apb_pclk);
    service_check_counters_busy = 1;
    service_check_counters_where = where;
    service_check_counters_check_frames = check_frames;
    service_check_counters_done = 0;
    service_check_counters_valid = 1;
    wait (service_check_counters_done);
    service_check_counters_done = 0;
    service_check_counters_busy = 0;
  endtask

  initial begin
    logic [31:0] e0;
    logic [31:0] e1;
    logic [31:0] pr;
    logic [31:0] st;
    forever begin
      wait (service_check_counters_valid);
      begin : service_check_counters_body
        settle();
        reg_read(A_ERRCNT0, e0);
        reg_read(A_ERRCNT1, e1);
        reg_read(A_PROGRESS, pr);
        reg_read(A_STATUS, st);
        if (!in_range(e0[15:0], count_lo[C_FILL], count_hi[C_FILL], 16))
          fail($sformatf("%s: ERRCNT0.FILL is %0d, expected %0d to %0d", service_check_counters_where, e0[15:0], count_lo[C_FILL], count_hi[C_FILL]));
        if (!in_range(e0[31:16], count_lo[C_DROP], count_hi[C_DROP], 16))
          fail($sformatf("%s: ERRCNT0.DROP is %0d, expected %0d to %0d", service_check_counters_where, e0[31:16], count_lo[C_DROP], count_hi[C_DROP]));
        if (!in_range(e1[7:0], count_lo[C_EARLY], count_hi[C_EARLY], 8))
          fail($sformatf("%s: ERRCNT1.EARLY is %0d, expected %0d to %0d", service_check_counters_where, e1[7:0], count_lo[C_EARLY], count_hi[C_EARLY]));
        if (!in_range(e1[15:8], count_lo[C_TIMEOUT], count_hi[C_TIMEOUT], 8))
          fail($sformatf("%s: ERRCNT1.TIMEOUT is %0d, expected %0d to %0d", service_check_counters_where, e1[15:8], count_lo[C_TIMEOUT], count_hi[C_TIMEOUT]));
        if (!in_range(e1[23:16], count_lo[C_EXTRA], count_hi[C_EXTRA], 8))
          fail($sformatf("%s: ERRCNT1.EXTRA is %0d, expected %0d to %0d", service_check_counters_where, e1[23:16], count_lo[C_EXTRA], count_hi[C_EXTRA]));
        if (!in_range(e1[31:24], count_lo[C_LOCKLOSS], count_hi[C_LOCKLOSS], 8))
          fail($sformatf("%s: ERRCNT1.LOCKLOSS is %0d, expected %0d to %0d", service_check_counters_where, e1[31:24], count_lo[C_LOCKLOSS], count_hi[C_LOCKLOSS]));
        if (service_check_counters_check_frames && !in_range(pr[23:8], count_lo[C_FRAMES], count_hi[C_FRAMES], 16))
          fail($sformatf("%s: PROGRESS frames is %0d, expected %0d to %0d", service_check_counters_where, pr[23:8], count_lo[C_FRAMES], count_hi[C_FRAMES]));
        check_sticky(st, service_check_counters_where);
      end
      service_check_counters_valid = 0;
      service_check_counters_done = 1;
    end
  end

  function automatic void check_sticky(logic [31:0] st, string where);
    for (int i = 0; i < 9; i++) begin
      if (sticky_must[i] && !st[i]) fail($sformatf("%s: STATUS bit %0d is clear, expected set", where, i));
      if (!sticky_may[i] && st[i]) fail($sformatf("%s: STATUS bit %0d is set, expected clear", where, i));
    end
    if (st[15:9] != 0 || st[31:18] != 0) fail($sformatf("%s: STATUS reserved bits set: %08h", where, st));
  endfunction

  string service_check_irq_where;
  bit service_check_irq_valid = 0;
  bit service_check_irq_done = 0;
  bit service_check_irq_busy = 0;

  task automatic check_irq(input string where);
    while (service_check_irq_busy) @(negedge apb_pclk);
    service_check_irq_busy = 1;
    service_check_irq_where = where;
    service_check_irq_done = 0;
    service_check_irq_valid = 1;
    wait (service_check_irq_done);
    service_check_irq_done = 0;
    service_check_irq_busy = 0;
  endtask

  initial begin
    logic [31:0] s1;
    logic [31:0] s2;
    bit level;
    forever begin
      wait (service_check_irq_valid);
      begin : service_check_irq_body
        reg_read(A_STATUS, s1);
        wait_pclk(3);
        level = irq;
        reg_read(A_STATUS, s2);
        if (s1[8:0] == s2[8:0] && level != |(s1[8:0] & model_irq_en[8:0]))
          fail($sformatf("%s: irq is %0d with STATUS %03h and IRQ_EN %03h", service_check_irq_where, level, s1[8:0], model_irq_en[8:0]));
      end
      service_check_irq_valid = 0;
      service_check_irq_done = 1;
    end
  end

  task automatic status_clear(input logic [31:0] mask);
    reg_write(A_STATUS, mask);
  endtask

  task automatic wait_locked(input real timeout_ns, output realtime seen);
    logic [31:0] st;
    realtime t0 = $realtime;
    seen = -1;
    while ($realtime - t0 < timeout_ns) begin
      reg_read(A_STATUS, st);
      if (st[16]) begin
        seen = $realtime;
        return;
      end
      wait_pclk(4);
    end
    fail("display lock is not reported");
  endtask

  task automatic wait_unlocked(input real timeout_ns, output realtime seen);
    logic [31:0] st;
    realtime t0 = $realtime;
    seen = -1;
    while ($realtime - t0 < timeout_ns) begin
      reg_read(A_STATUS, st);
      if (!st[16]) begin
        seen = $realtime;
        return;
      end
      wait_pclk(4);
    end
    fail("loss of display lock is not reported");
  endtask

  // SCAN CONTROL

  function automatic logic [31:0] ctrl_value(bit enable, bit adapt, int step, logic [7:0] drive);
    return {8'h00, drive, 4'h0, 4'(step), 6'h00, adapt, enable};
  endfunction

  function automatic int timeout_cycles();
    return 48 * ((16 + lanes - 1) / lanes) + 40;
  endfunction

  task automatic wait_frames(input int n, input real timeout_ns);
    longint target = count_lo[C_FRAMES] + n;
    realtime t0 = $realtime;
    while (count_lo[C_FRAMES] < target) begin
      if ($realtime - t0 > timeout_ns) begin
        fail($sformatf("sensor frame does not complete within %0.0f ns", timeout_ns));
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_rows(input int n, input real timeout_ns);
    int target = rows_done + n;
    realtime t0 = $realtime;
    while (rows_done < target) begin
      if ($realtime - t0 > timeout_ns) begin
        fail($sformatf("%0d rows do not complete within %0.0f ns", n, timeout_ns));
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_strobe(input real timeout_ns, output bit ok);
    int target = strobes + 1;
    realtime t0 = $realtime;
    ok = 1;
    while (strobes < target) begin
      if ($realtime - t0 > timeout_ns) begin
        fail($sformatf("no row command within %0.0f ns", timeout_ns));
        ok = 0;
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_option(input string name, input real timeout_ns);
    realtime t0 = $realtime;
    while ((name == "short" && option_short != 0) || (name == "extra" && option_extra != 0)
           || (name == "early" && (option_early_pair >= 0 || option_burst_pair >= 0)) || (name == "jitter" && option_jitter != 0)) begin
      if ($realtime - t0 > timeout_ns) begin
        fail($sformatf("bench: no row suited the %s option within %0.0f ns", name, timeout_ns));
        option_short = 0;
        option_extra = 0;
        option_early_pair = -1;
        option_burst_pair = -1;
        option_jitter = 0;
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_idle(input real timeout_ns);
    realtime t0 = $realtime;
    while (scheduler_row_open || afe_busy || out_row != row_head) begin
      if ($realtime - t0 > timeout_ns) begin
        fail($sformatf("rows do not drain within %0.0f ns (%0d words outstanding)", timeout_ns, (row_head - out_row) * 48));
        out_row = row_head;
        return;
      end
      @(negedge clk);
    end
    wait_clk(20);
  endtask

  task automatic scan_stop();
    logic [31:0] c = model_ctrl;
    c[0] = 0;
    reg_write(A_CTRL, c);
    wait_ns(SETTLE_NS);
    wait_idle(20000.0);
  endtask

  task automatic expect_no_strobe(input real duration_ns, input string where);
    int count_before = strobes;
    wait_ns(duration_ns);
    if (strobes != count_before) fail($sformatf("%s: %0d row commands, expected none", where, strobes - count_before));
  endtask

  // BRING-UP

  task automatic power_up(input bit panel, input bit core_first = 0);
    logic [31:0] id;
    rst_n = 0;
    apb_presetn = 0;
    core_fall_t = 0;
    core_fall_cycle = 0;
    core_flushed = 0;
    apb_fall_t = 0;
    apb_fall_pcycle = 0;
    history_push();
    if (panel) panel_start();
    #(300.0);
    core_reset_release();
    if (core_first) #(120.0);
    else #(5.0);
    apb_reset_release();
    for (int i = 0; i < 9; i++) begin
      sticky_must[i] = 0;
      sticky_may[i] = (i == S_LOCK) || (i == S_CORERST && !core_first);
    end
    wait_pclk(4);
    reg_read(A_ID, id);
    if (id[31:8] != 24'h465052) fail($sformatf("ID reads %08h", id));
    lanes = int'(id[7:0]);
    if (lanes < 6 || lanes > 8) begin
      fail($sformatf("ID reports %0d lanes", lanes));
      lanes = 8;
    end
    cols = (192 + lanes - 1) / lanes;
    note($sformatf("LANES %0d, COLS %0d", lanes, cols));
  endtask

  task automatic start_scan(input int last_row, input bit adapt, input int step, input logic [7:0] drive,
                            input int timeout = 0);
    safe_write(A_SCAN, {16'(timeout > 0 ? timeout : timeout_cycles()), 8'h00, 8'(last_row)});
    safe_write(A_CTRL, ctrl_value(1, adapt, step, drive));
  endtask

  task automatic finish_readback(input string where);
    scan_stop();
    resolve_ambiguous({where, " ambiguity"});
    readback_band(0, where);
  endtask

  // TEST: WORKLOAD

  task automatic test_workload();
    realtime seen;
    power_up(1);
    load_files();
    if (files_ok) begin
      preload_band(0, 1);
      file_rows_left = 4;
    end else preload_band(0, 0);
    wait_locked(40000.0, seen);
    rate_enable = 1;
    afe_delay_max = 0;
    start_scan(3, 1, 4, 8'hA5);
    wait_frames(1, 60000.0);
    wait_idle(5000.0);
    if (files_ok) begin
      for (int l = 0; l < lanes; l++) begin
        for (int j = 0; j < cols; j++) begin
          if (weight_model[l][j] != file_weights_end[l * cols + j])
            fail($sformatf("score board weight lane %0d word %0d is %016h after row 3, the model file says %016h",
                           l, j, weight_model[l][j], file_weights_end[l * cols + j]));
        end
      end
    end
    safe_write(A_SCAN, {16'(timeout_cycles()), 8'h00, 8'd11});
    wait_frames(1, 60000.0);
    afe_delay_max = 3;
    wait_frames(1, 60000.0);
    check_counters("workload");
    finish_readback("workload readback");
    check_counters("workload end");
    if (rate_cycles > 0) $display("FIGURE pixels_per_cycle %0.3f", real'(rate_pixels) / real'(rate_cycles));
    else fail("no steady-state rows for the throughput figure");
    if (rate_cycles > 0 && real'(rate_pixels) / real'(rate_cycles) < lanes / 4.0 - 0.001)
      fail($sformatf("throughput %0.3f pixels per cycle is below %0.2f", real'(rate_pixels) / real'(rate_cycles), lanes / 4.0));
  endtask

  // TEST: BACK-PRESSURE AND FIFO OVERFLOW

  // The words held through a stall are the output register and four FIFO
  // words. Fillers may go on after the stall, because the output sends the
  // fillers while new pairs still arrive. Each word is judged against the
  // output FIFO model as it leaves, so here only the totals are compared.
  task automatic analyse_stall(input longint t0, input longint t1, input int log_from);
    int held = 0;
    int lost = 0;
    bit in_fill = 0;
    int row = -1;
    int predicted = 0;
    for (int i = log_from; i < log_n; i++) begin
      int k = i % LOG;
      if (log_edge[k] < t0) continue;
      if (row < 0) row = log_row[k];
      if (log_row[k] != row) break;
      if (log_filler[k]) begin
        in_fill = 1;
        lost++;
      end else if (!in_fill) held++;
    end
    if (lost == 0) begin
      fail($sformatf("a %0d-cycle stall loses no word", t1 - t0));
      return;
    end
    if (held != 5) fail($sformatf("the output holds %0d words through a stall, expected the register and four FIFO words", held));
    if (!row_exact(stall_ring)) fail("bench: the stalled row has no output FIFO model");
    for (int w = 0; w < 48; w++) predicted += word_lost[stall_ring][w];
    if (lost != predicted) fail($sformatf("a %0d-cycle stall loses %0d words, %0d arrived at a full FIFO", t1 - t0, lost, predicted));
    note($sformatf("stall of %0d cycles: %0d words held, %0d lost", t1 - t0, held, lost));
  endtask

  task automatic test_backpressure();
    realtime seen;
    bit ok;
    int log_from;
    longint e_target;
    longint t0;
    longint t1;
    logic [31:0] st;
    power_up(1);
    preload_band(0);
    wait_locked(40000.0, seen);
    start_scan(7, 1, 8, 8'h3C);

    // a row at full ready gives the output FIFO arrivals
    wait_rows(1, 60000.0);
    if (!arrive_known) fail("no paced row gave the output FIFO arrivals");

    // absorbed stalls
    sink_mode = 1;
    sink_loss_ok = 0;
    wait_frames(1, 60000.0);
    sink_mode = 0;
    wait_idle(5000.0);
    if (fillers_seen != 0) fail("stalls the FIFO should absorb lose words");
    check_counters("absorbed stalls");
    reg_read(A_STATUS, st);
    if (fillers_seen == 0 && st[S_FILL]) fail("STATUS.FILL is set although no filler was sent");

    // long stalls
    sink_mode = 2;
    sink_loss_ok = 1;
    for (int n = 0; n < 3; n++) begin
      wait_strobe(20000.0, ok);
      if (!ok) break;
      stall_ring = scheduler_cur_ring;
      e_target = afe_start + afe_offset[2 * (4 + 3 * n) + 1] + n;
      wait_until_cycle(e_target);
      log_from = log_n;
      sink_force_low = 1;
      wait_clk(36 + 4 * n);
      sink_force_low = 0;
      wait_rows(1, 20000.0);
      analyse_stall(stall_t0, stall_t1, log_from);
    end
    sink_mode = 0;
    sink_loss_ok = 0;
    wait_idle(5000.0);
    if (exact_lost == 0) fail("no word was judged lost against the output FIFO model");
    check_counters("after long stalls");
    reg_read(A_STATUS, st);
    if (!st[S_FILL]) fail("STATUS.FILL is clear after fillers were sent");
    status_clear(32'h0000_0002);

    // early pairs
    for (int n = 0; n < 3; n++) begin
      if (lanes == 8) option_early_pair = rnd_int(3, 20);
      else option_burst_pair = rnd_int(3, 14);
      wait_rows(2, 30000.0);
    end
    wait_idle(5000.0);
    if (lanes == 8 && drops_seen != 3) fail($sformatf("%0d pairs dropped for three early pairs", drops_seen));
    check_counters("early pairs");

    // jittered beats
    // The AFE answers at the first edge after S, so that a one-cycle gap
    // brings the first pair to the lanes as early as it can come.
    afe_delay_max = 0;
    option_jitter = 96;
    wait_option("jitter", 400000.0);
    wait_idle(5000.0);
    afe_delay_max = 3;
    check_counters("jittered beats");

    // random stalls
    sink_mode = 3;
    sink_loss_ok = 1;
    wait_rows(6, 40000.0);
    sink_mode = 0;
    sink_loss_ok = 0;
    wait_idle(5000.0);
    check_counters("random stalls");
    finish_readback("back-pressure readback");
    check_counters("back-pressure end");
  endtask

  // TEST: HOST ACCESS WHILE THE LANES RUN

  task automatic straddle_write(input int offset, input bit split);
    bit ok;
    bit err;
    int p;
    int s;
    int c;
    int l;
    int a;
    longint e_sig;
    logic [63:0] value;
    wait_strobe(20000.0, ok);
    if (!ok || row_band[scheduler_cur_ring] != 0 || afe_count != 48) return;
    p = rnd_int(14, 22);
    s = rnd_int(0, 7);
    c = 8 * p + s;
    l = c % lanes;
    a = c / lanes;
    e_sig = afe_start + afe_offset[2 * p + 1];
    value = rnd_weights();
    if (split) wstage_write(l, a, value[31:0]);
    wait_until_cycle(e_sig + offset);
    wcommit_write(l, a, value[63:32], err);
    if (err) fail("straddling weight write gives pslverr");
  endtask

  task automatic straddle_read(input int offset, input int gap);
    bit ok;
    bit err;
    int p;
    int c;
    longint e_sig;
    logic [63:0] value;
    wait_strobe(20000.0, ok);
    if (!ok || row_band[scheduler_cur_ring] != 0 || afe_count != 48) return;
    p = rnd_int(14, 22);
    c = 8 * p + rnd_int(0, 7);
    e_sig = afe_start + afe_offset[2 * p + 1];
    wait_until_cycle(e_sig + offset);
    weight_read(c % lanes, c / lanes, value, err, 1, gap, "straddling read");
    if (err) fail("straddling weight read gives pslverr");
  endtask

  task automatic test_host();
    realtime seen;
    logic [63:0] value;
    logic [63:0] v2;
    logic [31:0] rd;
    logic [31:0] keep;
    bit err;
    int waits;
    bit aborted;
    power_up(1);
    preload_band(0);
    wait_locked(40000.0, seen);
    start_scan(7, 1, 6, 8'h11);

    // preload and readback while the lanes run
    for (int l = 0; l < lanes; l++) begin
      for (int j = 0; j < cols; j++) begin
        weight_write(l, cols + j, rnd_weights());
        if (rnd_int(0, 3) == 0) weight_read(rnd_int(0, lanes - 1), rnd_int(0, cols - 1), value, err, 1, 0, "read while running");
      end
    end
    readback_band(1, "band 1 while running");

    // straddles with adaptation on
    for (int off = -40; off <= 12; off += 4) straddle_write(off, 1);
    for (int off = -40; off <= 12; off += 8) straddle_write(off, 0);
    for (int off = -30; off <= 10; off += 4) straddle_read(off, 0);
    for (int off = -30; off <= 10; off += 8) straddle_read(off, 6);
    scan_stop();
    resolve_ambiguous("straddles, adaptation on");

    // straddles with adaptation off
    start_scan(7, 0, 6, 8'h12);
    wait_frames(1, 60000.0);
    for (int off = -40; off <= 12; off += 6) straddle_write(off, 1);
    scan_stop();
    resolve_ambiguous("straddles, adaptation off");

    // band 1 rows
    start_scan(33, 1, 9, 8'h13);
    wait_frames(1, 80000.0);
    scan_stop();
    readback_band(1, "band 1 after rows 32 and 33");

    // lone high-half write and read
    keep = model_wstage;
    value = rnd_weights();
    wcommit_write(2, 100, value[63:32], err);
    weight_read(2, 100, v2, err, 1, 0, "lone high-half write");
    if (v2 != {value[63:32], keep}) fail($sformatf("lone high-half write stores %016h, expected %016h", v2, {value[63:32], keep}));
    wcommit_write(3, 101, value[31:0], err);
    weight_read(3, 101, v2, err, 1, 0, "second lone high-half write");
    if (v2[31:0] != keep) fail("WSTAGE does not keep its value after a commit");
    weight_write(4, 102, rnd_weights());
    weight_read(4, 102, value, err, 1, 0, "fetch for WHOLD");
    apb_xfer(0, waddr(1, 7, 1), '0, 4'h0, rd, err, waits, aborted);
    if (err || waits != 0 || rd != value[63:32]) fail($sformatf("high-half read of another word returns %08h, WHOLD is %08h", rd, value[63:32]));

    // error responses
    keep = model_wstage;
    wstage_write(1, 110, 32'hDEAD_BEEF, 4'h7);
    wstage_write(1, 110, 32'hDEAD_BEEF, 4'h1);
    wstage_write(1, 110, 32'hDEAD_BEEF, 4'h0);
    weight_write(1, 111, rnd_weights());
    value = weight_model[1][111];
    wcommit_write(1, 111, 32'h1234_5678, err, 4'hE);
    wcommit_write(1, 111, 32'h1234_5678, err, 4'h8);
    weight_read(1, 111, v2, err, 1, 0, "partial-strobe write");
    keep = model_wstage;
    for (int lane = lanes; lane < 16; lane++) begin
      wstage_write(lane, 5, 32'hCAFE_F00D);
      wcommit_write(lane, 5, 32'hCAFE_F00D, err);
      weight_read(lane, 5, v2, err, 0);
    end
    if (model_wstage != keep) fail("bench: WSTAGE model changed");
    wcommit_write(1, 112, 32'h0BAD_0BAD, err);
    weight_read(1, 112, v2, err, 1, 0, "WSTAGE after errors");
    if (v2[31:0] != keep) fail("a failed low-half write changed WSTAGE");
    weight_read(1, 112, value, err);
    apb_xfer(0, waddr(9, 3, 0), '0, 4'h0, rd, err, waits, aborted);
    apb_xfer(0, waddr(1, 3, 1), '0, 4'h0, rd, err, waits, aborted);
    if (rd != value[63:32]) fail("a read of a missing lane changed WHOLD");
    reg_read(16'h002C, rd);
    reg_read(16'h0400, rd);
    reg_read(16'h7FFC, rd);
    reg_write(16'h002C, 32'hFFFF_FFFF);
    reg_write(16'h7FF8, 32'hFFFF_FFFF);
    check_settings("after unmapped writes");
    readback_band(0, "host end band 0");
    readback_band(1, "host end band 1");
    check_counters("host end");
  endtask

  // TEST: DISPLAY LOCK AND LOSS

  // A stalled sink holds the last words of a row, so the release sets the
  // earliest next command. It is swept across the window close before a DE
  // rise, from offset cycles beyond GUARD down to offset_last.
  task automatic guard_sweep(input int offset, input int offset_last, input int step);
    bit ok;
    int strobes_before;
    int last_offset = 1000;
    realtime released;
    sink_mode = 2;
    sink_force_low = 0;
    for (int tries = 0; tries < 100 && offset >= offset_last; tries++) begin
      wait_strobe(20000.0, ok);
      if (!ok) break;
      wait_until_cycle(afe_start + afe_offset[47] + 8);
      if (sensor_next_row > sensor_last_row || !lock_sure() || panel_ns_to_next_rise() < (guard_now() + offset + 4) * clk_period
          || panel_ns_to_next_rise() > panel_line_clocks * panel_period) continue;
      sink_force_low = 1;
      while (panel_ns_to_next_rise() > (guard_now() + offset) * clk_period) @(negedge clk);
      strobes_before = strobes;
      released = $realtime;
      sink_force_low = 0;
      while (panel_ns_to_next_de() > 0.0) @(negedge clk);
      if (strobes != strobes_before && offset < last_offset) last_offset = offset;
      if (strobes == strobes_before && offset >= 6 && released - de_fall_t >= (guard_now() + 10) * clk_period)
        fail($sformatf("no row command before the DE rise after the stream drained %0d cycles beyond GUARD %0d", offset, guard_now()));
      offset -= step;
    end
    sink_mode = 0;
    if (offset >= offset_last) fail("bench: too few rows for the guard sweep");
    note($sformatf("GUARD %0d: the last command before DE followed a drain %0d cycles beyond GUARD", guard_now(), last_offset));
  endtask

  task automatic check_lock_time(input realtime seen, input realtime lo, input realtime hi, input string where);
    if (seen < 0) return;
    if (seen < lo) fail($sformatf("%s: lock reported at %0.1f ns, before %0.1f ns", where, seen, lo));
    if (seen > hi) fail($sformatf("%s: lock reported at %0.1f ns, after %0.1f ns", where, seen, hi));
  endtask

  // Lock needs two whole, equal frames after the disturbance: VSYNC rise v + 3.
  task automatic lock_after_frames(input int v, input int frames, input string where);
    realtime seen;
    wait_locked(6.0 * panel_frame_lines * panel_line_clocks * panel_period, seen);
    while (vsync_count < v + frames) @(negedge clk);
    check_lock_time(seen, vsync_rise_t[(v + frames) % 64], vsync_rise_t[(v + frames) % 64] + 24 * pclk_period + 300.0, where);
    if (seen >= 0) sticky_event(S_LOCK, 1);
  endtask

  // HSYNC rise kk ends a long line; LOCK_LINES periods later lock returns.
  task automatic lock_after_lines(input int kk, input int lock_lines, input string where);
    realtime seen;
    wait_locked(3.0 * panel_frame_lines * panel_line_clocks * panel_period, seen);
    while (hsync_count < kk + lock_lines + 3) @(negedge clk);
    note($sformatf("%s: lock reported %0.2f lines after HSYNC rise %0d", where,
                   (seen - hsync_rise_t[(kk + lock_lines) % 256]) / (panel_line_clocks * panel_period), kk + lock_lines));
    check_lock_time(seen, hsync_rise_t[(kk + lock_lines) % 256],
                    hsync_rise_t[(kk + lock_lines + 1) % 256] + 24 * pclk_period + 300.0, where);
    if (seen >= 0) sticky_event(S_LOCK, 1);
  endtask

  task automatic stretch_line(input int at_line, input int clocks, output int kk);
    while (panel_line != at_line) @(negedge clk);
    lock_disturb();
    kk = hsync_count + 1;
    panel_stretch_clocks = clocks;
  endtask

  // Many panels raise VSYNC on the HSYNC clock or a few clocks either side of
  // it. Four panel clocks after HSYNC are 4.9 clk cycles, inside the 5 cycles
  // that still open the frame at that line. The panel clock runs 100 ppm slow
  // here, so that the two edges meet clk at every phase over the frames.
  // Lock, LINE and FRAME must not change.
  task automatic vsync_near_hsync();
    int offsets [10] = '{-3, 0, 4, -1, 1, 0, -2, 2, -8, 3};
    logic [31:0] value;
    real de_cycles;
    int v;
    status_clear(32'h0000_0080);
    panel_period = 8.9 * 1.0001;
    for (int n = 0; n < 10; n++) begin
      while (panel_line != 5) @(negedge clk);
      panel_vsync_offset = offsets[n];
      v = vsync_count;
      while (vsync_count == v) @(negedge clk);
      while (panel_line != 3) @(negedge clk);
      reg_read(A_STATUS, value);
      if (!value[16]) fail($sformatf("lock lost with VSYNC %0d panel clocks from the HSYNC rise", offsets[n]));
      reg_read(A_LINE, value);
      if (value[15:0] < 16'(int'(line_cycles()) - 1) || value[15:0] > 16'(int'(line_cycles()) + 2))
        fail($sformatf("LINE period is %0d with VSYNC %0d panel clocks from the HSYNC rise, the panel line is %0.2f cycles",
                       value[15:0], offsets[n], line_cycles()));
      de_cycles = panel_de_len_clocks * panel_period / clk_period;
      if (value[31:16] < 16'(int'(de_cycles) - 1) || value[31:16] > 16'(int'(de_cycles) + 2))
        fail($sformatf("LINE DE length is %0d with VSYNC %0d panel clocks from the HSYNC rise", value[31:16], offsets[n]));
      reg_read(A_FRAME, value);
      if (value != {16'(panel_first_active), 16'(panel_frame_lines)})
        fail($sformatf("FRAME reads %08h with VSYNC %0d panel clocks from the HSYNC rise, then %0d, expected %08h",
                       value, n > 0 ? offsets[n - 1] : 2, offsets[n], {16'(panel_first_active), 16'(panel_frame_lines)}));
    end
    panel_period = 8.9;
    while (panel_line != 5) @(negedge clk);
    panel_vsync_offset = 2;
    v = vsync_count;
    while (vsync_count < v + 2) @(negedge clk);
    check_counters("VSYNC near HSYNC");
  endtask

  task automatic test_display();
    realtime seen;
    realtime t;
    logic [31:0] value;
    int kk;
    int v;
    real de_cycles;
    power_up(0);
    preload_band(0);
    reg_write(A_IRQ_EN, 32'h0000_0088);

    // lock from a quiet panel
    wait_ns(3000.0);
    reg_read(A_STATUS, value);
    if (value[16]) fail("LOCKED is set without a panel");
    v = vsync_count;
    panel_start();
    lock_after_frames(v, 3, "first lock");
    settle();
    reg_read(A_LINE, value);
    if (value[15:0] < 16'(int'(line_cycles()) - 1) || value[15:0] > 16'(int'(line_cycles()) + 2))
      fail($sformatf("LINE period is %0d, the panel line is %0.2f cycles", value[15:0], line_cycles()));
    de_cycles = panel_de_len_clocks * panel_period / clk_period;
    if (value[31:16] < 16'(int'(de_cycles) - 1) || value[31:16] > 16'(int'(de_cycles) + 2))
      fail($sformatf("LINE DE length is %0d, the panel DE is %0.2f cycles", value[31:16], de_cycles));
    reg_expect(A_FRAME, {16'(panel_first_active), 16'(panel_frame_lines)}, "FRAME");
    sticky_event(S_LOCK, 1);
    check_counters("first lock");
    check_irq("lock interrupt");
    status_clear(32'h0000_0080);
    check_irq("lock interrupt cleared");

    // rows under several guard times
    start_scan(15, 1, 7, 8'h44);
    wait_frames(1, 60000.0);
    reg_write(A_TRACK, 32'h0000_243C);
    wait_frames(2, 160000.0);
    reg_write(A_TRACK, 32'h0000_2408);
    wait_frames(2, 160000.0);

    // window close before DE
    guard_sweep(12, -8, 4);
    reg_write(A_TRACK, 32'h0000_2410);
    wait_ns(SETTLE_NS);
    guard_sweep(12, -12, 2);

    // early DE
    for (int n = 0; n < 3; n++) begin
      panel_early_clocks = 10;
      panel_early_line = panel_first_active + 1 + 2 * n;
      while (panel_early_line >= 0) @(negedge clk);
      while (panel_line <= frame_early_line) @(negedge clk);
    end
    wait_frames(1, 60000.0);
    if (early_injected != 3) fail("bench: early DE not injected");
    check_counters("early DE");
    check_irq("EARLY interrupt");
    scan_stop();

    // line period within and beyond TOL
    stretch_line(5, 1, kk);
    wait_ns(3 * panel_line_clocks * panel_period);
    reg_read(A_STATUS, value);
    if (!value[16]) fail("lock lost on a line period change within TOL 2");
    stretch_line(2, 4, kk);
    wait_unlocked(2 * panel_line_clocks * panel_period + 1000.0, seen);
    lock_after_lines(kk, 4, "relock with LOCK_LINES 4");

    reg_write(A_TRACK, 32'h0000_6910);
    wait_ns(panel_frame_lines * panel_line_clocks * panel_period);
    stretch_line(1, 3, kk);
    wait_ns(3 * panel_line_clocks * panel_period);
    reg_read(A_STATUS, value);
    if (!value[16]) fail("lock lost on a line period change within TOL 6");
    stretch_line(2, 9, kk);
    wait_unlocked(2 * panel_line_clocks * panel_period + 1000.0, seen);
    lock_after_lines(kk, 9, "relock with LOCK_LINES 9");
    reg_write(A_TRACK, 32'h0000_2410);
    wait_ns(panel_frame_lines * panel_line_clocks * panel_period);

    // HSYNC gone for two periods
    while (panel_line != 6) @(negedge clk);
    while (panel_h != 20) @(negedge clk);
    t = hsync_last_t;
    lock_disturb();
    panel_gone_clocks = 3 * panel_line_clocks;
    wait_ns(2.0 * panel_line_clocks * panel_period - ($realtime - t) + 24 * pclk_period + 200.0);
    reg_read(A_STATUS, value);
    if (value[16]) fail("lock held with HSYNC gone for two line periods");
    while (panel_gone_clocks > 0) @(negedge clk);
    v = vsync_count;
    lock_restart();
    lock_after_frames(v, 3, "lock after HSYNC loss");

    // changed frames
    for (int n = 0; n < 2; n++) begin
      while (panel_line != 5) @(negedge clk);
      lock_disturb();
      if (n == 0) panel_next_extra_lines = 1;
      else panel_next_shift = 1;
      v = vsync_count;
      while (vsync_count < v + 1) @(negedge clk);
      wait_ns(panel_line_clocks * panel_period * 4);
      reg_read(A_STATUS, value);
      if (!value[16]) fail("lock lost before the changed frame ended");
      while (vsync_count < v + 2) @(negedge clk);
      wait_ns(24 * pclk_period + 200.0);
      reg_read(A_STATUS, value);
      if (value[16]) fail($sformatf("lock held after a frame with a changed %0s", n == 0 ? "line count" : "first active line"));
      lock_after_frames(v, 4, "relock after a changed frame");
      lock_sure_vs = vsync_count + 2;
    end
    check_counters("display end");

    // rows again after all disturbances
    start_scan(7, 1, 7, 8'h45);
    wait_frames(1, 60000.0);

    // VSYNC near HSYNC
    vsync_near_hsync();
    finish_readback("display readback");
  endtask

  // TEST: SCHEDULER ERROR CASES

  // Three back-to-back writes, the last ending 2 to 8 ns more than 10 apb_pclk
  // plus 12 clk cycles before a VSYNC rise, so that the frame starting there
  // must run on all three. The phase of VSYNC against apb_pclk moves by
  // 15.8 ns a frame, so a frame with that margin comes within nine.
  task automatic settings_bound();
    real bound = 10 * pclk_period + 12 * clk_period;
    real margin;
    real error;
    realtime first_t;
    realtime last_t;
    realtime t0 = $realtime;
    logic [31:0] value;
    int v;
    bit ok;
    do begin
      @(negedge apb_pclk);
      #1.0;
      margin = panel_vsync_time() - ($realtime - 1.0 + 6.5 * pclk_period) - bound;
      if ($realtime - t0 > 20 * panel_frame_lines * panel_line_clocks * panel_period) begin
        fail("bench: no frame suited the settings bound");
        return;
      end
    end while (!(lock_sure() && panel_vsync_offset >= 0 && margin >= 2.0 && margin < 8.0));
    settle_ns = bound + pclk_period / 2.0;
    v = vsync_count;
    reg_write(A_CTRL, ctrl_value(1, 1, 3, 8'h6B));
    first_t = $realtime;
    reg_write(A_SCAN, {16'(timeout_cycles() + 5), 8'h00, 8'd3});
    reg_write(A_TRACK, 32'h0000_2428);
    last_t = $realtime + pclk_period / 2.0;
    error = last_t + bound + margin - panel_vsync_time();
    if ($realtime - first_t != 4 * pclk_period || error > 0.01 || error < -0.01) fail("bench: the settings writes are not back to back");
    while (vsync_count == v) @(negedge clk);
    if (vsync_last_t - last_t < bound) fail($sformatf("bench: the last settings write ends %0.1f ns before VSYNC", vsync_last_t - last_t));
    note($sformatf("settings written back to back, the last %0.1f ns before VSYNC", vsync_last_t - last_t));
    wait_strobe(panel_frame_lines * panel_line_clocks * panel_period, ok);
    if (ok && vsync_count != v + 1) fail("the scheduler does not start at the first frame after the settings bound");
    wait_frames(1, 80000.0);
    settle();
    reg_read(A_STATUS, value);
    if (value[17]) fail("the sensor frame started after the settings bound runs past the LAST_ROW written");
    settle_ns = SETTLE_NS;
  endtask

  task automatic test_scheduler();
    realtime seen;
    bit ok;
    int count_before;
    int row;
    int ring;
    realtime t_h;
    logic [31:0] value;
    power_up(1);
    preload_band(0);
    wait_locked(40000.0, seen);
    start_scan(15, 1, 8, 8'h66, timeout_cycles());

    // short rows
    wait_frames(1, 60000.0);
    option_short = 30;
    wait_option("short", 60000.0);
    wait_rows(2, 20000.0);
    option_short = 31;
    wait_option("short", 60000.0);
    wait_rows(2, 20000.0);
    wait_frames(1, 60000.0);
    check_counters("short rows");

    // extra beats
    option_extra = 3;
    wait_option("extra", 60000.0);
    wait_rows(2, 20000.0);
    option_extra = 1;
    wait_option("extra", 60000.0);
    wait_rows(2, 20000.0);
    check_counters("extra beats");

    // lock loss mid-frame
    for (int tries = 0; tries < 400; tries++) begin
      wait_strobe(30000.0, ok);
      if (!ok) break;
      if (tries == 399) begin
        fail("bench: no row suited the lock loss");
        ok = 0;
        break;
      end
      t_h = panel_ns_to_next_hsync();
      if (sensor_active && scheduler_cur_row < sensor_last_row - 1 && !panel_line_is_active(panel_line) && !panel_line_is_active(panel_line + 1)
          && panel_line + 2 < frame_lines && t_h > 30 * clk_period && t_h < 60 * clk_period) break;
    end
    if (ok) begin
      ring = scheduler_cur_ring;
      panel_stretch_clocks = 25;
      lock_disturb();
      row_may_end[ring] = 1;
      row_end_edge[ring] = cycle + longint'(t_h / clk_period) + 2;
      lost_hi_edge = cycle + longint'((t_h + 25 * panel_period) / clk_period) + 8;
      scheduler_row_lost_ring = ring;
      scheduler_row_lost = 1;
      scheduler_row_uncertain = 1;
      count_add(C_LOCKLOSS, 1, 1);
      wait_ns(t_h + 30 * panel_period + 10 * clk_period);
      if (scheduler_row_open) row_ended();
      wait_ns(400.0);
      scheduler_row_lost_ring = -1;
      wait_rows(1, 20000.0);
      wait_frames(1, 80000.0);
    end
    check_counters("lock loss");

    // disable mid-row
    wait_strobe(20000.0, ok);
    row = scheduler_cur_row;
    wait_clk(2);
    value = model_ctrl;
    value[0] = 0;
    reg_write(A_CTRL, value);
    count_before = strobes;
    wait_ns(2.5 * panel_frame_lines * panel_line_clocks * panel_period);
    if (strobes != count_before) fail("row commands after ENABLE was cleared");
    reg_read(A_STATUS, value);
    if (value[17]) fail("BUSY is set after the scheduler stopped");
    reg_read(A_PROGRESS, value);
    if (value[7:0] != 8'(row) && value[7:0] != 8'(row + 1)) fail($sformatf("PROGRESS row is %0d after stopping at row %0d", value[7:0], row));

    // beats with no row open
    afe_idle_beats = 1;
    wait_clk(60);
    afe_idle_beats = 0;
    wait_clk(10);
    check_counters("idle beats");

    // restart within the settings bound
    settings_bound();
    reg_read(A_STATUS, value);
    check_counters("scheduler end");
    finish_readback("scheduler readback");
  endtask

  // TEST: CORE RESET ALONE

  task automatic first_cycle_access_after_core_reset();
    logic [63:0] value;
    logic [63:0] v2;
    bit err;
    int l = rnd_int(0, lanes - 1);
    int a = rnd_int(0, cols - 1);
    logic [31:0] rd;
    while (!rst_n) @(negedge apb_pclk);
    reg_read(A_CTRL, rd);
    if (rd != model_ctrl) fail("CTRL read in the first cycle after a core reset is wrong");
    weight_err_ok = 1;
    weight_read(l, a, value, err, 0);
    weight_err_ok = 0;
    if (err) note("weight read in the first cycle after a core reset gives pslverr");
    else weight_check(l, a, value, cycle, "first read after core reset");
    wait_pclk(4);
    weight_read(l, a, v2, err, 1, 0, "read after core reset");
    if (err) fail("weight read after a core reset gives pslverr");
  endtask

  // Single beats at chosen edges after the release, with no row open. The
  // random beats during the reset start after its clearing edge, because a
  // beat counted just before it may set STATUS.EXTRA.
  task automatic beats_after_release(input int variant, input int edges [$]);
    string list = "";
    status_clear(32'h0000_0020);
    wait_clk(1);
    #(0.9 * variant);
    core_reset_assert();
    wait_clk(4);
    afe_idle_beats = 1;
    wait_ns(min_reset_ns());
    afe_idle_beats = 0;
    wait_clk(1);
    #(0.9 * variant);
    core_reset_release();
    foreach (edges[i]) begin
      beat_edges.push_back(core_rise_cycle + edges[i]);
      list = {list, $sformatf(" %0d", edges[i])};
    end
    wait_clk(12);
    check_counters($sformatf("beats at edges%s after rst_n rose", list));
  endtask

  int failed_reads_at_ack = 0;

  // An apb_pclk negedge at a fixed distance after a clk rise, so that an idle
  // lane answers a weight read in exactly the same time each try.
  task automatic wait_clock_phase(input real phase);
    int n = 0;
    do begin
      @(negedge apb_pclk);
      n++;
    end while (($realtime - clk_rise_t - phase > 0.06 || $realtime - clk_rise_t - phase < -0.06) && n < 4000);
    if (n >= 4000) fail("bench: no apb_pclk edge at the wanted clk phase");
  endtask

  // A low-half weight read whose acknowledge reaches the APB side in the same
  // apb_pclk edge as the core reset. A reference read at the same clock phase
  // gives the negedge that sees pready. The acknowledge enters its synchronizer
  // 2.5 apb_pclk before that negedge, and rst_n falls up to one apb_pclk before
  // this edge, so both synchronizers change in one edge. The read must either
  // complete normally or return 0 with pslverr and leave WHOLD as it was.
  task automatic read_meets_core_reset(input int l, input int a, input int b, input real skew);
    logic [63:0] value;
    bit err;
    realtime t0;
    realtime ready;
    wait_clock_phase(1.0);
    t0 = $realtime;
    weight_read(l, a, value, err, 1, 0, "reference read");
    if (err) fail("reference weight read gives pslverr");
    ready = service_weight_read_low_t - t0;
    weight_read(l, b, value, err, 1, 0, "WHOLD load");
    wait_clock_phase(1.0);
    fork
      weight_read(l, a, value, err, 1, 0, $sformatf("read with core reset at %.1f ns", skew));
      begin
        #(ready - 2.5 * pclk_period + skew);
        core_reset_pulse(min_reset_ns() + 20.0);
      end
    join
    if (err) failed_reads_at_ack++;
    wait_pclk(8);
  endtask

  task automatic test_core_reset();
    int row_end_resets = 0;
    realtime seen;
    bit ok;
    bit err;
    logic [63:0] value;
    logic [63:0] v2;
    logic [31:0] rd;
    int l;
    int a;
    longint e_sig;
    power_up(1);
    preload_band(0);
    reg_write(A_IRQ_EN, 32'h0000_0100);
    reg_write(A_TRACK, 32'h0000_2510);
    wait_locked(40000.0, seen);
    start_scan(7, 1, 7, 8'h77);
    wait_frames(1, 60000.0);

    // reset in mid-traffic
    wait_strobe(20000.0, ok);
    wait_until_cycle(afe_start + afe_offset[27]);
    core_reset_assert();
    afe_idle_beats = 1;
    wait_ns(6 * pclk_period);
    weight_read(1, 1, value, err, 0);
    wcommit_write(1, 2, 32'h5555_AAAA, err);
    check_settings("during core reset");
    wait_ns(100.0);
    afe_idle_beats = 0;
    wait_clk(1);
    core_reset_release();
    first_cycle_access_after_core_reset();
    check_settings("after core reset");
    check_counters("after core reset", 1);
    check_irq("CORERST interrupt");
    status_clear(32'h0000_0100);
    check_irq("CORERST cleared");
    resolve_ambiguous("core reset in mid-traffic");
    wait_frames(1, 120000.0);

    // weight accesses in flight
    for (int n = 1; n <= 6; n++) begin
      l = rnd_int(0, lanes - 1);
      a = 200 + n;
      weight_write(l, a, rnd_weights());
      fork
        begin
          value = rnd_weights();
          wstage_write(l, a, value[31:0]);
          wcommit_write(l, a, value[63:32], err);
          if (!err && rst_n) note("write completed before the reset");
        end
        begin
          wait_pclk(2 + n);
          core_reset_pulse(min_reset_ns() + 50.0);
        end
      join
      wait_pclk(8);
      resolve_ambiguous("write in flight at core reset");
      weight_read(l, a, v2, err, 1, 0, "after write in flight");
      fork
        weight_read(l, a - 100, v2, err, 0);
        begin
          wait_pclk(1 + n);
          core_reset_pulse(min_reset_ns() + 50.0);
        end
      join
      wait_pclk(8);
    end

    // no replay after odd and even request counts
    for (int n = 1; n <= 2; n++) begin
      start_scan(3, 1, 5, 8'(8'h70 + n));
      wait_locked(60000.0, seen);
      weight_write(0, 5, rnd_weights());
      if (weight_writes % 2 != n % 2) weight_write(1, 5, rnd_weights());
      wait_frames(1, 120000.0);
      scan_stop();
      if (reg_writes_since_reset % 2 != n % 2) reg_write(A_TRACK, 32'h0000_2510);
      core_reset_pulse(min_reset_ns() + 20.0);
      wait_pclk(8);
      weight_read(0, 5, value, err, 1, 0, $sformatf("replay check after %0s requests", n % 2 ? "odd" : "even"));
      weight_read(1, 5, value, err, 1, 0, "replay check");
      weight_read(lanes - 1, 9, value, err, 1, 0, "replay check, other word");
    end

    // weight reads acknowledged as the APB side sees the core reset
    l = rnd_int(0, lanes - 1);
    weight_write(l, 220, rnd_weights());
    weight_write(l, 221, {~weight_model[l][220][63:32], rnd32()});
    for (int k = 0; k < 12; k++) read_meets_core_reset(l, 220, 221, -23.3 + 2.1 * k);
    note($sformatf("%0d of 12 weight reads with rst_n falling near their acknowledge end with pslverr", failed_reads_at_ack));

    // beats around the release
    beats_after_release(0, '{1, 2});
    beats_after_release(1, '{3});
    beats_after_release(2, '{4});
    beats_after_release(3, '{1, 2, 3, 4, 5});
    beats_after_release(4, '{2, 4});
    beats_after_release(5, '{3, 6});

    // reset swept over a write-back and pixel transfers
    start_scan(7, 1, 7, 8'h7A);
    for (int k = 0; k < 16; k++) begin
      wait_strobe(120000.0, ok);
      if (!ok) break;
      e_sig = afe_start + afe_offset[21];
      wait_until_cycle(e_sig + k - 1);
      if (k % 4 == 3) begin
        sink_mode = 2;
        sink_force_low = 1;
      end
      core_reset_pulse(min_reset_ns() + k * 0.9);
      sink_force_low = 0;
      sink_mode = 0;
      wait_pclk(6);
      resolve_ambiguous($sformatf("reset at offset %0d", k));
      wait_rows(1, 120000.0);
    end
    // reset swept over the end of a row: the clearing edge from 1 to 12 edges
    // after the last beat, so that it meets the row-end marker of the row
    // (registered 2 edges after the last beat at eight lanes and 7 below, in
    // the RTL as it stands) and the transfers of its last words; a marker kept
    // through the reset would close an empty row and send fillers with no row
    // outstanding
    for (int k = 0; k < 12; k++) begin
      wait_strobe(120000.0, ok);
      if (!ok) break;
      e_sig = afe_start + afe_offset[47];
      wait_until_cycle(e_sig + k - 2);
      core_reset_pulse(min_reset_ns() + k * 0.9);
      wait_pclk(6);
      resolve_ambiguous($sformatf("reset at row end offset %0d", k));
      wait_rows(1, 120000.0);
      row_end_resets++;
    end
    check_counters("core reset sweep", 0);
    finish_readback("core reset readback");
    note($sformatf("%0d rows cut by a core reset, %0d of them against the arrival model; %0d first rows after a reset whole, %0d cut again",
                   cut_rows, cut_rows_predicted, whole_rows, whole_cut));
    if (cut_rows_predicted < 8) fail($sformatf("only %0d rows cut by a core reset were checked word by word", cut_rows_predicted));
    if (whole_rows < 16) fail($sformatf("only %0d first rows after a core reset were delivered whole", whole_rows));
    if (row_end_resets < 12) fail($sformatf("only %0d of 12 core resets at the end of a row were placed", row_end_resets));
  endtask

  // TEST: APB RESET ALONE

  // A SCAN read whose completing edge is the j-th apb_pclk edge after
  // apb_presetn falls. The clearing edge is the third at the earliest, so the
  // read completes whole up to the second edge, may at the third, and never
  // from the fourth.
  task automatic read_across_apb_reset(input int j, input real skew);
    logic [31:0] old_value;
    logic [31:0] rd;
    bit err;
    int waits;
    bit aborted;
    longint complete;
    reg_write(A_SCAN, {16'h0100 + 16'(j), 8'h00, 8'(rnd_int(0, 255))});
    old_value = model_scan;
    wait_pclk(2);
    fork
      begin
        #(2 * pclk_period + 1.0);
        apb_xfer(0, A_SCAN, '0, 4'h0, rd, err, waits, aborted);
        complete = pcycle + 1;
      end
      begin
        #((4.5 - j) * pclk_period + 5.0 + skew);
        apb_reset_pulse(min_reset_ns());
      end
    join
    if (!aborted && complete - apb_fall_pcycle != j)
      fail($sformatf("bench: the read across an APB reset completes at edge %0d, not %0d", complete - apb_fall_pcycle, j));
    if (aborted && j <= 2) fail($sformatf("a register read completing at the edge %0d after apb_presetn fell is cut", j));
    if (!aborted && j >= 4) fail($sformatf("a register read completes at the edge %0d after apb_presetn fell", j));
    if (!aborted && (err || waits != 0 || rd != old_value))
      fail($sformatf("a register read completing at the edge %0d after apb_presetn fell returns %08h, pslverr %0d after %0d waits, expected %08h",
                     j, rd, err, waits, old_value));
    wait_pclk(8);
  endtask

  task automatic test_apb_reset();
    realtime seen;
    bit ok;
    bit err;
    logic [63:0] value;
    logic [31:0] rd;
    int l;
    int a;
    int count_before;
    int waits;
    bit aborted;
    power_up(1);
    preload_band(0);
    wait_locked(40000.0, seen);

    for (int n = 0; n < 2; n++) begin
      reg_write(A_TRACK, TRACK_RESET);
      reg_write(A_IRQ_EN, 32'h0000_0001);
      if (n == 0) reg_write(A_IRQ_EN, 32'h0000_0003);
      start_scan(15, 1, 6, 8'h81 + 8'(n));
      if (reg_writes_since_reset % 2 != (n == 0 ? 1 : 0)) fail("bench: wrong write count parity");
      wait_frames(1, 60000.0);
      wait_strobe(20000.0, ok);
      wait_clk(30);
      apb_reset_pulse(min_reset_ns() + 30.0 * n);
      reg_read(A_CTRL, rd, 1);
      if (rd != CTRL_RESET) fail($sformatf("CTRL reads %08h in the first cycle after an APB reset", rd));
      count_before = strobes;
      wait_rows(1, 20000.0);
      if (strobes != count_before) fail("a row command follows the row in progress at an APB reset");
      expect_no_strobe(2.2 * panel_frame_lines * panel_line_clocks * panel_period,
                       $sformatf("after an APB reset with %0s register writes", n == 0 ? "odd" : "even"));
      reg_expect(A_CTRL, CTRL_RESET, "CTRL after APB reset");
      reg_expect(A_SCAN, SCAN_RESET, "SCAN after APB reset");
      reg_expect(A_TRACK, TRACK_RESET, "TRACK after APB reset");
      reg_expect(A_IRQ_EN, 32'h0, "IRQ_EN after APB reset");
      apb_xfer(0, waddr(0, 3, 1), '0, 4'h0, rd, err, waits, aborted);
      if (rd != 0 || err) fail($sformatf("WHOLD reads %08h after an APB reset", rd));
      wcommit_write(2, 150, 32'hA5A5_0F0F, err);
      weight_read(2, 150, value, err, 1, 0, "lone commit after APB reset");
      if (value != 64'hA5A5_0F0F_0000_0000) fail($sformatf("lone high-half write after APB reset stores %016h", value));
    end

    // APB reset while a weight write commits
    for (int n = 0; n < 8; n++) begin
      l = rnd_int(0, lanes - 1);
      a = 160 + n;
      weight_write(l, a, rnd_weights());
      for (int k = -1; k <= 1; k++) if (a + k >= 0) weight_write((l + 1) % lanes, a + k, rnd_weights());
      fork
        begin
          value = rnd_weights();
          wstage_write(l, a, value[31:0]);
          wcommit_write(l, a, value[63:32], err);
        end
        begin
          wait_pclk(3 + n);
          apb_reset_pulse(min_reset_ns() + 3.3 * n);
        end
      join
      reg_read(A_ID, rd, 1);
      resolve_ambiguous("APB reset in a weight write");
      for (int k = -1; k <= 1; k++) weight_read((l + 1) % lanes, a + k, value, err, 1, 0, "neighbour after APB reset");
      weight_read(l, a + 1, value, err, 1, 0, "next word after APB reset");
    end

    // register reads across the reset edge
    for (int j = 1; j <= 4; j++) begin
      read_across_apb_reset(j, 0.0);
      read_across_apb_reset(j, 13.7);
    end
    reg_expect(A_SCAN, SCAN_RESET, "SCAN after the reads across APB resets");
    start_scan(7, 1, 6, 8'h8F);
    wait_frames(1, 60000.0);
    check_counters("APB reset end", 1);
    finish_readback("APB reset readback");
  endtask

  // TEST: RESETS AT MINIMUM LENGTH

  task automatic random_traffic(input int n);
    logic [63:0] value;
    logic [31:0] rd;
    bit err;
    check_live = 0;
    sink_mode = 3;
    sink_loss_ok = 1;
    afe_idle_beats = 0;
    for (int i = 0; i < n; i++) begin
      case (rnd_int(0, 5))
        0: weight_write(rnd_int(0, lanes - 1), rnd_int(0, 255), rnd_weights());
        1: weight_read(rnd_int(0, lanes - 1), rnd_int(0, 255), value, err, 1, rnd_int(0, 3));
        2: safe_write(A_CTRL, ctrl_value(rnd32()[0], rnd32()[0], rnd_int(0, 15), rnd32()[7:0]));
        3: reg_write(A_IRQ_EN, rnd32());
        4: reg_read(16'(rnd_int(0, 10) * 4), rd);
        default: wait_pclk(rnd_int(1, 20));
      endcase
    end
  endtask

  task automatic after_reset_checks(input string where, input bit apb_was_reset);
    logic [63:0] value;
    logic [31:0] rd;
    bit err;
    int l;
    int a;
    wait_pclk(1);
    reg_read(A_CTRL, rd, 1);
    if (rd != model_ctrl) fail($sformatf("%s: CTRL reads %08h, expected %08h", where, rd, model_ctrl));
    wait_pclk(6);
    if (apb_was_reset) check_settings(where);
    l = rnd_int(0, lanes - 1);
    a = rnd_int(0, 255);
    value = rnd64();
    weight_write(l, a, value);
    weight_read(l, a, value, err, 1, 0, where);
    if (err) fail($sformatf("%s: weight read gives pslverr", where));
    resolve_ambiguous(where);
  endtask

  task automatic test_reset_length();
    realtime seen;
    bit ok;
    bit err;
    logic [63:0] value;
    logic [31:0] rd;
    real len;
    int l;
    int a;
    len = min_reset_ns();
    power_up(1);
    preload_band(0);
    wait_locked(40000.0, seen);
    start_scan(15, 1, 7, 8'h91);

    // random start states
    for (int n = 0; n < 3; n++) begin
      random_traffic(40);
      case (n)
        0: core_reset_pulse(len);
        1: apb_reset_pulse(len);
        default: fork
          core_reset_pulse(len);
          apb_reset_pulse(len);
        join
      endcase
      sink_mode = 0;
      sink_loss_ok = 0;
      after_reset_checks($sformatf("reset %0d from random traffic", n), n > 0);
    end

    // reset edge in each cycle of a settings handshake
    for (int k = 0; k < 12; k++) begin
      fork
        reg_write(A_SCAN, {16'(timeout_cycles()), 8'h00, 8'(k)});
        begin
          wait_pclk(1);
          #(k * pclk_period + k * 1.37);
          if (k % 2 == 0) core_reset_pulse(len);
          else apb_reset_pulse(len);
        end
      join
      after_reset_checks($sformatf("handshake reset at %0d", k), k % 2 == 1);
    end

    // reset edge in each cycle of a weight write and a weight read
    for (int k = 0; k < 16; k++) begin
      l = rnd_int(0, lanes - 1);
      a = rnd_int(0, 255);
      weight_write(l, a, rnd_weights());
      fork
        begin
          if (k < 8) begin
            value = rnd_weights();
            wstage_write(l, a, value[31:0]);
            wcommit_write(l, a, value[63:32], err);
          end else weight_read(l, a, value, err, 1, 0, "read cut by a reset");
        end
        begin
          wait_pclk(1);
          #((k % 8) * 2 * pclk_period + k * 0.77);
          if (k % 2 == 0) core_reset_pulse(len);
          else apb_reset_pulse(len);
        end
      join
      after_reset_checks($sformatf("weight access reset at %0d", k), k % 2 == 1);
    end

    // everything runs afterwards
    check_live = 1;
    sink_mode = 0;
    sink_loss_ok = 0;
    preload_band(0);
    reg_write(A_TRACK, TRACK_RESET);
    start_scan(7, 1, 7, 8'h92);
    wait_frames(1, 80000.0);
    finish_readback("reset length readback");
  endtask

  // TEST: REGISTERS

  task automatic test_registers();
    realtime seen;
    logic [31:0] value;
    logic [31:0] data;
    logic [3:0] strb;
    bit ok;
    power_up(0, 1);

    // reset values
    reg_expect(A_CTRL, CTRL_RESET, "reset value");
    reg_expect(A_SCAN, SCAN_RESET, "reset value");
    reg_expect(A_TRACK, TRACK_RESET, "reset value");
    reg_expect(A_IRQ_EN, 32'h0, "reset value");
    reg_expect(A_STATUS, 32'h0, "reset value");
    reg_expect(A_LINE, 32'h0, "reset value");
    reg_expect(A_FRAME, 32'h0, "reset value");
    reg_expect(A_ERRCNT0, 32'h0, "reset value");
    reg_expect(A_ERRCNT1, 32'h0, "reset value");
    reg_expect(A_PROGRESS, 32'h0, "reset value");
    if (irq) fail("irq is high after reset");

    // byte strobes and field masks
    for (int i = 0; i < 16; i++) begin
      strb = 4'(i);
      data = rnd32();
      reg_write(A_SCAN, data, strb);
      reg_expect(A_SCAN, model_scan, "SCAN byte strobes");
      reg_write(A_TRACK, rnd32(), strb);
      reg_expect(A_TRACK, model_track, "TRACK byte strobes");
      reg_write(A_IRQ_EN, rnd32(), strb);
      reg_expect(A_IRQ_EN, model_irq_en, "IRQ_EN byte strobes");
      reg_write(A_CTRL, rnd32() & 32'hFFFF_FFFE, strb);
      reg_expect(A_CTRL, model_ctrl, "CTRL byte strobes");
    end
    reg_write(A_CTRL, 32'hFFFF_FFFE);
    reg_expect(A_CTRL, 32'h00FF_0F02, "CTRL fields");
    reg_write(A_SCAN, 32'hFFFF_FFFF);
    reg_expect(A_SCAN, 32'hFFFF_00FF, "SCAN fields");
    reg_write(A_TRACK, 32'hFFFF_FFFF);
    reg_expect(A_TRACK, 32'h0000_FFFF, "TRACK fields");
    reg_write(A_IRQ_EN, 32'hFFFF_FFFF);
    reg_expect(A_IRQ_EN, 32'h0000_01FF, "IRQ_EN fields");

    // read-only registers
    reg_write(A_ID, 32'h0);
    reg_expect(A_ID, {24'h465052, 8'(lanes)}, "ID after write");
    for (int a = 16'h18; a <= 16'h28; a += 4) begin
      reg_write(16'(a), 32'hFFFF_FFFF);
      reg_expect(16'(a), 32'h0, "read-only register after write");
    end
    reg_write(A_STATUS, 32'hFFFF_FFFF);
    reg_expect(A_STATUS, 32'h0, "STATUS after write");

    // unmapped addresses
    for (int a = 16'h2C; a < 16'h80; a += 4) begin
      reg_read(16'(a), value);
      reg_write(16'(a), 32'hFFFF_FFFF);
    end
    reg_read(16'h7FFC, value);
    reg_write(16'h4000, 32'hFFFF_FFFF);
    check_settings("after unmapped writes");

    // sticky bits and irq
    reg_write(A_TRACK, TRACK_RESET);
    reg_write(A_CTRL, CTRL_RESET);
    reg_write(A_IRQ_EN, 32'h0000_0080);
    check_irq("no lock");
    panel_start();
    wait_locked(40000.0, seen);
    sticky_event(S_LOCK, 1);
    check_counters("lock gained");
    check_irq("LOCK with IRQ_EN");
    reg_write(A_IRQ_EN, 32'h0000_017F);
    check_irq("LOCK without IRQ_EN");
    status_clear(32'h0000_0080);
    reg_expect(A_STATUS, 32'h0001_0000, "LOCK cleared");
    reg_write(A_IRQ_EN, 32'h0000_01FF);

    afe_idle_beats = 1;
    wait_clk(40);
    afe_idle_beats = 0;
    check_counters("EXTRA");
    check_irq("EXTRA");
    status_clear(32'h0000_0020);
    check_irq("EXTRA cleared");

    preload_band(0);
    start_scan(0, 1, 6, 8'hC3);
    wait_frames(1, 60000.0);
    check_counters("FRAME");
    check_irq("FRAME");
    status_clear(32'h0000_0001);
    check_irq("FRAME cleared");
    start_scan(2, 1, 6, 8'hC4);
    do wait_strobe(60000.0, ok); while (ok && !(sensor_last_row == 2 && scheduler_cur_row == 0));
    wait_ns(600.0);
    reg_read(A_STATUS, value);
    if (!value[17]) fail("BUSY is clear during a sensor frame");
    option_short = 30;
    wait_frames(1, 60000.0);
    if (lanes == 8) option_early_pair = 8;
    else option_burst_pair = 8;
    wait_frames(1, 60000.0);
    scan_stop();
    wait_ns(1000.0);
    reg_read(A_STATUS, value);
    if (value[17]) fail("BUSY is set with the scheduler idle");
    check_counters("TIMEOUT, FILL and DROP");
    check_irq("TIMEOUT, FILL and DROP");
    status_clear(32'h0000_0016);
    check_irq("TIMEOUT, FILL and DROP cleared");

    core_reset_pulse(400.0);
    wait_pclk(10);
    check_counters("CORERST");
    reg_write(A_STATUS, 32'h0000_0100, 4'h1);
    reg_read(A_STATUS, value);
    if (!value[8]) fail("W1C of STATUS bit 8 with its byte strobe low clears it");
    check_irq("CORERST");
    reg_write(A_STATUS, 32'h0000_0100, 4'h2);
    sticky_must[S_CORERST] = 0;
    sticky_may[S_CORERST] = 0;
    check_irq("CORERST cleared");
    check_counters("registers end", 1);
  endtask

  // CHOSEN BEAT TIMES

  // Beat times set by a test for the next row. At eight lanes a pair is
  // dropped when its signal beat comes less than four cycles after that of
  // the last kept pair. Below eight the column buffer decides, so every pair
  // from the first one off the paced schedule may be dropped.
  int chosen_drops = 0;

  function automatic void chosen_beats(int ring, longint cmd_edge);
    int kept = -1000;
    bit on_time = 1;
    longint vsync_edge;
    if (option_beat_times.size() == 48) begin
      afe_start = cmd_edge + 1 + option_beat_times[0];
      for (int k = 0; k < 48; k++) afe_offset[k] = option_beat_times[k] - option_beat_times[0];
      for (int p = 0; p < 24; p++) begin
        on_time &= afe_offset[2 * p] == beat_spacing(2 * p) && afe_offset[2 * p + 1] == beat_spacing(2 * p + 1);
        pair_paced[ring][p] = on_time;
        if (lanes == 8) begin
          pair_may_drop[ring][p] = afe_offset[2 * p + 1] - kept < 4;
          if (pair_may_drop[ring][p]) chosen_drops++;
          else kept = afe_offset[2 * p + 1];
        end else pair_may_drop[ring][p] = !on_time;
      end
    end else if (option_beat_times.size() != 0) fail("bench: a chosen beat schedule needs 48 beats");
    option_beat_times.delete();

    if (option_end_gap >= 0) begin
      vsync_edge = cycle + longint'($ceil((panel_vsync_time() - clk_rise_t) / clk_period));
      afe_start = vsync_edge - option_end_gap - afe_offset[47];
      if (afe_start <= cmd_edge + 1) fail("bench: the chosen end of the beats comes before the row command");
    end
    option_end_gap = -1;
  endfunction

  // TEST: FRAME SETTINGS

  // Paced up to pair 21, then pair 22's signal beat 2 or 3 edges after pair
  // 21's, which drops it at eight lanes, and pair 23's 2 or 3 edges later.
  function automatic void late_tail(int gap22, int gap23);
    option_beat_times.delete();
    for (int k = 0; k < 44; k++) option_beat_times.push_back(1 + beat_spacing(k));
    option_beat_times.push_back(option_beat_times[43] + 1);
    option_beat_times.push_back(option_beat_times[43] + gap22);
    option_beat_times.push_back(option_beat_times[45] + 1);
    option_beat_times.push_back(option_beat_times[45] + gap23);
  endfunction

  // ADAPT 1 with STEP 2 to 4, then ADAPT 0 or ADAPT 1 with STEP 9, in turn.
  function automatic logic [31:0] frame_ctrl(int n);
    if (n % 2 == 0) return ctrl_value(1, 1, 2 + (n / 2) % 3, 8'h5A);
    if ((n / 2) % 2 == 0) return ctrl_value(1, 0, 5, 8'h5A);
    return ctrl_value(1, 1, 9, 8'h5A);
  endfunction

  // One row a sensor frame, with ADAPT and STEP changed for every frame. Its
  // beats end a chosen number of edges before the next VSYNC rise, so that
  // the next frame starts while the row's last columns still have updates to
  // make. The words of the last two pairs are read back before the next
  // row's beats, which judges each row on its own. The first row ends well
  // clear of the frame start.
  task automatic test_frame_settings();
    int gaps [$] = '{60, 1, 2, 1, 3, 1, 2, 1, 4, 1, 2, 6, 10, 20, 35, 50};
    logic [63:0] value;
    bit err;
    realtime seen;
    bit ok;
    power_up(1);
    preload_band(0);
    wait_locked(40000.0, seen);
    // TIMEOUT 4000, since beat 0 waits most of a display frame
    start_scan(0, 1, 2, 8'h5A, 4000);
    for (int n = 0; n < gaps.size(); n++) begin
      option_end_gap = gaps[n];
      if (lanes == 8 && n > 0) late_tail(2 + (n / 2) % 2, 2 + (n / 4) % 2);
      wait_strobe(40000.0, ok);
      if (!ok) break;
      if (option_end_gap >= 0 || option_beat_times.size() != 0) fail("bench: a row command came without its chosen beats");
      safe_write(A_CTRL, frame_ctrl(n + 1));

      // last two pairs of the row before, ahead of this row's beats
      if (n > 0) for (int c = 176; c < 192; c++) weight_read(c % lanes, c / lanes, value, err, 1, 0, "last pairs of the row before");
    end
    wait_rows(1, 40000.0);
    check_counters("frame settings");
    finish_readback("frame settings readback");
    if (lanes == 8 && drops_seen != chosen_drops) fail($sformatf("%0d pairs dropped, the beat times drop %0d", drops_seen, chosen_drops));
    check_counters("frame settings end");
  endtask

  // TEST: HOST WRITE CANCELLING AN UPDATE

  // Beat offsets from beat 0, which comes at S+2 in the failing case. At eight
  // lanes pairs 4 and 6 are the first of eight dropped pairs.
  localparam int CANCEL_OFFSETS [48] = '{0, 1, 2, 7, 8, 13, 14, 19, 20, 21, 22, 23, 24, 25, 27, 28, 29, 34, 37, 41, 43,
                                         46, 51, 52, 54, 55, 56, 58, 59, 61, 63, 64, 65, 66, 67, 69, 71, 72, 77, 78, 79,
                                         80, 87, 90, 91, 93, 94, 96};

  localparam int CANCEL_PACED = 0;
  localparam int CANCEL_QUIET = 1;
  localparam int CANCEL_READ  = 2;
  localparam int CANCEL_WRITE = 3;

  int cancel_pair = -1;    // target pair, slot 3
  int cancel_lane = -1;
  int cancel_word = -1;
  int cancel_ring = 0;
  int cancel_old = 0;      // target pixels from the word before the write
  int cancel_new = 0;      // target pixels from the written word
  int cancel_setup [$];    // setup of each high-half write, in edges after the target's signal beat

  // One row with a host access to lane l word a. The access is set up at the
  // first apb_pclk falling edge after the clk edge at - 2 cycles from the
  // target's signal beat. Beat 0 comes from S+1 to S+4, which also moves the
  // phase of S against apb_pclk from row to row.
  task automatic cancel_row(input int kind, input int l, input int a, input int at, output bit delivered);
    logic [63:0] value = rnd_weights();
    logic [63:0] read_value;
    longint signal_edge;
    longint limit;
    int target;
    int start = (kind == CANCEL_QUIET) ? 2 : rnd_int(1, 4);
    bit ok;
    bit err;
    delivered = 1;
    if (kind != CANCEL_PACED) for (int k = 0; k < 48; k++) option_beat_times.push_back(start + CANCEL_OFFSETS[k]);
    wait_strobe(40000.0, ok);
    if (!ok) return;
    target = rows_done + 1;
    cancel_ring = scheduler_cur_ring;
    limit = cycle + 4 * sensor_timeout + 1200;
    signal_edge = (cancel_pair < 0) ? 0 : afe_start + afe_offset[2 * cancel_pair + 1];

    if (kind == CANCEL_WRITE) begin
      wstage_write(l, a, value[31:0]);

      // A column can start well after its signal beat here (it waits in the
      // column buffer below eight lanes, or for its word read after a drop),
      // so a write set up after the beat may still reach the lane's copy. The
      // write is entered as pending from now on, and the score board keeps
      // both outcomes.
      host_pending[l][a] = 1;
      host_value[l][a] = value;
      host_before[l][a] = weight_model[l][a];
      if (cycle > signal_edge + at - 2) fail("bench: the low-half write ends after the wanted setup of the high half");
      wait_until_cycle(signal_edge + at - 2);
      fork
        wcommit_write(l, a, value[63:32], err);
        begin
          do begin
            @(negedge apb_pclk);
            #0.1;
          end while (!(apb_psel && !apb_penable && apb_paddr == waddr(l, a, 1)));
          if (l == cancel_lane && a == cancel_word) cancel_setup.push_back(int'(cycle + 1 - signal_edge));
        end
      join
      if (err) fail($sformatf("weight write to lane %0d word %0d in a row with dropped pairs gives pslverr", l, a));
    end else if (kind == CANCEL_READ) begin
      wait_until_cycle(signal_edge + at - 2);
      weight_read(l, a, read_value, err, 1, 0, "read in a row with dropped pairs");
      if (err) fail("weight read in a row with dropped pairs gives pslverr");
    end

    // The stream check reports a stop after TIMEOUT plus 400 cycles.
    while (rows_done < target && cycle < limit) @(negedge clk);
    if (rows_done < target) begin
      fail($sformatf("row %0d with a host %0s of lane %0d word %0d is not delivered", scheduler_cur_row,
                     kind == CANCEL_WRITE ? "write" : "access", l, a));
      delivered = 0;
      return;
    end
    if (kind == CANCEL_WRITE && l == cancel_lane && a == cancel_word && !weight_ambiguous[l][a]) begin
      if (weight_model[l][a] == value) cancel_old++;
      else cancel_new++;
    end
  endtask

  // Rows at LAST_ROW 31 on a panel without DE, so that they follow each other
  // at once. A row with the beat times and no host access shows the dropped
  // pairs, and slot 3 of the first kept pair after the first drop is the
  // target (column 43 at eight lanes). A read of the target and a write to
  // band 1 come first. Then host writes to the target word are swept across
  // the start of its column, and writes go to random words of kept pairs.
  task automatic test_cancel(input bit fresh = 1);
    bit kept [24];
    int first_drop = -1;
    int column;
    int last_at;
    string setups = "";
    realtime seen;
    bit delivered = 1;
    panel_active_lines = 0;
    if (fresh) begin
      power_up(1);
    end else begin
      // the panel drops DE from its next frame on
      int vsync_target = vsync_count + 2;
      while (vsync_count < vsync_target) @(negedge clk);
    end
    preload_band(0);
    wait_locked(40000.0, seen);
    start_scan(31, 1, 7, 8'h2D);
    last_at = (lanes == 8) ? 10 : 16;

    cancel_row(CANCEL_PACED, 0, 0, 0, delivered);
    cancel_row(CANCEL_PACED, 0, 0, 0, delivered);
    if (delivered) cancel_row(CANCEL_QUIET, 0, 0, 0, delivered);
    for (int p = 0; p < 24; p++) begin
      kept[p] = !pair_dropped[cancel_ring][p];
      if (!kept[p] && first_drop < 0) first_drop = p;
      if (kept[p] && first_drop >= 0 && cancel_pair < 0) cancel_pair = p;
    end
    if (cancel_pair < 0) begin
      fail("bench: the beat times drop no pair ahead of a kept one");
      return;
    end
    column = 8 * cancel_pair + 3;
    cancel_lane = column % lanes;
    cancel_word = column / lanes;
    note($sformatf("first dropped pair %0d, target column %0d in lane %0d word %0d", first_drop, column, cancel_lane, cancel_word));

    if (delivered) cancel_row(CANCEL_READ, cancel_lane, cancel_word, 0, delivered);
    if (delivered) cancel_row(CANCEL_WRITE, cancel_lane, cols + cancel_word, 0, delivered);
    for (int at = -6; at <= last_at && delivered; at++) cancel_row(CANCEL_WRITE, cancel_lane, cancel_word, at, delivered);
    for (int n = 0; n < 6 && delivered; n++) begin
      do column = rnd_int(0, 191); while (!kept[column / 8]);
      cancel_row(CANCEL_WRITE, column % lanes, column / lanes, rnd_int(-6, last_at), delivered);
    end

    foreach (cancel_setup[i]) setups = {setups, $sformatf(" %0d", cancel_setup[i])};
    note($sformatf("writes to the target set up at%s edges from its signal beat", setups));
    note($sformatf("target pixels: %0d from the word before the write, %0d from the written word", cancel_old, cancel_new));
    if (!delivered) return;
    if (cancel_old == 0 || cancel_new == 0) fail("bench: the writes to the target do not straddle the start of its column");
    if (lanes == 8 && drops_seen != chosen_drops) fail($sformatf("%0d pairs dropped, the beat times drop %0d", drops_seen, chosen_drops));
    check_counters("cancelled updates");
    finish_readback("cancelled updates readback");
    check_counters("cancelled updates end");
  endtask

  // TEST: ROW EDGES

  int edge_lag [2] = '{-1, -1};   // edges from a sink release to the next S, after a whole and a timed-out row

  function automatic real frame_ns();
    return panel_frame_lines * panel_line_clocks * panel_period;
  endfunction

  function automatic string edge_text(string base, int offset);
    if (offset == 0) return base;
    return (offset < 0) ? $sformatf("%s - %0d", base, -offset) : $sformatf("%s + %0d", base, offset);
  endfunction

  // Moves the 48th beat of the row just commanded to the given edge. A row
  // whose 48th beat may come after its timeout may lose its last pair.
  function automatic void last_beat_at(int ring, longint at_edge, bit may_end);
    if (!afe_busy || afe_ring != ring || afe_k >= 47 || at_edge <= afe_start + afe_offset[46]) begin
      fail($sformatf("bench: the 48th beat of row %0d can no longer be moved", row_number[ring]));
      return;
    end
    afe_offset[47] = int'(at_edge - afe_start);
    scheduler_row_end_edge = at_edge;
    row_paced[ring] = 0;
    row_modelled[ring] = 0;
    pair_paced[ring][23] = 0;
    if (may_end) begin
      row_may_end[ring] = 1;
      row_end_edge[ring] = at_edge;
    end
  endfunction

  task automatic wait_row_out(input int serial, input real timeout_ns);
    realtime t0 = $realtime;
    while (out_row <= serial) begin
      if ($realtime - t0 > timeout_ns) begin
        fail($sformatf("row %0d is not delivered within %0.0f ns", row_number[serial % RING], timeout_ns));
        return;
      end
      @(negedge clk);
    end
  endtask

  // The window must stay open from the release until well past the next
  // command, so no DE and no line start may come near it.
  function automatic bit release_clear();
    return window_sure_open() && panel_ns_to_next_de() > (guard_max($realtime) + WINDOW_LAG + 64) * clk_period
           && panel_ns_to_next_hsync() > 64 * clk_period && $realtime - hsync_last_t > 16 * clk_period;
  endfunction

  // The last words of a row are held at the sink and released in an open
  // window, so that the next command follows the release by a fixed number of
  // edges. One beat is then placed at S + offset of that command, or none
  // while that lag is calibrated. A short row sends 47 beats and times out,
  // and the beat before the next command stands for its late 48th beat.
  task automatic stray_beat(input int offset, input bit calibrate, input bit short_row);
    bit ok;
    int ring;
    longint end_edge;
    longint release_edge;
    longint lag;
    int held;
    realtime t0;

    // a row that is not the last of its sensor frame
    for (int tries = 0; tries < 40; tries++) begin
      if (short_row) begin
        option_short = 47;
        wait_option("short", 4 * frame_ns());
      end else if (tries > 0 || !scheduler_row_open || !afe_busy || afe_k > 0) begin
        wait_strobe(4 * frame_ns(), ok);
      end
      if (scheduler_row_open && afe_busy && afe_k == 0 && scheduler_cur_row < sensor_last_row
          && afe_count == (short_row ? 47 : 48)) break;
    end
    if (!(scheduler_row_open && afe_busy && afe_k == 0 && scheduler_cur_row < sensor_last_row)) begin
      fail("bench: no row suited a beat before the next command");
      return;
    end
    ring = scheduler_cur_ring;
    if (afe_start != row_cmd_edge[ring] + 2) fail("bench: beat 0 is not sampled at S + 1");

    // hold once at most four words are still due
    end_edge = afe_start + afe_offset[afe_total - 1];
    wait_until_cycle(end_edge + 4);
    @(posedge clk);
    sink_force_low = 1;
    sink_mode = 2;

    // release in a long open window
    if (short_row) end_edge = row_cmd_edge[ring] + 1 + sensor_timeout;
    wait_until_cycle(end_edge + 24);
    t0 = $realtime;
    while (!release_clear()) begin
      if ($realtime - t0 > 4 * frame_ns()) begin
        fail("bench: no open window to release the sink in");
        break;
      end
      @(negedge clk);
    end
    @(posedge clk);
    #(clk_period / 4.0);
    release_edge = cycle + 1;
    held = 48 - row_words[ring];
    if (!calibrate) begin
      if (edge_lag[short_row] + offset < 1) fail("bench: the beat before the command would come before the release");
      else beat_edges.push_back(release_edge + edge_lag[short_row] + offset);
    end
    sink_force_low = 0;

    wait_strobe(20000.0, ok);
    sink_mode = 0;
    if (!ok) return;
    lag = row_cmd_edge[scheduler_cur_ring] + 1 - release_edge;
    if (calibrate) begin
      edge_lag[short_row] = int'(lag);
      note($sformatf("after a %0s row, S follows the release of its last %0d words by %0d edges", short_row ? "timed-out" : "whole",
                     held, lag));
    end else if (lag != edge_lag[short_row]) begin
      fail($sformatf("bench: S follows the sink release by %0d edges, not %0d, so the beat came at %s", lag,
                     edge_lag[short_row], edge_text("S", int'(edge_lag[short_row] + offset - lag))));
    end else begin
      note($sformatf("row %0d: a single beat at %s", row_number[scheduler_cur_ring], edge_text("S", offset)));
    end
  endtask

  // Rows whose 48th beat is sampled at S + TIMEOUT + offset. Up to an offset
  // of -4 the row completes, from 0 on it times out, and in between either is
  // legal when the counters follow the pixel stream: a row that times out
  // sends its last pair as fillers and counts TIMEOUT, and its late beat
  // counts as EXTRA.
  task automatic timeout_edges(input int timeout, input int offsets [8]);
    bit ok;
    int ring;
    int serial;
    string outcome = "";
    status_clear(32'h0000_0033);
    start_scan(7, 1, 6, 8'h5C, timeout);
    for (int n = 0; n < 8; n++) begin
      do wait_strobe(4 * frame_ns(), ok); while (ok && !(sensor_last_row == 7 && scheduler_cur_row == n));
      if (!ok) return;
      if (sensor_timeout != timeout) fail($sformatf("bench: the sensor frame runs with TIMEOUT %0d", sensor_timeout));
      ring = scheduler_cur_ring;
      serial = row_head - 1;
      if (afe_start != row_cmd_edge[ring] + 2) fail("bench: beat 0 is not sampled at S + 1");
      last_beat_at(ring, row_cmd_edge[ring] + 1 + timeout + offsets[n], offsets[n] > -4);
      wait_row_out(serial, 20000.0);
      if (row_fillers[ring] == 2) begin
        count_add(C_TIMEOUT, 1, 1);
        count_add(C_EXTRA, 1, 1);
        if (offsets[n] <= -4) fail($sformatf("row %0d times out with its 48th beat at %s, TIMEOUT %0d", row_number[ring],
                                             edge_text("S + TIMEOUT", offsets[n]), timeout));
      end else if (row_fillers[ring] == 0) begin
        if (offsets[n] >= 0) fail($sformatf("row %0d completes with its 48th beat at %s, TIMEOUT %0d", row_number[ring],
                                            edge_text("S + TIMEOUT", offsets[n]), timeout));
      end else begin
        fail($sformatf("row %0d sends %0d fillers with its 48th beat at %s, TIMEOUT %0d", row_number[ring],
                       row_fillers[ring], edge_text("S + TIMEOUT", offsets[n]), timeout));
      end
      outcome = {outcome, $sformatf(" %0d:%0s", offsets[n], row_fillers[ring] == 0 ? "whole" : "timeout")};
    end
    note($sformatf("TIMEOUT %0d, 48th beat offset and outcome:%0s", timeout, outcome));
    scan_stop();
    check_counters($sformatf("48th beats near TIMEOUT %0d", timeout));
  endtask

  task automatic test_row_edges();
    realtime seen;
    bit ok;
    int offsets [5] = '{-4, -3, -2, -1, 0};
    power_up(1);
    preload_band(0);
    wait_locked(40000.0, seen);
    afe_delay_max = 0;

    // 48th beats around the timeout
    timeout_edges(140, '{-3, -3, -4, -3, -3, -4, -3, -3});
    timeout_edges(170, '{-3, -2, -4, -1, -3, 0, -2, -3});
    timeout_edges(200, '{0, -3, -1, -4, -2, -3, 0, -3});

    // single beats before a row command
    start_scan(31, 1, 6, 8'h5B, 150);
    wait_strobe(4 * frame_ns(), ok);
    stray_beat(0, 1, 0);
    foreach (offsets[i]) stray_beat(offsets[i], 0, 0);

    // late 48th beat of a timed-out row just before the next command
    stray_beat(0, 1, 1);
    stray_beat(-1, 0, 1);
    stray_beat(-2, 0, 1);
    wait_rows(1, 20000.0);
    scan_stop();
    check_counters("single beats before a row command");
    afe_delay_max = 3;
    finish_readback("row edges readback");
  endtask

  // TEST: RELOCK

  localparam logic [31:0] TRACK_LOCK_1  = 32'h0000_2110;   // GUARD 16, LOCK_LINES 1, TOL 2
  localparam logic [31:0] TRACK_LOCK_15 = 32'h0000_2F10;

  // Line at_line of a frame with no sensor frame running is stretched by 16
  // panel clocks (19.5 clk cycles), beyond TOL, and the lock must drop. kk is
  // the HSYNC rise that ends it, so it is taken once the line's own HSYNC has
  // risen.
  task automatic long_line(input int at_line, output int kk);
    realtime seen;
    realtime t0 = $realtime;
    while (!(panel_line == at_line && panel_h > panel_hsync_clocks && !sensor_active && !scheduler_row_open)) begin
      if ($realtime - t0 > 4 * frame_ns()) begin
        fail("bench: no idle line to stretch");
        break;
      end
      @(negedge clk);
    end
    lock_disturb();
    kk = hsync_count + 1;
    panel_stretch_clocks = 16;
    wait_unlocked(2 * panel_line_clocks * panel_period + 1000.0, seen);
  endtask

  // Row 0 of the next sensor frame, with its 48th beat 300 cycles after S so
  // that it is still open when a setting changed at its command reaches the
  // core. After a long line the frame must start at the third HSYNC rise after
  // it, with two matching periods in the run.
  task automatic relock_row(input int kk, output int serial, output bit ok);
    int ring;
    wait_strobe(4 * frame_ns(), ok);
    if (!ok) return;
    ring = scheduler_cur_ring;
    serial = row_head - 1;
    if (scheduler_cur_row != 0 || (kk >= 0 && hsync_count != kk + 3)) begin
      fail($sformatf("row %0d is commanded %0d HSYNC rises after the long line, expected row 0 after 3", scheduler_cur_row,
                     hsync_count - kk));
      ok = 0;
    end
    if (kk >= 0) sticky_event(S_LOCK, 1);
    last_beat_at(ring, row_cmd_edge[ring] + 301, 0);
  endtask

  task automatic raise_lock_lines(input int kk, input string where);
    logic [31:0] value;
    int serial;
    bit ok;
    relock_row(kk, serial, ok);
    if (!ok) return;
    reg_write(A_TRACK, TRACK_LOCK_15);
    wait_ns(1500.0);
    reg_read(A_STATUS, value);
    if (!value[16]) fail($sformatf("%s: LOCKED is clear", where));
    wait_row_out(serial, 20000.0);

    // row 1 may end the sensor frame while the counters are read
    check_counters(where, 0);
  endtask

  task automatic test_relock(input bit fresh = 1);
    realtime seen;
    logic [31:0] value;
    bit ok;
    int kk;
    int serial;
    if (fresh) power_up(1);
    preload_band(0);
    reg_write(A_TRACK, TRACK_LOCK_1);
    wait_locked(40000.0, seen);
    start_scan(1, 1, 6, 8'h5D, 400);
    wait_frames(2, 80000.0);

    // steady panel
    raise_lock_lines(-1, "LOCK_LINES 15 on a steady panel");
    reg_write(A_TRACK, TRACK_LOCK_1);
    wait_frames(1, 80000.0);

    // four lines after a long line
    long_line(8, kk);
    raise_lock_lines(kk, "LOCK_LINES 15 written four lines after a long line");

    // the new LOCK_LINES sets the next lock
    long_line(5, kk);
    lock_after_lines(kk, 15, "relock with LOCK_LINES 15");
    reg_write(A_TRACK, TRACK_LOCK_1);
    wait_frames(1, 80000.0);

    // APB reset four lines after a long line
    long_line(8, kk);
    relock_row(kk, serial, ok);
    if (ok) begin
      apb_reset_pulse(min_reset_ns());
      wait_row_out(serial, 20000.0);
      reg_read(A_STATUS, value);
      if (!value[16]) fail("APB reset four lines after a long line: LOCKED is clear");
      check_counters("APB reset four lines after a long line");
    end
    finish_readback("relock readback");
  endtask

  // RUN CONTROL

  string test_name = "workload";
  int    seed = 1;
  real   watchdog_us = 3000.0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) begin
      rng_state = rng_state ^ (longint'(seed) * 64'h9E37_79B9_7F4A_7C15);
      void'(rnd32());
    end
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
    $display("FIGURE latency_cycles %0d", lat_max);
    $finish;
  end

  task automatic finish_run();
    wait_clk(50);
    if (lat_count == 0) fail("no pair was measured for latency");
    if (out_row != row_head) fail($sformatf("%0d rows were not delivered", row_head - out_row));
    $display("note: %0d rows, %0d words, %0d fillers, %0d drops, largest SRAM wait %0d apb_pclk cycles",
             rows_done, words_total, fillers_seen, drops_seen, sram_wait_max);
    if (exact_words > 0) $display("note: %0d words judged against the output FIFO model, %0d of them lost", exact_words, exact_lost);
    if (rise_slack < 1e8) $display("note: nearest command %0.2f cycles before a DE rise and %0.2f after a DE fall, beyond GUARD",
                                   rise_slack, fall_slack);
    $display("FIGURE latency_cycles %0d", lat_max);
    if (fail_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed", fail_count);
    $finish;
  endtask

  // Each test has a process of its own, which keeps the generated code in small pieces.
  initial begin
    #1.0;
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    #1.0;
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    #1.0;
    if (test_name == "host") begin
      test_host();
      finish_run();
    end
  end

  initial begin
    #1.0;
    if (test_name == "display") begin
      test_display();
      finish_run();
    end
  end

  initial begin
    #1.0;
    if (test_name == "scheduler") begin
      test_scheduler();
      finish_run();
    end
  end

  initial begin
    #1.0;
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin
    #1.0;
    if (test_name == "apb_reset") begin
      test_apb_reset();
      finish_run();
    end
  end

  initial begin
    #1.0;
    if (test_name == "reset_length") begin
      test_reset_length();
      finish_run();
    end
  end

  initial begin
    #1.0;
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  // The runs are at sign-off's limit of twelve, so each new run chains two tests, the second on the same
  // power-up.
  initial begin
    #1.0;
    if (test_name == "row_edges") begin
      test_row_edges();
      test_relock(0);
      finish_run();
    end
  end

  initial begin
    #1.0;
    if (test_name == "frame_settings") begin
      test_frame_settings();
      test_cancel(0);
      finish_run();
    end
  end

  initial begin
    #1.0;
    if (!(test_name inside {"workload", "backpressure", "host", "display", "scheduler", "core_reset", "apb_reset",
                            "reset_length", "registers", "frame_settings", "row_edges"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

endmodule
