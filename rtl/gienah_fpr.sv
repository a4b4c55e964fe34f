// Display-noise-synchronous fingerprint readout core.
module gienah_fpr #(
  parameter int LANES = 6
) (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_pclk,
  input  logic         apb_presetn,

  // APB4
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  // AFE
  input  logic         afe_valid,
  input  logic [143:0] afe_data,
  output logic [15:0]  afe_row_cmd,
  output logic         afe_row_strobe,

  // pixel stream
  output logic         pix_valid,
  output logic [63:0]  pix_data,
  input  logic         pix_ready,

  // display timing
  input  logic         disp_hsync,
  input  logic         disp_vsync,
  input  logic         disp_de,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,          // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;
  logic apb_rst_core_n;
  logic core_rst_apb_n;

  reset_sync u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_rst_apb (
    .clk       (apb_pclk),
    .rst_in_n  (apb_presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  reset_sync u_rst_apb_core (
    .clk       (clk),
    .rst_in_n  (apb_presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_core_n)
  );

  reset_sync u_rst_core_apb (
    .clk       (apb_pclk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_apb_n)
  );

  // SETTINGS, HOST ACCESS, EVENTS
  logic        cfg_enable;
  logic        cfg_adapt;
  logic [3:0]  cfg_step;
  logic [7:0]  cfg_drive;
  logic [7:0]  cfg_last_row;
  logic [15:0] cfg_timeout;
  logic [7:0]  cfg_guard;
  logic [3:0]  cfg_lock_lines;
  logic [3:0]  cfg_tol;

  logic        host_valid;
  logic        host_write;
  logic [2:0]  host_lane;
  logic [7:0]  host_addr;
  logic [63:0] host_wdata;
  logic        host_done;
  logic [63:0] host_rdata;

  logic        ev_fill;
  logic        ev_drop;
  logic        ev_early;
  logic        ev_timeout;
  logic        ev_extra;
  logic        ev_lockloss;
  logic        ev_frame;
  logic        st_busy;
  logic [7:0]  st_row;
  logic [15:0] st_line_period;
  logic [15:0] st_de_length;
  logic [15:0] st_frame_lines;
  logic [15:0] st_first_active;

  // DISPLAY TRACKING AND SCAN SCHEDULE
  logic        locked;
  logic        window_open;
  logic        frame_start;
  logic        cmd_issue;
  logic [15:0] cmd_word;
  logic        row_open;
  logic        row_end;
  logic [7:0]  row_index;
  logic        row_beats_done;
  logic        row_last_beat;
  logic [3:0]  rows_sent;
  logic        frame_adapt;
  logic [3:0]  frame_step;

  // DATA PATH
  logic                beat_take;
  logic                beat_signal;
  logic [4:0]          beat_pair;
  logic [143:0]        beat_data;
  logic                beat_row_start;
  logic [2:0]          beat_row_band;
  logic                beat_row_mark;

  logic                cds_valid;
  logic [155:0]        cds_diff;
  logic [4:0]          cds_pair;
  logic [2:0]          cds_lane;
  logic [4:0]          cds_group;
  logic                cds_begin;
  logic [2:0]          cds_band;
  logic                cds_mark;

  logic [LANES-1:0]    col_valid;
  logic [LANES*13-1:0] col_x;
  logic [LANES*52-1:0] col_ref;
  logic [LANES*5-1:0]  col_j;
  logic [LANES*8-1:0]  col_c;
  logic [LANES*4-1:0]  col_select;
  logic [LANES-1:0]    lane_row_begin;
  logic [LANES*3-1:0]  lane_row_band;
  logic [1:0]          word_start_count;
  logic [5:0]          word_start_index;
  logic                row_end_mark;

  logic [LANES-1:0]    lane_pix_valid;
  logic [LANES*16-1:0] lane_pix;
  logic [LANES*8-1:0]  lane_pix_c;
  logic [LANES-1:0]    lane_host_done;
  logic [LANES*64-1:0] lane_host_rdata;

  apb_regs #(
    .LANES (LANES)
  ) u_apb_regs (
    .clk             (clk),
    .apb_pclk        (apb_pclk),
    .core_rst_n      (core_rst_n),
    .apb_rst_n       (apb_rst_n),
    .apb_rst_core_n  (apb_rst_core_n),
    .core_rst_apb_n  (core_rst_apb_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_pprot       (apb_pprot),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .irq             (irq),
    .cfg_enable      (cfg_enable),
    .cfg_adapt       (cfg_adapt),
    .cfg_step        (cfg_step),
    .cfg_drive       (cfg_drive),
    .cfg_last_row    (cfg_last_row),
    .cfg_timeout     (cfg_timeout),
    .cfg_guard       (cfg_guard),
    .cfg_lock_lines  (cfg_lock_lines),
    .cfg_tol         (cfg_tol),
    .host_valid      (host_valid),
    .host_write      (host_write),
    .host_lane       (host_lane),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_done       (host_done),
    .host_rdata      (host_rdata),
    .ev_fill         (ev_fill),
    .ev_drop         (ev_drop),
    .ev_early        (ev_early),
    .ev_timeout      (ev_timeout),
    .ev_extra        (ev_extra),
    .ev_lockloss     (ev_lockloss),
    .ev_frame        (ev_frame),
    .st_locked       (locked),
    .st_busy         (st_busy),
    .st_row          (st_row),
    .st_line_period  (st_line_period),
    .st_de_length    (st_de_length),
    .st_frame_lines  (st_frame_lines),
    .st_first_active (st_first_active)
  );

  disp_track u_disp_track (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .disp_hsync      (disp_hsync),
    .disp_vsync      (disp_vsync),
    .disp_de         (disp_de),
    .cfg_guard       (cfg_guard),
    .cfg_lock_lines  (cfg_lock_lines),
    .cfg_tol         (cfg_tol),
    .locked          (locked),
    .window_open     (window_open),
    .frame_start     (frame_start),
    .ev_early        (ev_early),
    .st_line_period  (st_line_period),
    .st_de_length    (st_de_length),
    .st_frame_lines  (st_frame_lines),
    .st_first_active (st_first_active)
  );

  scan_sched u_scan_sched (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .cfg_enable     (cfg_enable),
    .cfg_adapt      (cfg_adapt),
    .cfg_step       (cfg_step),
    .cfg_drive      (cfg_drive),
    .cfg_last_row   (cfg_last_row),
    .cfg_timeout    (cfg_timeout),
    .locked         (locked),
    .window_open    (window_open),
    .frame_start    (frame_start),
    .row_beats_done (row_beats_done),
    .row_last_beat  (row_last_beat),
    .rows_sent      (rows_sent),
    .cmd_issue      (cmd_issue),
    .cmd_word       (cmd_word),
    .row_open       (row_open),
    .row_end        (row_end),
    .row_index      (row_index),
    .frame_adapt    (frame_adapt),
    .frame_step     (frame_step),
    .ev_timeout     (ev_timeout),
    .ev_lockloss    (ev_lockloss),
    .ev_frame       (ev_frame),
    .st_busy        (st_busy),
    .st_row         (st_row)
  );

  afe_if u_afe_if (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .afe_valid      (afe_valid),
    .afe_data       (afe_data),
    .afe_row_cmd    (afe_row_cmd),
    .afe_row_strobe (afe_row_strobe),
    .cmd_issue      (cmd_issue),
    .cmd_word       (cmd_word),
    .row_open       (row_open),
    .row_end        (row_end),
    .row_index      (row_index),
    .row_beats_done (row_beats_done),
    .row_last_beat  (row_last_beat),
    .ev_extra       (ev_extra),
    .beat_take      (beat_take),
    .beat_signal    (beat_signal),
    .beat_pair      (beat_pair),
    .beat_data      (beat_data),
    .row_start      (beat_row_start),
    .row_band       (beat_row_band),
    .row_mark       (beat_row_mark)
  );

  cds #(
    .LANES (LANES)
  ) u_cds (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .beat_take   (beat_take),
    .beat_signal (beat_signal),
    .beat_pair   (beat_pair),
    .beat_data   (beat_data),
    .row_start   (beat_row_start),
    .row_band    (beat_row_band),
    .row_mark    (beat_row_mark),
    .cds_valid   (cds_valid),
    .cds_diff    (cds_diff),
    .cds_pair    (cds_pair),
    .cds_lane    (cds_lane),
    .cds_group   (cds_group),
    .cds_begin   (cds_begin),
    .cds_band    (cds_band),
    .cds_mark    (cds_mark)
  );

  ref_dist #(
    .LANES (LANES)
  ) u_ref_dist (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .cds_valid        (cds_valid),
    .cds_diff         (cds_diff),
    .cds_pair         (cds_pair),
    .cds_lane         (cds_lane),
    .cds_group        (cds_group),
    .cds_begin        (cds_begin),
    .cds_band         (cds_band),
    .cds_mark         (cds_mark),
    .col_valid        (col_valid),
    .col_x            (col_x),
    .col_ref          (col_ref),
    .col_j            (col_j),
    .col_c            (col_c),
    .col_select       (col_select),
    .lane_row_begin   (lane_row_begin),
    .lane_row_band    (lane_row_band),
    .word_start_count (word_start_count),
    .word_start_index (word_start_index),
    .row_end_mark     (row_end_mark),
    .ev_drop          (ev_drop)
  );

  // LANES
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    lms_lane #(
      .LANES (LANES),
      .INDEX (i)
    ) u_lane (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .row_open       (row_open),
      .row_begin      (lane_row_begin[i]),
      .row_band       (lane_row_band[3*i +: 3]),
      .col_valid      (col_valid[i]),
      .col_select     (col_select[4*i +: 4]),
      .col_x          (col_x[13*i +: 13]),
      .col_ref        (col_ref[52*i +: 52]),
      .col_j          (col_j[5*i +: 5]),
      .col_c          (col_c[8*i +: 8]),
      .frame_adapt    (frame_adapt),
      .frame_step     (frame_step),
      .host_valid     (host_valid),
      .host_write     (host_write),
      .host_lane      (host_lane),
      .host_addr      (host_addr),
      .host_wdata     (host_wdata),
      .host_done      (lane_host_done[i]),
      .host_rdata     (lane_host_rdata[64*i +: 64]),
      .lane_pix_valid (lane_pix_valid[i]),
      .lane_pix       (lane_pix[16*i +: 16]),
      .lane_pix_c     (lane_pix_c[8*i +: 8])
    );
  end

  // Only the serving lane drives its reply, the others hold zero
  always_comb begin
    host_done  = |lane_host_done;
    host_rdata = 64'd0;
    for (int i = 0; i < LANES; i++) begin
      host_rdata = host_rdata | lane_host_rdata[64*i +: 64];
    end
  end

  pix_out #(
    .LANES (LANES)
  ) u_pix_out (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .word_start_count (word_start_count),
    .word_start_index (word_start_index),
    .row_end_mark     (row_end_mark),
    .lane_pix_valid   (lane_pix_valid),
    .lane_pix         (lane_pix),
    .lane_pix_c       (lane_pix_c),
    .pix_valid        (pix_valid),
    .pix_data         (pix_data),
    .pix_ready        (pix_ready),
    .rows_sent        (rows_sent),
    .ev_fill          (ev_fill)
  );

  // SCAN
  assign scan_out = 8'd0;

endmodule
