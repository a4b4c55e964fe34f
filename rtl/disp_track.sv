// Display timing tracker: measures the panel timing, holds lock and predicts blanking windows.
module disp_track (
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        disp_hsync,
  input  logic        disp_vsync,
  input  logic        disp_de,

  input  logic [7:0]  cfg_guard,
  input  logic [3:0]  cfg_lock_lines,
  input  logic [3:0]  cfg_tol,

  output logic        locked,
  output logic        window_open,
  output logic        frame_start,
  output logic        ev_early,
  output logic [15:0] st_line_period,
  output logic [15:0] st_de_length,
  output logic [15:0] st_frame_lines,
  output logic [15:0] st_first_active
);

  // SYNCHRONISERS
  logic hsync_sync;
  logic vsync_sync;
  logic de_sync;

  sync_cell #(.STAGES(3)) u_sync_hsync (
    .clk      (clk),
    .async_in (disp_hsync),
    .sync_out (hsync_sync)
  );

  sync_cell #(.STAGES(3)) u_sync_vsync (
    .clk      (clk),
    .async_in (disp_vsync),
    .sync_out (vsync_sync)
  );

  sync_cell #(.STAGES(3)) u_sync_de (
    .clk      (clk),
    .async_in (disp_de),
    .sync_out (de_sync)
  );

  // EDGES
  logic hsync_q;
  logic de_q;
  logic line_start;
  logic line_start_q;
  logic frame_begin;
  logic de_rise;
  logic de_fall;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hsync_q <= 1'b0;
      de_q    <= 1'b0;
    end else begin
      hsync_q <= hsync_sync;
      de_q    <= de_sync;
    end
  end

  assign line_start = hsync_sync && !hsync_q;
  assign de_rise    = de_sync && !de_q;
  assign de_fall    = !de_sync && de_q;

  // LINE POSITION
  // pos_q is the position in the line of every cycle but the line start itself, which is position 0.
  logic [15:0] pos_q;
  logic [15:0] pos;
  logic [1:0]  line_count_q;  // 0: no line start seen, 1: one seen, 2: periods measured
  logic [1:0]  line_count_d;
  logic        hsync_lost;
  logic [15:0] period_q;

  assign pos = line_start ? 16'd0 : pos_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pos_q <= 16'd0;
    end else if (line_start) begin
      pos_q <= 16'd1;
    end else begin
      pos_q <= pos_q + {15'd0, (pos_q != 16'hFFFF)};
    end
  end

  assign hsync_lost = (line_count_q == 2'd2) && ({1'b0, pos_q} >= {period_q, 1'b0});

  always_comb begin
    if (hsync_lost && !line_start) begin
      line_count_d = 2'd0;
    end else if (line_start && line_count_q != 2'd2) begin
      line_count_d = line_count_q + 2'd1;
    end else begin
      line_count_d = line_count_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      line_count_q <= 2'd0;
    end else begin
      line_count_q <= line_count_d;
    end
  end

  // FRAME START
  // VSYNC is taken as a level over the first VSYNC_WINDOW cycles of each line. A frame starts in the
  // first of those cycles that finds VSYNC high, when VSYNC was low at the end of the window of the
  // line before, so a VSYNC that rises up to five cycles after HSYNC opens the frame at that line
  // whichever synchronizer resolves first.
  localparam int VSYNC_WINDOW = 6;

  logic vsync_window;
  logic window_rest_q;  // a cycle after the line start inside the window
  logic vsync_armed_q;  // VSYNC was low at the end of the last window

  // The window term after the line start is taken from the next state of the line counters, so
  // that only the line start and VSYNC itself are left in front of the frame start.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      window_rest_q <= 1'b0;
    end else begin
      window_rest_q <= (line_count_d != 2'd0) && (line_start || (pos_q < 16'(VSYNC_WINDOW)));
    end
  end

  assign vsync_window = line_start || window_rest_q;
  assign frame_begin  = vsync_window && vsync_armed_q && vsync_sync;

  // After a reset or a loss of HSYNC, a VSYNC already high in the first window opens a frame.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      vsync_armed_q <= 1'b1;
    end else if (hsync_lost && !line_start) begin
      vsync_armed_q <= 1'b1;
    end else if (vsync_window && !line_start && pos_q == 16'(VSYNC_WINDOW)) begin
      vsync_armed_q <= !vsync_sync;
    end else if (frame_begin) begin
      vsync_armed_q <= 1'b0;
    end
  end

  // LINE PERIOD AND RUN
  logic [16:0] period_high_q;
  logic [15:0] period_low_q;
  logic        period_match;
  logic [3:0]  run_q;         // consecutive periods within TOL of the one before

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      period_q <= 16'd0;
    end else if (line_start && line_count_q != 2'd0) begin
      period_q <= pos_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      period_high_q <= 17'd0;
      period_low_q  <= 16'd0;
    end else begin
      period_high_q <= {1'b0, period_q} + {13'd0, cfg_tol};
      period_low_q  <= (period_q > {12'd0, cfg_tol}) ? (period_q - {12'd0, cfg_tol}) : 16'd0;
    end
  end

  assign period_match = ({1'b0, pos_q} <= period_high_q) && (pos_q >= period_low_q);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      run_q <= 4'd0;
    end else if (hsync_lost && !line_start) begin
      run_q <= 4'd0;
    end else if (line_start && line_count_q == 2'd2) begin
      if (period_match) begin
        run_q <= run_q + {3'd0, (run_q != 4'hF)};
      end else begin
        run_q <= 4'd0;
      end
    end
  end

  // DE POSITION
  logic [15:0] de_rise_pos_q;
  logic [15:0] de_fall_pos_q;
  logic [15:0] de_length_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      de_rise_pos_q <= 16'd0;
      de_fall_pos_q <= 16'd0;
      de_length_q   <= 16'd0;
    end else begin
      if (de_rise) begin
        de_rise_pos_q <= pos;
      end
      if (de_fall) begin
        de_fall_pos_q <= pos;
        de_length_q   <= pos - de_rise_pos_q;
      end
    end
  end

  // FRAME MEASUREMENT
  logic [15:0] line_index_q;
  logic [15:0] line_index_next;
  logic [15:0] line_index_cur;
  logic        line_de_q;      // DE rose in the current line
  logic        frame_de_q;     // DE rose in the current frame
  logic [15:0] first_cur_q;
  logic [15:0] active_cur_q;
  logic        new_active_line;
  logic [15:0] frame_lines_q;
  logic [15:0] first_active_q;
  logic [15:0] active_lines_q;
  logic [15:0] frame_lines_new;
  logic [15:0] first_active_new;

  assign line_index_next = line_index_q + {15'd0, (line_index_q != 16'hFFFF)};
  assign line_index_cur  = frame_begin ? 16'd0 : (line_start ? line_index_next : line_index_q);
  assign new_active_line = de_rise && (line_start || !line_de_q);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      line_index_q <= 16'd0;
      line_de_q    <= 1'b0;
    end else begin
      line_index_q <= line_index_cur;
      if (line_start || de_rise) begin
        line_de_q <= de_rise;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      frame_de_q   <= 1'b0;
      first_cur_q  <= 16'd0;
      active_cur_q <= 16'd0;
    end else if (frame_begin) begin
      frame_de_q   <= de_rise;
      first_cur_q  <= 16'd0;
      active_cur_q <= {15'd0, new_active_line};
    end else begin
      if (de_rise && !frame_de_q) begin
        frame_de_q  <= 1'b1;
        first_cur_q <= line_index_cur;
      end
      if (new_active_line) begin
        active_cur_q <= active_cur_q + {15'd0, (active_cur_q != 16'hFFFF)};
      end
    end
  end

  // A frame that starts in the line start cycle closes after the line that just ended.
  assign frame_lines_new  = line_start ? line_index_next : line_index_q;
  assign first_active_new = frame_de_q ? first_cur_q : 16'hFFFF;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      frame_lines_q  <= 16'd0;
      first_active_q <= 16'd0;
      active_lines_q <= 16'd0;
    end else if (frame_begin) begin
      frame_lines_q  <= frame_lines_new;
      first_active_q <= first_active_new;
      active_lines_q <= active_cur_q;
    end
  end

  // FRAME MATCH
  logic [1:0] frame_count_q;  // 0 no VSYNC seen, 1 first frame running, 2 one measured, 3 two or more
  logic       frame_match_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      frame_count_q <= 2'd0;
      frame_match_q <= 1'b0;
    end else if (hsync_lost) begin
      frame_count_q <= 2'd0;
      frame_match_q <= 1'b0;
    end else if (frame_begin) begin
      if (frame_count_q != 2'd3) begin
        frame_count_q <= frame_count_q + 2'd1;
      end
      frame_match_q <= (frame_count_q >= 2'd2) && (frame_lines_new == frame_lines_q) && (first_active_new == first_active_q);
    end
  end

  // LOCK
  // LOCK_LINES consistent periods hold one match fewer, because the first period of the run is
  // not compared. A mismatch still drops lock, so LOCK_LINES 1 also needs one match.
  logic       run_enough;
  logic       run_broken;
  logic       lock_kept;
  logic       locked_q;

  assign run_enough = (cfg_lock_lines == 4'd0) || ((run_q != 4'd0) && ({1'b0, run_q} + 5'd1 >= {1'b0, cfg_lock_lines}));

  // A held lock ignores run_enough, because a rise of LOCK_LINES (a write or an APB reset) must only
  // govern the next declaration. While locked, a run of zero just after a line start means a mismatch.
  assign run_broken = line_start_q && (run_q == 4'd0) && (cfg_lock_lines != 4'd0);
  assign lock_kept  = frame_match_q && (line_count_q == 2'd2) && !hsync_lost;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      locked_q <= 1'b0;
    end else if (locked_q) begin
      locked_q <= lock_kept && !run_broken;
    end else begin
      locked_q <= lock_kept && run_enough;
    end
  end

  // ACTIVE LINE PREDICTION
  // The flags are renewed in the cycle after a line or frame start, from registered bounds only, so no
  // adder sits in front of the compares. The window stays closed in that cycle.
  logic        frame_begin_q;
  logic        line_update;
  logic        any_active_q;
  logic        zero_active_q;  // line 0 of a frame is active
  logic        one_active_q;   // line 1 of a frame is active
  logic [15:0] last_active_q;
  logic [15:0] ahead_first_q;  // lowest index whose next line is active
  logic [15:0] frame_last_q;
  logic        prev_active_q;
  logic        line_active_q;
  logic        next_active_q;
  logic        wrap_q;         // the line before was the last of its frame

  assign line_update = line_start_q || frame_begin_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      line_start_q  <= 1'b0;
      frame_begin_q <= 1'b0;
      any_active_q  <= 1'b0;
      zero_active_q <= 1'b0;
      one_active_q  <= 1'b0;
      last_active_q <= 16'd0;
      ahead_first_q <= 16'd0;
      frame_last_q  <= 16'd0;
    end else begin
      line_start_q  <= line_start;
      frame_begin_q <= frame_begin;
      any_active_q  <= (active_lines_q != 16'd0);
      zero_active_q <= (active_lines_q != 16'd0) && (first_active_q == 16'd0);
      one_active_q  <= any_active_q && (ahead_first_q == 16'd0) && (last_active_q != 16'd0);
      last_active_q <= first_active_q + active_lines_q - 16'd1;
      ahead_first_q <= (first_active_q == 16'd0) ? 16'd0 : (first_active_q - 16'd1);
      frame_last_q  <= frame_lines_q - 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      prev_active_q <= 1'b0;
    end else if (line_start_q) begin
      prev_active_q <= line_active_q;
    end
  end

  // The line after the last of the frame is line 0 of the next frame. When VSYNC comes a few cycles
  // after HSYNC, that line keeps the old index until the frame starts, so it is predicted as line 0
  // from the line before.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      line_active_q <= 1'b0;
      next_active_q <= 1'b0;
      wrap_q        <= 1'b0;
    end else if (line_start_q && wrap_q) begin
      line_active_q <= zero_active_q;
      next_active_q <= one_active_q;
      wrap_q        <= 1'b0;
    end else if (line_update) begin
      line_active_q <= any_active_q && (line_index_q >= first_active_q) && (line_index_q <= last_active_q);
      wrap_q        <= (line_index_q == frame_last_q);
      if (line_index_q == frame_last_q) begin
        next_active_q <= zero_active_q;
      end else begin
        next_active_q <= any_active_q && (line_index_q >= ahead_first_q) && (line_index_q < last_active_q);
      end
    end
  end

  // WINDOW THRESHOLDS
  logic [16:0] open_from_q;    // open from this position, after the DE of the line before
  logic [15:0] open_before_q;  // open below this position, ahead of the DE of this line
  logic [16:0] open_after_q;   // open from this position, after the DE of this line
  logic [16:0] open_until_q;   // open below this position, ahead of the DE of the next line
  logic [16:0] next_de_rise;
  logic [16:0] de_guard_end;
  logic [17:0] fall_to_period;  // DE fall less the period, from registers alone
  logic [17:0] from_guard;
  logic [16:0] before_guard;
  logic [17:0] until_guard;

  // Each bound is clamped at zero by the sign of one difference, so GUARD meets a single carry chain.
  // A difference of zero gives zero with or without the clamp.
  assign next_de_rise   = {1'b0, period_q} + {1'b0, de_rise_pos_q};
  assign de_guard_end   = {1'b0, de_fall_pos_q} + {9'd0, cfg_guard};
  assign fall_to_period = {2'd0, de_fall_pos_q} - {2'd0, period_q};
  assign from_guard     = fall_to_period + {10'd0, cfg_guard};
  assign before_guard   = {1'b0, de_rise_pos_q} - {9'd0, cfg_guard};
  assign until_guard    = {1'b0, next_de_rise} - {10'd0, cfg_guard};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      open_from_q   <= 17'd0;
      open_before_q <= 16'd0;
      open_after_q  <= 17'd0;
      open_until_q  <= 17'd0;
    end else begin
      open_from_q   <= from_guard[17] ? 17'd0 : from_guard[16:0];
      open_before_q <= before_guard[16] ? 16'd0 : before_guard[15:0];
      open_after_q  <= de_guard_end;
      open_until_q  <= until_guard[17] ? 17'd0 : until_guard[16:0];
    end
  end

  // WINDOW
  // The window is judged on pos_q, so the line start cycle is judged as the end of the line before.
  // A guard that reaches past the end of a line also keeps the start of the next line closed.
  logic early_q;   // DE rose inside the window in this line
  logic open_prev;
  logic open_line;
  logic open_next;
  logic open_now;
  logic window_q;
  logic ev_early_q;

  assign open_prev = !prev_active_q || ({1'b0, pos_q} >= open_from_q);
  assign open_line = !line_active_q || (pos_q < open_before_q) || ({1'b0, pos_q} >= open_after_q);
  assign open_next = !next_active_q || ({1'b0, pos_q} < open_until_q);
  assign open_now  = locked_q && !early_q && !line_update && open_prev && open_line && open_next;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      early_q <= 1'b0;
    end else if (de_rise && open_now) begin
      early_q <= 1'b1;
    end else if (line_start) begin
      early_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      window_q   <= 1'b0;
      ev_early_q <= 1'b0;
    end else begin
      window_q   <= open_now && !de_rise;
      ev_early_q <= open_now && de_rise;
    end
  end

  // FRAME START
  logic frame_start_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      frame_start_q <= 1'b0;
    end else begin
      frame_start_q <= frame_begin;
    end
  end

  assign locked          = locked_q;
  assign window_open     = window_q;
  assign frame_start     = frame_start_q;
  assign ev_early        = ev_early_q;
  assign st_line_period  = period_q;
  assign st_de_length    = de_length_q;
  assign st_frame_lines  = frame_lines_q;
  assign st_first_active = first_active_q;

endmodule
