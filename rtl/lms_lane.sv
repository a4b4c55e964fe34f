// Noise-cancelling LMS lane with its weight SRAM port.
module lms_lane #(
  parameter int LANES = 8,
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // rows and columns
  input  logic        row_open,
  input  logic        row_begin,
  input  logic [2:0]  row_band,
  input  logic        col_valid,
  input  logic [3:0]  col_select,    // copies of col_valid for the operand selects
  input  logic [12:0] col_x,
  input  logic [51:0] col_ref,
  input  logic [4:0]  col_j,
  input  logic [7:0]  col_c,
  input  logic        frame_adapt,
  input  logic [3:0]  frame_step,

  // host weight access
  input  logic        host_valid,
  input  logic        host_write,
  input  logic [2:0]  host_lane,
  input  logic [7:0]  host_addr,
  input  logic [63:0] host_wdata,
  output logic        host_done,
  output logic [63:0] host_rdata,

  // pixel
  output logic        lane_pix_valid,
  output logic [15:0] lane_pix,
  output logic [7:0]  lane_pix_c
);

  localparam int COLS = (192 + LANES - 1) / LANES;
  localparam logic [7:0] COLS_WORDS = 8'(COLS);
  localparam logic [5:0] LAST_J = 6'(COLS - 1);
  localparam logic [2:0] LANE_ID = 3'(INDEX);
  localparam logic [5:0] HOLD_CYCLES = 6'd63;  // covers columns still in the column buffer

  localparam logic [2:0] KIND_NONE  = 3'd0;
  localparam logic [2:0] KIND_RES01 = 3'd1;
  localparam logic [2:0] KIND_RES23 = 3'd2;
  localparam logic [2:0] KIND_UPD01 = 3'd3;
  localparam logic [2:0] KIND_UPD23 = 3'd4;

  // ungated
  logic        gate_en_q;
  logic [5:0]  hold_q;
  logic        row_pending_q;
  logic [7:0]  row_base_q;      // first word of the current row's band
  logic        row_adapt_q;     // frame settings of the current row
  logic [3:0]  row_step_q;

  // fetch pipeline and memory port
  logic [3:1]  fetch_valid_q;
  logic [7:0]  fetch_addr_q [1:3];
  logic [3:1]  fetch_host_q;    // a host write to the word followed the read
  logic [3:1]  host_stage_q;
  logic        host_read_q;
  logic        host_busy_q;
  logic        host_hold_q;
  logic        host_sel_q;      // host request registered in the lane
  logic        host_write_q;
  logic [7:0]  host_addr_q;
  logic [63:0] host_wdata_q;
  logic [63:0] ram_dout;

  // next weight word
  logic        wn_valid_q;
  logic [7:0]  wn_addr_q;
  logic [63:0] wn_word_q;

  // column waiting for its word
  logic        queue_valid_q;
  logic [7:0]  queue_addr_q;
  logic [12:0] queue_x_q;
  logic [51:0] queue_ref_q;
  logic [4:0]  queue_j_q;
  logic [7:0]  queue_c_q;
  logic        slow_from_wn_q;    // the next-word register holds the queued column's word
  logic        slow_from_land_q;  // the queued column's word lands in DOUT capture

  // column in the residual stages
  logic        cur_valid_q;
  logic [7:0]  cur_addr_q;
  logic [12:0] cur_x_q;
  logic [51:0] cur_ref_q;
  logic [63:0] cur_w_q;
  logic [4:0]  cur_j_q;
  logic [7:0]  cur_c_q;
  logic        cur_cancel_q;
  logic        cur_adapt_q;
  logic [3:0]  cur_step_q;

  // column whose second update half is pending
  logic        upd_pending_q;
  logic [15:0] upd_e_q;
  logic [31:0] upd_w_q;       // w3, w2
  logic [25:0] upd_ref_q;     // r3, r2
  logic [7:0]  upd_addr_q;
  logic        upd_cancel_q;
  logic        upd_adapt_q;
  logic [3:0]  upd_step_q;

  // multiplier schedule
  logic [2:0]  since_q;       // cycles since the last column start, saturating at 4
  logic        fast_ok_q;
  logic        cur_follow_q;  // copy of fast_ok_q for the column registers
  logic [2:0]  op_kind_q;
  logic [2:0]  prod_kind_q;
  logic [30:0] pa_sum_q;      // products in carry-save form
  logic [30:0] pa_carry_q;
  logic [30:0] pb_sum_q;
  logic [30:0] pb_carry_q;
  logic [29:0] t_q;
  logic [27:0] upd_pa_sum_q;  // copies of the products' low bits for the update adders
  logic [27:0] upd_pa_carry_q;
  logic [27:0] upd_pb_sum_q;
  logic [27:0] upd_pb_carry_q;

  // update sum and write-back
  logic [15:0] add_a_q;
  logic [15:0] add_b_q;
  logic [3:0]  prod_step_q [2];  // one copy for each shifter
  logic [7:0]  wb_addr_q;
  logic        wb_ok_q;
  logic [41:0] din_lo_q;      // unsaturated sums of w1, w0
  logic        wb_pend_q;

  // pixel
  logic        lane_pix_valid_q;
  logic [15:0] lane_pix_q;
  logic [7:0]  lane_pix_c_q;

  logic        lane_clk;

  // CLOCK GATE
  clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_en_q),
    .scan_en (scan_en),
    .gclk    (lane_clk)
  );

  // HOST REQUEST AND WRITE HITS
  logic host_sel;
  logic host_req;
  logic host_wr_now;

  assign host_sel = host_valid & (host_lane == LANE_ID);
  assign host_req = host_sel_q & ~host_busy_q & ~host_hold_q;

  logic       hit_wn_host;
  logic       hit_cur_host;
  logic       hit_upd_host;
  logic [3:1] hit_fetch_host;

  assign hit_wn_host  = host_wr_now & (host_addr_q == wn_addr_q);
  assign hit_cur_host = host_wr_now & (host_addr_q == cur_addr_q);
  assign hit_upd_host = host_wr_now & (host_addr_q == upd_addr_q);

  always_comb begin
    for (int k = 1; k <= 3; k++) begin
      hit_fetch_host[k] = host_wr_now & (host_addr_q == fetch_addr_q[k]);
    end
  end

  // ARRIVING COLUMN
  logic [7:0]  col_addr;
  logic        hit_wn;
  logic        hit_fetch;
  logic        hit_fast;
  logic [63:0] fast_word;
  logic        fast_cancel;
  logic        fast_sel;
  logic        fast_start;
  logic        arrive_queue;
  logic        demand_rd;

  // The band is constant within a row, so a column matches a held word when the
  // word's offset from the row's first word equals the lane column. The offsets
  // come from registers alone, and only the 5-bit compare waits for the column.
  logic [7:0]  wn_offset;
  logic [7:0]  fetch_offset [1:3];
  logic        match_wn;
  logic [3:1]  match_fetch;

  assign col_addr  = row_base_q + {3'd0, col_j};
  assign wn_offset = wn_addr_q - row_base_q;
  assign match_wn  = wn_offset == {3'd0, col_j};

  always_comb begin
    for (int k = 1; k <= 3; k++) begin
      fetch_offset[k] = fetch_addr_q[k] - row_base_q;
      match_fetch[k]  = fetch_offset[k] == {3'd0, col_j};
    end
  end

  assign hit_wn    = wn_valid_q & match_wn;
  assign hit_fetch = |(fetch_valid_q & match_fetch);

  // A fast start takes the word landing in DOUT capture if a read lands in this cycle.
  // A landing read that a host write followed is replaced by the host's word. Each
  // 16-bit part of the word has its own registered source selects.
  logic [63:0] land_word;
  logic [3:0]  from_dout;
  logic [3:0]  from_host;

  assign land_word = fetch_host_q[3] ? host_wdata_q : ram_dout;
  assign hit_fast  = fetch_valid_q[3] ? match_fetch[3] : hit_wn;

  for (genvar g = 0; g < 4; g++) begin : g_fast_word
    assign fast_word[16*g +: 16] = from_dout[g] ? ram_dout[16*g +: 16]
                                 : from_host[g] ? host_wdata_q[16*g +: 16] : wn_word_q[16*g +: 16];
  end
  assign fast_cancel  = fetch_valid_q[3] ? hit_fetch_host[3] : hit_wn_host;
  assign fast_sel     = col_valid & fast_ok_q;
  assign fast_start   = fast_sel & hit_fast;
  assign arrive_queue = col_valid & ~fast_start;
  assign demand_rd    = arrive_queue & ~hit_wn & ~hit_fetch;

  // START CONTROL
  // A queued column starts from the next-word register, or straight from the DOUT
  // capture register in the cycle its word lands.
  logic        slow_from_wn;
  logic        slow_from_land;
  logic        slow_go;
  logic        start_now;
  logic        upd23_done;
  logic [63:0] slow_word;
  logic        slow_cancel;

  assign slow_from_wn   = slow_from_wn_q;
  assign slow_from_land = slow_from_land_q;
  // A queued column rules out a fast start in the same cycle, so slow_go
  // depends on registers only.
  assign slow_go        = queue_valid_q & (slow_from_wn | slow_from_land)
                        & (op_kind_q != KIND_RES01) & (since_q >= 3'd3);
  assign slow_word      = slow_from_wn ? wn_word_q : land_word;
  assign slow_cancel    = slow_from_wn ? hit_wn_host : hit_fetch_host[3];
  assign start_now      = fast_start | (op_kind_q == KIND_RES01);
  assign upd23_done     = (op_kind_q == KIND_UPD23) & ~fast_sel;

  // WEIGHT FETCH
  // The word of the next lane column is read right after a fast start, and the first
  // word of a row at row_begin. Otherwise the fetch target is the queued column, the
  // first word of a pending row, or the next column.
  logic       row_pending_now;
  logic [7:0] prefetch_addr;
  logic       prefetch_now;
  logic [7:0] guess_addr;
  logic       guess_valid;
  logic       guess_want;
  logic       protect_wn;
  logic       land;
  logic       land_host;
  logic [7:0] row_begin_addr;

  assign row_begin_addr  = {5'd0, row_band} * COLS_WORDS;
  assign row_pending_now = row_pending_q & (col_j != 5'd0);
  assign prefetch_addr   = row_pending_now ? row_base_q : col_addr + 8'd1;
  assign prefetch_now    = fast_start & (row_pending_now | ({1'b0, col_j} < LAST_J));

  always_comb begin
    if (queue_valid_q) begin
      guess_addr  = queue_addr_q;
      guess_valid = 1'b1;
    end else if (row_pending_q) begin
      guess_addr  = row_base_q;
      guess_valid = 1'b1;
    end else begin
      guess_addr  = cur_addr_q + 8'd1;
      guess_valid = cur_valid_q & ({1'b0, cur_j_q} < LAST_J);
    end
  end

  assign guess_want = guess_valid & ~col_valid & ~(|fetch_valid_q)
                    & ~(wn_valid_q & (wn_addr_q == guess_addr));

  // Hold the next word while a queued column still needs it. An arriving column that hits the next word
  // protects it even when it starts at once, which keeps the start decision off the 64-bit load enable.
  // That start takes the landing word, so both words are then at one address and the load goes ahead.
  assign protect_wn = (queue_valid_q & ~slow_go & slow_from_wn)
                    | (col_valid & hit_wn);
  assign land       = fetch_valid_q[3] & (~protect_wn | (fetch_addr_q[3] == wn_addr_q));
  assign land_host  = fetch_host_q[3] | hit_fetch_host[3];

  // MEMORY PORT ARBITRATION
  // Reads of the top class come only with a column. A write-back waits out every
  // cycle with a column, so it waits at most one cycle, because two columns never
  // arrive on consecutive cycles.
  logic        wb_now;
  logic        wb_req;
  logic        read_now;
  logic        grant_wb;
  logic        grant_row;
  logic        grant_guess;
  logic        grant_host;
  logic        ram_access;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic        ram_din_load;
  logic [83:0] ram_din;       // four 21-bit weights, saturated behind the DIN register
  logic [83:0] wb_word;
  logic [83:0] host_din;

  assign wb_now      = (prod_kind_q == KIND_UPD23) & wb_ok_q;
  assign wb_req      = wb_now | wb_pend_q;
  assign read_now    = demand_rd | prefetch_now;
  assign grant_wb    = ~col_valid & wb_req;
  assign grant_row   = ~read_now & ~wb_req & row_begin;
  assign grant_guess = ~wb_req & ~row_begin & guess_want;
  // The host also waits out every cycle with a column, so its grant does not wait for the word match
  assign grant_host  = ~col_valid & ~wb_req & ~row_begin & ~guess_want & host_req;
  assign host_wr_now = grant_host & host_write_q;

  assign ram_access   = read_now | grant_wb | grant_row | grant_guess | grant_host;
  assign ram_write    = grant_wb | host_wr_now;
  // DIN takes the host word while a host write waits, unless a write-back holds it,
  // so its load enable does not wait for the port decision.
  assign ram_din_load = wb_now | (host_req & host_write_q & ~wb_pend_q);
  assign ram_din      = wb_now ? wb_word : host_din;

  // A host word enters the wide DIN format sign-extended, so its saturation leaves it unchanged.
  for (genvar g = 0; g < 4; g++) begin : g_host_din
    assign host_din[21*g +: 21] = {{5{host_wdata_q[16*g+15]}}, host_wdata_q[16*g +: 16]};
  end

  always_comb begin
    if (demand_rd) begin
      ram_addr = col_addr;
    end else if (prefetch_now) begin
      ram_addr = prefetch_addr;
    end else if (grant_wb) begin
      ram_addr = wb_addr_q;
    end else if (grant_row) begin
      ram_addr = row_begin_addr;
    end else if (grant_guess) begin
      ram_addr = guess_addr;
    end else begin
      ram_addr = host_addr_q;
    end
  end

  weight_ram u_ram (
    .clk       (lane_clk),
    .macro_clk (clk),
    .rst_n     (rst_n),
    .access    (ram_access),
    .write     (ram_write),
    .addr      (ram_addr),
    .din_load  (ram_din_load),
    .din       (ram_din),
    .dout      (ram_dout)
  );

  // OPERAND SELECTS
  // Each operand group (weight a, weight b, reference a, reference b) has its own
  // copy of every select, so that no select drives more than 16 bits. The copies
  // are separate processes with keep, because synthesis merges equal registers.
  logic [2:0] op_kind_d;
  logic       fast_ok_d;
  logic       land_dout_d;
  logic       from_host_d;
  logic [3:0] fast_ok_copy;
  logic [3:0] pick_low;       // first products of the column, or UPD01 for the references
  logic [3:0] pick_high;      // last products of the column

  assign land_dout_d = fetch_valid_q[2] & ~fetch_host_q[2] & ~hit_fetch_host[2];
  assign from_host_d = fetch_valid_q[2] & (fetch_host_q[2] | hit_fetch_host[2]);

  for (genvar g = 0; g < 4; g++) begin : g_select
    logic fast_ok_copy_q;
    logic pick_low_q;
    logic pick_high_q;
    logic pick_low_d;

    if (g < 2) begin : g_weight
      assign pick_low_d = op_kind_d == KIND_RES01;
    end else begin : g_reference
      assign pick_low_d = (op_kind_d == KIND_RES01) | (op_kind_d == KIND_UPD01);
    end

    (* keep *) always_ff @(posedge lane_clk) begin
      if (!rst_n) begin
        fast_ok_copy_q <= 1'b1;
        pick_low_q     <= 1'b0;
        pick_high_q    <= 1'b0;
      end else begin
        fast_ok_copy_q <= fast_ok_d;
        pick_low_q     <= pick_low_d;
        pick_high_q    <= op_kind_d == KIND_RES23;
      end
    end

    assign fast_ok_copy[g] = fast_ok_copy_q;
    assign pick_low[g]     = pick_low_q;
    assign pick_high[g]    = pick_high_q;
  end

  for (genvar g = 0; g < 4; g++) begin : g_source
    logic from_dout_q;
    logic from_host_q;

    (* keep *) always_ff @(posedge lane_clk) begin
      if (!rst_n) begin
        from_dout_q <= 1'b0;
        from_host_q <= 1'b0;
      end else begin
        from_dout_q <= land_dout_d;
        from_host_q <= from_host_d;
      end
    end

    assign from_dout[g] = from_dout_q;
    assign from_host[g] = from_host_q;
  end

  // MULTIPLIERS
  // Radix-4 Booth products of w and r, left in carry-save form, so that the final
  // addition falls into the residual sum or the weight update of the next cycle.
  // The sum of the two halves equals w * r modulo 2^31, which is exact because
  // |r| is at most 4095.
  function automatic logic [30:0] carry_save_sum(input logic [30:0] a, input logic [30:0] b, input logic [30:0] c);
    carry_save_sum = a ^ b ^ c;
  endfunction

  // The carry out of the top bit wraps modulo 2^31
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [30:0] carry_save_carry(input logic [30:0] a, input logic [30:0] b, input logic [30:0] c);
    logic [29:0] majority;
    majority         = (a[29:0] & b[29:0]) | (a[29:0] & c[29:0]) | (b[29:0] & c[29:0]);
    carry_save_carry = {majority, 1'b0};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [61:0] booth_product(input logic [15:0] multiplicand, input logic [12:0] multiplier);
    logic [30:0] row [8];
    logic [14:0] bits;
    logic [16:0] magnitude;
    logic [30:0] sum [6];
    logic [30:0] carry [6];
    row[7] = '0;
    bits   = {multiplier[12], multiplier, 1'b0};
    for (int i = 0; i < 7; i++) begin
      logic one;
      logic two;
      logic negative;
      one       = bits[2*i+1] ^ bits[2*i];
      two       = (bits[2*i+2] & ~bits[2*i+1] & ~bits[2*i]) | (~bits[2*i+2] & bits[2*i+1] & bits[2*i]);
      negative  = bits[2*i+2] & ~(bits[2*i+1] & bits[2*i]);
      magnitude = one ? {multiplicand[15], multiplicand} : two ? {multiplicand, 1'b0} : 17'd0;
      row[i]    = 31'({{14{magnitude[16] ^ negative}}, magnitude ^ {17{negative}}} << (2*i));
      row[7][2*i] = negative;
    end
    sum[0]   = carry_save_sum(row[0], row[1], row[2]);
    carry[0] = carry_save_carry(row[0], row[1], row[2]);
    sum[1]   = carry_save_sum(row[3], row[4], row[5]);
    carry[1] = carry_save_carry(row[3], row[4], row[5]);
    sum[2]   = carry_save_sum(sum[0], carry[0], sum[1]);
    carry[2] = carry_save_carry(sum[0], carry[0], sum[1]);
    sum[3]   = carry_save_sum(carry[1], row[6], row[7]);
    carry[3] = carry_save_carry(carry[1], row[6], row[7]);
    sum[4]   = carry_save_sum(sum[2], carry[2], sum[3]);
    carry[4] = carry_save_carry(sum[2], carry[2], sum[3]);
    sum[5]   = carry_save_sum(sum[4], carry[4], carry[3]);
    carry[5] = carry_save_carry(sum[4], carry[4], carry[3]);
    booth_product = {carry[5], sum[5]};
  endfunction

  // Residual operands come from the current column and update operands from the
  // pending update. A fast start bypasses both with the arriving column.
  logic [61:0] product [2];    // carry, sum

  for (genvar m = 0; m < 2; m++) begin : g_multiplier
    logic [15:0]        held_weight;
    logic [12:0]        held_reference;
    logic [15:0]        weight;
    logic [12:0]        reference;

    assign held_weight    = pick_high[m] ? cur_w_q[32+16*m +: 16]
                          : pick_low[m] ? cur_w_q[16*m +: 16] : upd_e_q;
    assign held_reference = pick_high[2+m] ? cur_ref_q[26+13*m +: 13]
                          : pick_low[2+m] ? cur_ref_q[13*m +: 13] : upd_ref_q[13*m +: 13];

    assign weight    = (col_select[m] & fast_ok_copy[m]) ? fast_word[16*m +: 16] : held_weight;
    assign reference = (col_select[2+m] & fast_ok_copy[2+m]) ? col_ref[13*m +: 13] : held_reference;

    assign product[m] = booth_product(weight, reference);
  end

  logic [2:0] prod_kind_d;

  always_comb begin
    if (fast_start) begin
      prod_kind_d = KIND_RES01;
    end else if (fast_sel) begin
      prod_kind_d = KIND_NONE;
    end else begin
      prod_kind_d = op_kind_q;
    end
  end

  // PIXEL
  logic [29:0] t_d;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [30:0] pixel_sum;     // bits [13:0] only carry into the pixel
  /* verilator lint_on UNUSEDSIGNAL */
  logic [16:0] pixel_wide;
  logic [15:0] pixel_d;

  // x - round(sum / 2^14) is taken as floor((x * 2^14 + 2^13 - 1 - sum) / 2^14)
  assign t_d        = {{3{cur_x_q[12]}}, cur_x_q, 14'h1FFF}
                    - pa_sum_q[29:0] - pa_carry_q[29:0] - pb_sum_q[29:0] - pb_carry_q[29:0];
  assign pixel_sum  = {t_q[29], t_q} - pa_sum_q - pa_carry_q - pb_sum_q - pb_carry_q;
  assign pixel_wide = pixel_sum[30:14];

  always_comb begin
    if (pixel_wide[16] == pixel_wide[15]) begin
      pixel_d = pixel_wide[15:0];
    end else if (pixel_wide[16]) begin
      pixel_d = 16'h8000;
    end else begin
      pixel_d = 16'h7FFF;
    end
  end

  // WEIGHT UPDATE
  // The product enters shifted right by 7, so the variable shift leaves
  // floor(product / 2^(s-1)) with the rounding bit in bit 0.
  logic [27:0] adder_a   [4];   // products a and b, then weight sums a and b
  logic [27:0] adder_b   [4];
  logic        adder_in  [4];
  logic [27:0] adder_sum [4];
  logic [20:0] new_sum   [2];

  for (genvar m = 0; m < 2; m++) begin : g_update
    logic [15:0]        weight;
    logic signed [20:0] top;
    logic signed [20:0] shifted;
    logic [20:0]        sum;

    assign weight = (m == 0) ? add_a_q : add_b_q;

    assign adder_a[m]  = (m == 0) ? upd_pa_sum_q : upd_pb_sum_q;
    assign adder_b[m]  = (m == 0) ? upd_pa_carry_q : upd_pb_carry_q;
    assign adder_in[m] = 1'b0;

    assign top     = adder_sum[m][27:7];
    assign shifted = top >>> prod_step_q[m];

    assign adder_a[2+m]  = {7'd0, {5{weight[15]}}, weight};
    assign adder_b[2+m]  = {7'd0, shifted[20], shifted[20:1]};
    assign adder_in[2+m] = shifted[0];
    assign sum           = adder_sum[2+m][20:0];
    assign new_sum[m]    = sum;
  end

  // UPDATE ADDERS
  // Kogge-Stone adders with two of their prefix levels kept, because synthesis
  // otherwise trades them for ripple carries on paths that it takes for short
  // before wires and buffers are known.
  for (genvar k = 0; k < 4; k++) begin : g_adder
    localparam int WIDTH = (k < 2) ? 28 : 21;

    for (genvar level = 0; level <= 5; level++) begin : g_level
      /* verilator lint_off UNUSEDSIGNAL */
      logic [WIDTH-1:0] carry_generate;   // the carry out of the top bit is not used
      logic [WIDTH-1:0] carry_propagate;
      /* verilator lint_on UNUSEDSIGNAL */

      if (level == 2 || level == 4) begin : g_kept
        /* verilator lint_off UNUSEDSIGNAL */
        (* keep *) logic [WIDTH-1:0] kept_generate;
        (* keep *) logic [WIDTH-1:0] kept_propagate;
        /* verilator lint_on UNUSEDSIGNAL */

        assign kept_generate  = carry_generate;
        assign kept_propagate = carry_propagate;
      end

      if (level == 0) begin : g_first
        assign carry_generate  = (adder_a[k][WIDTH-1:0] & adder_b[k][WIDTH-1:0])
                               | {{(WIDTH-1){1'b0}}, (adder_a[k][0] ^ adder_b[k][0]) & adder_in[k]};
        assign carry_propagate = adder_a[k][WIDTH-1:0] ^ adder_b[k][WIDTH-1:0];
      end else begin : g_prefix
        localparam int DISTANCE = 1 << (level - 1);

        for (genvar i = 0; i < WIDTH; i++) begin : g_bit
          if (i >= DISTANCE) begin : g_span
            assign carry_generate[i]  = g_level[level-1].carry_generate[i]
                                      | (g_level[level-1].carry_propagate[i] & g_level[level-1].carry_generate[i-DISTANCE]);
            assign carry_propagate[i] = g_level[level-1].carry_propagate[i] & g_level[level-1].carry_propagate[i-DISTANCE];
          end else begin : g_pass
            assign carry_generate[i]  = g_level[level-1].carry_generate[i];
            assign carry_propagate[i] = g_level[level-1].carry_propagate[i];
          end
        end
      end
    end

    assign adder_sum[k][WIDTH-1:0] = g_level[0].carry_propagate
                                   ^ {g_level[5].carry_generate[WIDTH-2:0], adder_in[k]};

    if (WIDTH < 28) begin : g_unused
      assign adder_sum[k][27:WIDTH] = '0;
    end
  end

  assign wb_word = {new_sum[1], new_sum[0], din_lo_q};

  // UNGATED CONTROL
  logic lane_busy;

  assign lane_busy = queue_valid_q | (op_kind_q != KIND_NONE) | (prod_kind_q != KIND_NONE)
                   | upd_pending_q | wb_pend_q | (|fetch_valid_q) | (|host_stage_q)
                   | host_busy_q | lane_pix_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_en_q     <= 1'b1;
      hold_q        <= 6'd0;
      row_pending_q <= 1'b0;
    end else begin
      gate_en_q <= row_open | row_begin | row_pending_q | col_valid | (hold_q != 6'd0)
                 | host_sel | host_sel_q | lane_busy;

      if (row_open | col_valid) begin
        hold_q <= HOLD_CYCLES;
      end else if (hold_q != 6'd0) begin
        hold_q <= hold_q - 6'd1;
      end

      if (row_begin) begin
        row_pending_q <= 1'b1;
      end else if (col_valid && col_j == 5'd0) begin
        row_pending_q <= 1'b0;
      end
    end
  end

  // A frame start can renew the settings shadow before the last columns of a row
  // start, so each row takes its own copy at row_begin. The next row_begin follows
  // the last word of this row on the stream, when every column of it has started.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_base_q  <= 8'd0;
      row_adapt_q <= 1'b0;
      row_step_q  <= 4'd4;
    end else if (row_begin) begin
      row_base_q  <= row_begin_addr;
      row_adapt_q <= frame_adapt;
      row_step_q  <= frame_step;
    end
  end

  // HOST REQUEST REGISTER
  // These run on the ungated clock, because the lane clock opens only in the cycle after a request
  // appears. host_sel_q also keeps the lane clock open in the cycle in which it drops, so host_hold_q clears.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_sel_q <= 1'b0;
    end else begin
      host_sel_q <= host_sel;
    end
  end

  always_ff @(posedge clk) begin
    if (host_sel) begin
      host_write_q <= host_write;
      host_addr_q  <= host_addr;
      host_wdata_q <= host_wdata;
    end
  end

  // FETCH PIPELINE AND NEXT WORD
  // A host write to a word that the lane holds or is reading, and has not
  // started, replaces the lane's copy, so the column uses the host's word and
  // the prefetch is kept.
  logic wn_valid_d;
  logic wn_valid_queued;   // next state when no column starts at once

  always_comb begin
    if (land && !(slow_go && !slow_from_wn) && !(fast_start && fetch_valid_q[3])) begin
      wn_valid_d = 1'b1;
    end else if (fast_start || slow_go) begin
      wn_valid_d = 1'b0;
    end else begin
      wn_valid_d = wn_valid_q;
    end
  end

  always_comb begin
    if (land && !(slow_go && !slow_from_wn)) begin
      wn_valid_queued = 1'b1;
    end else if (slow_go) begin
      wn_valid_queued = 1'b0;
    end else begin
      wn_valid_queued = wn_valid_q;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      fetch_valid_q <= 3'b000;
      wn_valid_q    <= 1'b0;
    end else begin
      fetch_valid_q[1] <= read_now | grant_row | grant_guess;
      fetch_valid_q[2] <= fetch_valid_q[1];
      fetch_valid_q[3] <= fetch_valid_q[2];
      wn_valid_q       <= wn_valid_d;
    end
  end

  always_ff @(posedge lane_clk) begin
    fetch_addr_q[1] <= ram_addr;
    fetch_addr_q[2] <= fetch_addr_q[1];
    fetch_addr_q[3] <= fetch_addr_q[2];
    fetch_host_q[1] <= 1'b0;
    fetch_host_q[2] <= fetch_host_q[1] | hit_fetch_host[1];
    fetch_host_q[3] <= fetch_host_q[2] | hit_fetch_host[2];

    if (land) begin
      wn_addr_q <= fetch_addr_q[3];
      wn_word_q <= land_host ? host_wdata_q : ram_dout;
    end else if (hit_wn_host) begin
      wn_word_q <= host_wdata_q;
    end
  end

  // COLUMN QUEUE
  // The word matches of the queued column are registered, from the next state of
  // the queue, the next-word register and the fetch pipeline, so the start
  // decision of a queued column comes straight from registers. They are only used
  // while a column is queued, which rules out a fast start in the cycle before.
  logic queue_is_wn;
  logic queue_is_fetch3;
  logic queue_is_fetch2;

  assign queue_is_wn     = col_valid ? match_wn : (wn_addr_q == queue_addr_q);
  assign queue_is_fetch3 = col_valid ? match_fetch[3] : (fetch_addr_q[3] == queue_addr_q);
  assign queue_is_fetch2 = col_valid ? match_fetch[2] : (fetch_addr_q[2] == queue_addr_q);

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      slow_from_wn_q   <= 1'b0;
      slow_from_land_q <= 1'b0;
    end else begin
      slow_from_wn_q   <= wn_valid_queued & (land ? queue_is_fetch3 : queue_is_wn);
      slow_from_land_q <= fetch_valid_q[2] & queue_is_fetch2;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      queue_valid_q <= 1'b0;
    end else if (arrive_queue) begin
      queue_valid_q <= 1'b1;
    end else if (slow_go) begin
      queue_valid_q <= 1'b0;
    end
  end

  // A column that starts at once leaves the queue registers unused
  always_ff @(posedge lane_clk) begin
    if (col_valid) begin
      queue_addr_q <= col_addr;
      queue_x_q    <= col_x;
      queue_ref_q  <= col_ref;
      queue_j_q    <= col_j;
      queue_c_q    <= col_c;
    end
  end

  // CURRENT COLUMN
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      cur_valid_q <= 1'b0;
    end else if (fast_start || slow_go) begin
      cur_valid_q <= 1'b1;
    end
  end

  // While a fast start is possible the column registers follow the column inputs,
  // which ref_dist holds between columns, so their load does not wait for the word
  // match. The column before has made its last use of them by then, and a column
  // that misses is loaded again from the queue when it starts.
  always_ff @(posedge lane_clk) begin
    if (cur_follow_q) begin
      cur_addr_q   <= col_addr;
      cur_x_q      <= col_x;
      cur_ref_q    <= col_ref;
      cur_j_q      <= col_j;
      cur_c_q      <= col_c;
      cur_w_q      <= fast_word;
      cur_cancel_q <= fast_cancel;
    end else if (slow_go) begin
      cur_addr_q   <= queue_addr_q;
      cur_x_q      <= queue_x_q;
      cur_ref_q    <= queue_ref_q;
      cur_j_q      <= queue_j_q;
      cur_c_q      <= queue_c_q;
      cur_w_q      <= slow_word;
      cur_cancel_q <= slow_cancel;
    end else if (hit_cur_host) begin
      cur_cancel_q <= 1'b1;
    end

    if (cur_follow_q || slow_go) begin
      cur_adapt_q  <= row_adapt_q;
      cur_step_q   <= row_step_q;
    end
  end

  // OPERAND SCHEDULE
  assign fast_ok_d = ~start_now & (since_q >= 3'd3) & ~queue_valid_q & ~arrive_queue;

  always_comb begin
    if (slow_go) begin
      op_kind_d = KIND_RES01;
    end else if (start_now) begin
      op_kind_d = KIND_RES23;
    end else if (prod_kind_q == KIND_RES23) begin
      op_kind_d = KIND_UPD01;
    end else if (upd_pending_q && !upd23_done) begin
      op_kind_d = KIND_UPD23;
    end else begin
      op_kind_d = KIND_NONE;
    end
  end

  // Kept apart from the select copies, which have the same next state as fast_ok_q
  (* keep *) always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      since_q       <= 3'd4;
      fast_ok_q     <= 1'b1;
      op_kind_q     <= KIND_NONE;
      prod_kind_q   <= KIND_NONE;
      upd_pending_q <= 1'b0;
    end else begin
      if (start_now) begin
        since_q <= 3'd1;
      end else if (since_q != 3'd4) begin
        since_q <= since_q + 3'd1;
      end

      fast_ok_q   <= fast_ok_d;
      op_kind_q   <= op_kind_d;
      prod_kind_q <= prod_kind_d;

      if (prod_kind_q == KIND_RES23) begin
        upd_pending_q <= 1'b1;
      end else if (upd23_done) begin
        upd_pending_q <= 1'b0;
      end
    end
  end

  (* keep *) always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      cur_follow_q <= 1'b1;
    end else begin
      cur_follow_q <= fast_ok_d;
    end
  end

  // PRODUCTS AND RESIDUAL
  // The product registers load in every cycle to keep an enable mux off the multiplier path
  always_ff @(posedge lane_clk) begin
    {pa_carry_q, pa_sum_q} <= product[0];
    {pb_carry_q, pb_sum_q} <= product[1];

    if (prod_kind_q == KIND_RES01) begin
      t_q <= t_d;
    end
  end

  // The update adders read their own copy of the products, so the product registers do not drive the
  // residual subtractors and the update adders at once. The copy is a separate process with keep, because
  // synthesis merges equal registers.
  (* keep *) always_ff @(posedge lane_clk) begin
    upd_pa_sum_q   <= product[0][27:0];
    upd_pa_carry_q <= product[0][58:31];
    upd_pb_sum_q   <= product[1][27:0];
    upd_pb_carry_q <= product[1][58:31];
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      lane_pix_valid_q <= 1'b0;
    end else begin
      lane_pix_valid_q <= (prod_kind_q == KIND_RES23);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (prod_kind_q == KIND_RES23) begin
      lane_pix_q   <= pixel_d;
      lane_pix_c_q <= cur_c_q;
    end
  end

  // PENDING UPDATE
  always_ff @(posedge lane_clk) begin
    if (prod_kind_q == KIND_RES23) begin
      upd_e_q      <= pixel_d;
      upd_w_q      <= cur_w_q[63:32];
      upd_ref_q    <= cur_ref_q[51:26];
      upd_addr_q   <= cur_addr_q;
      upd_cancel_q <= cur_cancel_q | hit_cur_host;
      upd_adapt_q  <= cur_adapt_q;
      upd_step_q   <= cur_step_q;
    end else if (hit_upd_host) begin
      upd_cancel_q <= 1'b1;
    end
  end

  // UPDATE SUM AND WRITE-BACK
  // Each shifter has its own copy of the step
  for (genvar m = 0; m < 2; m++) begin : g_step
    logic [3:0] step_q;

    (* keep *) always_ff @(posedge lane_clk) begin
      if (prod_kind_d == KIND_UPD01) begin
        step_q <= cur_step_q;
      end else if (prod_kind_d == KIND_UPD23) begin
        step_q <= upd_step_q;
      end
    end

    assign prod_step_q[m] = step_q;
  end

  always_ff @(posedge lane_clk) begin
    if (prod_kind_d == KIND_UPD01) begin
      add_a_q     <= cur_w_q[15:0];
      add_b_q     <= cur_w_q[31:16];
    end else if (prod_kind_d == KIND_UPD23) begin
      add_a_q     <= upd_w_q[15:0];
      add_b_q     <= upd_w_q[31:16];
      wb_addr_q   <= upd_addr_q;
    end

    if (prod_kind_q == KIND_UPD01) begin
      din_lo_q <= {new_sum[1], new_sum[0]};
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      wb_ok_q   <= 1'b0;
      wb_pend_q <= 1'b0;
    end else begin
      if (prod_kind_d == KIND_UPD23) begin
        wb_ok_q <= upd_adapt_q & ~upd_cancel_q & ~hit_upd_host;
      end

      wb_pend_q <= wb_req & col_valid;
    end
  end

  // HOST ACCESS
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      host_stage_q <= 3'b000;
      host_busy_q  <= 1'b0;
      host_hold_q  <= 1'b0;
    end else begin
      host_stage_q <= {host_stage_q[2:1], grant_host};

      if (grant_host) begin
        host_busy_q <= 1'b1;
      end else if (host_stage_q[3]) begin
        host_busy_q <= 1'b0;
      end

      // The request may still stand in the cycles after the reply, so it is not served twice
      host_hold_q <= (host_stage_q[3] | host_hold_q) & host_sel_q;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (grant_host) begin
      host_read_q <= ~host_write_q;
    end
  end

  // OUTPUTS
  // The reply is gated from DOUT capture in the one cycle that holds the host's word
  assign host_done      = host_stage_q[3];
  assign host_rdata     = {64{host_stage_q[3] & host_read_q}} & ram_dout;
  assign lane_pix_valid = lane_pix_valid_q;
  assign lane_pix       = lane_pix_q;
  assign lane_pix_c     = lane_pix_c_q;

endmodule
