// Row scan scheduler, issuing AFE row commands inside display blanking windows.
module scan_sched (
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        cfg_enable,
  input  logic        cfg_adapt,
  input  logic [3:0]  cfg_step,
  input  logic [7:0]  cfg_drive,
  input  logic [7:0]  cfg_last_row,
  input  logic [15:0] cfg_timeout,

  input  logic        locked,
  input  logic        window_open,
  input  logic        frame_start,
  input  logic        row_beats_done,
  input  logic        row_last_beat,
  input  logic [3:0]  rows_sent,

  output logic        cmd_issue,
  output logic [15:0] cmd_word,
  output logic        row_open,
  output logic        row_end,
  output logic [7:0]  row_index,
  output logic        frame_adapt,
  output logic [3:0]  frame_step,
  output logic        ev_timeout,
  output logic        ev_lockloss,
  output logic        ev_frame,
  output logic        st_busy,
  output logic [7:0]  st_row
);

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    WINDOW = 2'd1,  // between rows, waiting for an open window
    ROW    = 2'd2   // command issued, beats expected
  } state_t;

  state_t      state_q;
  logic [7:0]  row_q;
  logic [15:0] remain_q;  // cycles left before the row times out
  logic [7:0]  drive_q;
  logic [7:0]  last_row_q;
  logic [15:0] timeout_q;
  logic        adapt_q;
  logic [3:0]  step_q;
  logic [3:0]  rows_ended_q;  // rows closed here, against rows the stream has sent

  logic        cmd_issue_q;
  logic [15:0] cmd_word_q;
  logic        row_open_q;
  logic        row_end_q;
  logic        ev_timeout_q;
  logic        ev_lockloss_q;
  logic        ev_frame_q;
  logic        busy_q;

  // DECISIONS
  logic   frame_begin;
  logic   issue;
  logic   row_timed_out;
  logic   row_done;
  logic   row_lost;
  logic   row_finish;
  logic   frame_done;
  logic   gap_lost;
  logic   stream_clear;
  logic   stop;
  state_t state_d;

  assign frame_begin   = (state_q == IDLE) && cfg_enable && locked && frame_start;
  // A row waits until every word of the rows before it has left the stream, so
  // the fillers of a short row can never meet the next row's words in the FIFO.
  assign stream_clear  = rows_ended_q == rows_sent;
  assign issue         = (state_q == WINDOW) && locked && cfg_enable && window_open && stream_clear;
  assign row_done      = (state_q == ROW) && row_beats_done;
  assign row_lost      = (state_q == ROW) && !row_beats_done && !locked;
  // The 48th beat taken in the last cycle completes the row, so it is no timeout.
  assign row_timed_out = (state_q == ROW) && !row_beats_done && !row_last_beat && locked && (remain_q <= 16'd1);
  assign row_finish    = row_done || row_timed_out;
  assign frame_done    = row_finish && (row_q == last_row_q);
  assign gap_lost      = (state_q == WINDOW) && !locked;

  // Lock loss is counted even when ENABLE is cleared in the same gap between rows.
  assign stop = row_lost || gap_lost || frame_done || ((state_q == WINDOW || row_finish) && !cfg_enable);

  always_comb begin
    state_d = state_q;
    if (frame_begin) begin
      state_d = WINDOW;
    end else if (stop) begin
      state_d = IDLE;
    end else if (issue) begin
      state_d = ROW;
    end else if (row_finish) begin
      state_d = WINDOW;
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state_q <= IDLE;
      busy_q  <= 1'b0;
    end else begin
      state_q <= state_d;
      busy_q  <= (state_d != IDLE);
    end
  end

  // FRAME SHADOW
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      adapt_q    <= 1'b0;
      step_q     <= 4'd4;
      drive_q    <= 8'd0;
      last_row_q <= 8'd255;
      timeout_q  <= 16'd1024;
    end else if (frame_begin) begin
      adapt_q    <= cfg_adapt;
      step_q     <= cfg_step;
      drive_q    <= cfg_drive;
      last_row_q <= cfg_last_row;
      timeout_q  <= cfg_timeout;
    end
  end

  // ROW COUNTER AND TIMER
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      row_q <= 8'd0;
    end else if (frame_begin) begin
      row_q <= 8'd0;
    end else if (row_finish && !frame_done) begin
      row_q <= row_q + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      remain_q <= 16'd0;
    end else if (issue) begin
      remain_q <= timeout_q;
    end else if (state_q == ROW) begin
      remain_q <= remain_q - 16'd1;
    end
  end

  // AFE COMMAND
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cmd_issue_q <= 1'b0;
      cmd_word_q  <= 16'd0;
    end else begin
      cmd_issue_q <= issue;
      if (issue) begin
        cmd_word_q <= {drive_q, row_q};
      end
    end
  end

  // ROW STATUS
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      row_open_q   <= 1'b0;
      row_end_q    <= 1'b0;
      rows_ended_q <= 4'd0;
    end else begin
      row_end_q    <= row_finish || row_lost;
      rows_ended_q <= rows_ended_q + 4'(row_finish || row_lost);
      if (issue) begin
        row_open_q <= 1'b1;
      end else if (row_finish || row_lost) begin
        row_open_q <= 1'b0;
      end
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ev_timeout_q  <= 1'b0;
      ev_lockloss_q <= 1'b0;
      ev_frame_q    <= 1'b0;
    end else begin
      ev_timeout_q  <= row_timed_out;
      ev_lockloss_q <= row_lost || gap_lost;
      ev_frame_q    <= frame_done;
    end
  end

  assign cmd_issue   = cmd_issue_q;
  assign cmd_word    = cmd_word_q;
  assign row_open    = row_open_q;
  assign row_end     = row_end_q;
  assign row_index   = cmd_word_q[7:0];
  assign frame_adapt = adapt_q;
  assign frame_step  = step_q;
  assign ev_timeout  = ev_timeout_q;
  assign ev_lockloss = ev_lockloss_q;
  assign ev_frame    = ev_frame_q;
  assign st_busy     = busy_q;
  assign st_row      = row_q;

endmodule
