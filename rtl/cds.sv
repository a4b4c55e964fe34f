// Correlated double sampling of the twelve slots of each beat pair.
module cds #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         core_rst_n,

  // ACCEPTED BEATS
  input  logic         beat_take,
  input  logic         beat_signal,
  input  logic [4:0]   beat_pair,
  input  logic [143:0] beat_data,
  input  logic         row_start,
  input  logic [2:0]   row_band,
  input  logic         row_mark,

  // PAIR DIFFERENCES
  output logic         cds_valid,
  output logic [155:0] cds_diff,       // d_n in [13n+12:13n], references in slots 8 to 11
  output logic [4:0]   cds_pair,
  output logic [2:0]   cds_lane,       // lane of the pair's first column, (8 * pair) mod LANES
  output logic [4:0]   cds_group,      // lane column of that column, (8 * pair) / LANES
  output logic         cds_begin,
  output logic [2:0]   cds_band,
  output logic         cds_mark
);

  logic [143:0] reset_q;
  logic [155:0] difference;
  logic [155:0] diff_q;
  logic [4:0]   pair_q;
  logic [2:0]   lane_q;
  logic [4:0]   group_q;
  logic [2:0]   band_q;
  logic         valid_q;
  logic         begin_q;
  logic         mark_q;

  // RESET PHASE HOLD
  always_ff @(posedge clk) begin
    if (beat_take && !beat_signal) begin
      reset_q <= beat_data;
    end
  end

  // SIGNAL MINUS RESET
  for (genvar n = 0; n < 12; n++) begin : g_slot
    assign difference[13*n +: 13] = {1'b0, beat_data[12*n +: 12]} - {1'b0, reset_q[12*n +: 12]};
  end

  always_ff @(posedge clk) begin
    if (beat_take && beat_signal) begin
      diff_q <= difference;
    end
  end

  // The pair index steers the column buffer's lane selection even while no
  // pair is valid, so it is cleared to keep an unknown start out of the issue
  // logic and the lanes' clock-gate enables.
  // The lane and lane column of the pair's first column are registered with the
  // pair index, so the column buffer's issue logic needs no division.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pair_q  <= '0;
      lane_q  <= '0;
      group_q <= '0;
    end else if (beat_take && beat_signal) begin
      pair_q  <= beat_pair;
      lane_q  <= 3'({beat_pair, 3'b000} % 8'(LANES));
      group_q <= 5'({beat_pair, 3'b000} / 8'(LANES));
    end
  end

  always_ff @(posedge clk) begin
    if (row_start) begin
      band_q <= row_band;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      valid_q <= 1'b0;
      begin_q <= 1'b0;
      mark_q  <= 1'b0;
    end else begin
      valid_q <= beat_take & beat_signal;
      begin_q <= row_start;
      mark_q  <= row_mark;
    end
  end

  assign cds_valid = valid_q;
  assign cds_diff  = diff_q;
  assign cds_pair  = pair_q;
  assign cds_lane  = lane_q;
  assign cds_group = group_q;
  assign cds_begin = begin_q;
  assign cds_band  = band_q;
  assign cds_mark  = mark_q;

endmodule
