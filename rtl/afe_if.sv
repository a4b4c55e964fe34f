// AFE beat capture, row command launch and beat counting of the open row.
module afe_if (
  input  logic         clk,
  input  logic         core_rst_n,

  // AFE PORT
  input  logic         afe_valid,
  input  logic [143:0] afe_data,
  output logic [15:0]  afe_row_cmd,
  output logic         afe_row_strobe,

  // SCAN SCHEDULER
  input  logic         cmd_issue,
  input  logic [15:0]  cmd_word,
  input  logic         row_open,
  input  logic         row_end,
  // Only the band bits of the row index are used here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   row_index,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         row_beats_done,
  output logic         row_last_beat,
  output logic         ev_extra,

  // ACCEPTED BEATS TO CDS
  output logic         beat_take,
  output logic         beat_signal,
  output logic [4:0]   beat_pair,
  output logic [143:0] beat_data,
  output logic         row_start,
  output logic [2:0]   row_band,
  output logic         row_mark
);

  logic [15:0]  row_cmd_q;
  logic         row_strobe_q;
  logic         strobe_seen_q;     // the AFE samples the strobe at this edge
  logic         beats_live_q;      // beats sampled from here on answer the command
  logic [143:0] beat_data_q;
  logic         beat_valid_q;
  logic         row_open_q;
  logic         row_done_q;        // row has its marker, later beats are extra
  logic [5:0]   beat_count_q;
  logic         row_beats_done_q;
  logic         ev_extra_q;
  logic         last_beat;

  // ROW COMMAND
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      row_cmd_q    <= '0;
      row_strobe_q <= 1'b0;
    end else begin
      row_strobe_q <= cmd_issue;
      if (cmd_issue) begin
        row_cmd_q <= cmd_word;
      end
    end
  end

  assign afe_row_cmd    = row_cmd_q;
  assign afe_row_strobe = row_strobe_q;

  // BEAT CAPTURE
  // The data flops load every cycle with no enable in front, because the
  // input budget leaves no room for a mux. Only the valid flop is cleared.
  always_ff @(posedge clk) begin
    beat_data_q <= afe_data;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= afe_valid;
    end
  end

  // BEAT WINDOW
  // A beat sampled at or before the edge at which the AFE samples the strobe
  // was launched before the command reached the AFE, so it is an extra beat.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      strobe_seen_q <= 1'b0;
      beats_live_q  <= 1'b0;
    end else begin
      strobe_seen_q <= row_strobe_q;
      if (!row_open) begin
        beats_live_q <= 1'b0;
      end else if (strobe_seen_q) begin
        beats_live_q <= 1'b1;
      end
    end
  end

  // ROW TRACKING
  // The marker closes the row at its 48th beat, at row_end, or when row_open
  // falls, whichever comes first. It follows any beat taken in its cycle.
  assign row_start = row_open & ~row_open_q;
  assign beat_take = beat_valid_q & row_open & beats_live_q & ~row_done_q;
  assign last_beat = beat_take & (beat_count_q == 6'd47);
  assign row_mark  = row_open ? (~row_done_q & (last_beat | row_end))
                              : (row_open_q & ~row_done_q);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      row_open_q       <= 1'b0;
      row_done_q       <= 1'b0;
      beat_count_q     <= '0;
      row_beats_done_q <= 1'b0;
      ev_extra_q       <= 1'b0;
    end else begin
      row_open_q       <= row_open;
      row_beats_done_q <= last_beat;
      ev_extra_q       <= beat_valid_q & ~beat_take;
      if (!row_open) begin
        row_done_q   <= 1'b0;
        beat_count_q <= '0;
      end else begin
        if (row_mark) begin
          row_done_q <= 1'b1;
        end
        if (beat_take) begin
          beat_count_q <= beat_count_q + 6'd1;
        end
      end
    end
  end

  assign row_beats_done = row_beats_done_q;
  assign row_last_beat  = last_beat;
  assign ev_extra       = ev_extra_q;

  // BEAT TO CDS
  assign beat_signal = beat_count_q[0];
  assign beat_pair   = beat_count_q[5:1];
  assign beat_data   = beat_data_q;
  assign row_band    = row_index[7:5];

endmodule
